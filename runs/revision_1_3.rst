Revision 1.3
============

Revision 1.3 mends the port faults of the functional review of release 1.2 (F1
to F8 in the design review) and raises the IDCODE version to 2, by new metal and
via masks only on release 1.2's layouts (L35 and T32). This record covers the
bench runs that show each fault, the RTL fixes, the base rebuild, the metal-only
ECO stage's work on both levels and its sign-off: lane runs L36, L38 and L40,
top runs T33 to T38 for F1 to F5, T40 to T42 for F6, T44 and T45 for F7, and
L42 and T47 for F8. The release is recorded in ``release_1_3.rst``.

Findings shown on release 1.2
-----------------------------

Each finding became steps appended to one of the bench's twelve runs before any
RTL change. On release 1.2's RTL (commit ``3a4bdf6``) these runs fail with the
finding's own message; on ``rtl/`` all twelve pass (9.4 s together):

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - failure on release 1.2
   * - F1
     - ``config +seed=4``
     - ``discarded packet in the start cycle of destage 6 of the run not counted:
       final record word 8 is 0, expected 1``, and ``applied packet in the start
       cycle of destage 9 of the run not counted: final record word 3 is 0,
       expected 1``
   * - F2
     - ``resets +seed=5``
     - ``BIST start given in core reset: MBIST_STATUS fail 00000 aborted 0 running 1
       done 0 430 cycles after the release, expected no run and 0``
   * - F3
     - ``mbist``
     - ``BIST start with test_mode set after a finished run: MBIST_STATUS fail 00000
       aborted 0 running 0 done 1, expected fail 00000 aborted 1 done 0``; with the
       lane monitors ``lane 0 keeps mbist_done 1 after a BIST start with test_mode
       set`` (all four lanes)
   * - F4
     - ``descriptors +seed=3``
     - ``descriptor read at 8a41a594c0 outside the fetch window at the ports: no
       enabled lane that may hold a stripe sends P or Q within 8 cycles, lanes
       surely holding 1011``
   * - F5
     - ``mbist``
     - ``a start that meets a BIST run begins the destage up to 14 cycles later than
       with no BIST, at most 8 allowed (starts 4 5 6 7 8 9 cycles after the tck edge
       into Update-DR)``

``tap`` and ``resets`` also fail on release 1.2 on the IDCODE value alone
(``IDCODE read 10001001 then 216d, expected 20001001 then 216d``). W1 and W2 were
settled in the interface text, so their checks pass on both RTLs; their fault
cases (``bench_trst_keeps_request.sed``, ``bench_descriptor_reads_first.sed``)
fail ``crossing`` and ``lanes`` as they must.

Bench changes against release 1.2
---------------------------------

The bench changed only by added steps and checks and by the IDCODE value. No run,
seed, bound or message of release 1.2 was removed.

.. list-table::
   :header-rows: 1

   * - file
     - change
     - reason
   * - ``tb/destage_tb.sv``
     - ``IDCODE_VALUE`` 0x10001001 to 0x20001001
     - the revision's IDCODE
   * - ``tb/destage_tb.sv``
     - port event monitor (command ``tlast``, first descriptor read, final record)
     - F1 and F5 measure from the ports
   * - ``tb/destage_tb.sv``
     - fetch-window check at the top's ports
     - F4, within the sign-off rule that a bench does not reach inside the design
   * - ``tb/destage_tb.sv``
     - seven step tasks, each called after the existing steps of ``config``,
       ``resets``, ``mbist``, ``descriptors``, ``crossing`` and ``lanes``
     - F1 to F5, W1, W2, inside sign-off's limit of twelve runs
   * - ``tb/tb_env_pkg.sv``
     - monitor counters and flags
     - shared by the steps and the monitors
   * - ``tb/tb_lane_monitor.sv`` (new)
     - each lane's ``mbist_done`` after a start, the exact fetch-window rule and
       the W2 order at the lanes' ports, bound to ``destage_lane`` and
       ``destage_top``
     - lane ports cannot be read by sign-off's bench; ``make bench`` and the own
       BIST benches compile this file
   * - ``tb/bench.mk``, ``tests/random_start.mk``
     - the monitors and their plusarg; three fault cases
     - W1, W2 and a lane that keeps done must fail their runs

ECO stage
---------

Release 1.2's RTL is ``rtl/`` with ``eco/revision_1_3.patch`` taken back
(``flow/base.mk``), checked against ``eco/release_1_2_rtl.sha256``. In this build
folder the base databases in ``build/base/`` are release 1.2's own release build,
reused because their content stamps agree; ``make`` in a clean clone builds them
again from the base RTL, which the release's clean clone did and found equal
(``release_1_3.rst``).

The rehearsal's 186 rerouted nets in the lane came from the router, not the edit.
A routed wire read back from the database loses the taper of the clock tree's
non-default rule (0.36 um to Metal1 against the kit's 0.18), so at the pins of 298
clock nets the base's own vias read as spacing faults:

::

  [INFO DRT-0199]   Number of violations = 528.
  Viol/Layer      Metal1 Metal2
  Metal Spacing      481     47

This was seen on release 1.2's lane with no edit at all, and the router's repair
passes then moved neighbouring wires. The stage now lifts the rule from nets that
keep their wires for the route and gives back each unchanged net's base wire. On
the rehearsal the lane rerouted 25 nets (186 before) in 377 s (1107 s), and the top
2 (46).

The matcher needed three additions for the top, each found by a failed run:

- A change above a wide fanout (F4's fetch window feeds 44 address and control
  registers) is made by giving one base net the new function (substitution).
- The patterns are biased so that long carry chains switch. With uniform
  patterns F1's patch left the upper bits of the packet counters on the old
  enable, which sign-off's ``equiv`` found (T33).
- A base net may take the OR or AND of itself and two or three register outputs
  (rectification). F1 is mended so on the two counters' carry-in nets: the count
  enable ORed with ``destage_start``, ``running`` and the packet pulse.
- An endpoint that reads a register only the new netlist has is rebuilt with it.
  In T34 a substitution had mended ``u_tap.mbist_wanted`` without F2's
  ``request_seen``, since no random pattern reached Update-DR of MBIST_CTRL.

Lane, run L36
-------------

F3 needed one gate: ``spare_20_a21oi`` drives ``u_mbist.done``'s D pin. L36 gives
SIGNOFF PASS on all 29 checks, recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - L35 (release 1.2)
     - L36 (revision 1.3)
   * - setup, slow, func and mbist
     - +0.078 ns
     - +0.078 ns
   * - setup, slow, shift and capture
     - +0.763 ns
     - +0.763 ns
   * - hold, fast, every mode
     - +0.021 ns
     - +0.021 ns
   * - power, sustained window
     - 58.263 mW
     - 58.263 mW
   * - IR drop, VDD and VSS
     - 0.329% and 0.349%
     - 0.329% and 0.349%
   * - frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     -
     - 6
   * - spares used and left
     - 588 left
     - 1 used (an a21oi), 587 left
   * - synthesized cells
     - 14,909
     - 15,233
   * - mutants, coverage of lines and branches
     - 27 of 30, 99.3%, 99.4%
     - 27 of 30, 99.3%, 99.4%

The synthesized netlist of ``rtl/`` has 324 more cells than release 1.2's, as ABC
maps the whole design again; the layout keeps release 1.2's cells. The GDS layers
that differ from release 1.2's are Metal1 to Metal5 (8/0, 10/0, 30/0, 50/0, 67/0)
and Via1 to Via4 (19/0, 29/0, 49/0, 66/0), by ``scripts/records/gds_layers.py``.
``make scan-shift-lane`` and ``make clock-channels`` pass on L36, each with its
fault case failing.

.. image:: destage_lane_L36.png
   :width: 40%

The routed lane of run L36, drawn from its GDS. It is L35's layout with one
spare gate joined in metal.

Top, runs T33 to T38
--------------------

The top's change maps onto spare cells in four groups: F1, F2 (with the new
``request_seen`` register on a spare flop, clocked from the ``tck`` tree and reset
by ``trst_n``), F3's top engine, F5 and the IDCODE pair moves near the TAP and the
BIST control, and F4's fetch window near the read arbiter. Each run is the base T32
with the stage's edit; only the matcher changed between them.

.. list-table::
   :header-rows: 1

   * - run
     - matcher
     - result
   * - T33
     - uniform patterns, substitutions
     - 131 nets given, 177 rerouted (``frozen``), 0 cells changed; DRC, LVS,
       routing, antenna and IR pass; ``equiv`` and ``rtl``: 64 packet counter
       registers differ; setup -3.731 ns (F1's patch before the counters' carry
       chain, 101 endpoints) and -0.687 ns (F4)
   * - T34
     - biased patterns, rectification, drivers
     - 154 nets rerouted, 0 cells changed; counters now equal; ``equiv``:
       ``u_tap.mbist_wanted`` differs (F2 without ``request_seen``); setup
       -1.333 ns on F1 (17 endpoints) and -0.676 ns on F4 (38); hold +0.028 ns
   * - T35
     - endpoints that read a new register rebuilt with it
     - stopped in the stage: ``ECO: 1 nets break the antenna rule:
       u_cmd_parser.discarded_pulse`` after three rounds, since the drivers had
       taken the near buf_16 spares that T34 had used as receivers
   * - T36
     - receivers up to twice the reach
     - stopped in the stage: ``ECO: 2 nets break the antenna rule:
       eco_spare_18_nor2, eco_spare_19_o21ai``, the patch's own nets in F4's window,
       once receivers 150 to 300 um from their loads had spread the patch
   * - T37
     - relaxed rectification checked on a second pattern set, base inverses for
       leaf inverters, drivers within 40 um of the patch's last gate, receivers
       within 60 um of their load
     - 100 nets given, 119 rerouted, 0 cells changed; ``equiv``, ``rtl``, LVS,
       routing and antenna pass; F4 passes timing; setup -0.392 ns on F1 (8
       endpoints): the nand2 that both counters' patches shared drove 74 fF
       across two spare groups (0.68 ns)
   * - T38
     - endpoints share a patch only within 60 um
     - 104 nets given, 117 rerouted, 0 cells changed; ``equiv``, ``rtl``,
       ``frozen``, LVS, routing, antenna and every timing check pass; setup
       +0.091 ns at slow in func and mbist, hold +0.028 ns at fast

F1's path in T34 runs from ``u_trigger.destage_start`` through four base fanout
buffers to the patch's nand2 and o21ai, whose output crosses 92 fF to the driver
(1.43 ns), and then through the counter's carry chain of 4.3 ns. Release 1.2 had
+1.005 ns on this endpoint. F4's path runs from ``active_lane_enable[1]`` through
the rebuilt window (eleven spare gates over 300 um) to the address registers.
Both needed a patch placed and driven for the path rather than near the
endpoints' centre.

T37 and T38 do that in four ways. F4 is now four gates of two inputs, not a
rebuilt window: the relaxed pass of the rectification lets a net mend part of the
patterns where the other lanes' terms are the cause, and each lane's phase net
(``net5460``, ``_10194_``, ``net5862``, ``net5865``) is masked by the two slot
registers of its lane. A fit found on the 4,096 patterns is kept only if it also
holds on a second set of 4,096 drawn under another salt; without that check the
first relaxed fits used unrelated registers (``job_addr_q[9]``,
``rdat_data[94]``). A leaf inverter is left out where the base already carries the
inverse nearer the patch. The buf_16 driver of each counter's carry-in stands 6.5
and 11.2 um from its o21ai. In T38 each counter has a patch of its own, in its own
spare group.

T38's worst setup path, +0.091 ns, runs from ``u_cmd_parser.applied_pulse``
through the base's hold buffer ``hold7335`` (1.46 ns into 152 fF), F1's nand2 and
o21ai in spare group 26 and the buf_16 driver into the counter's carry chain. The
stage's antenna round moved the patch's input from the register's own net to the
hold buffer's output (``net7334``), its listed alternative. Release 1.2's top had
+0.248 ns; the 0.157 ns lost is this path.

T38 was then run through the whole of sign-off (SIGNOFF PASS on every check but
``record``, which held release 1.2's figures), and ``signoff run --record``
(run ``record_top2``) wrote its row into ``runs/signoff.csv``. Its power is
266.507 mW in the sustained window (release 1.2: 266.490), IR drop 0.440% VDD
and 0.318% VSS, DRC clean.

.. image:: destage_top_T38.png
   :width: 60%

The routed top of run T38, drawn from its GDS: T32's layout with 36 spare cells
joined in metal.

Top, runs T40 to T42 (F6)
-------------------------

F6 (``doc/design_review.rst``) changes the TAP's start handshake: three new
registers (``reset_meta`` on the falling ``tck`` edge, ``reset_clear`` on the
rising edge, ``start_held`` on the falling edge) and their gates, on top of F1 to
F5. The matcher rebuilds the TAP's handshake cone as one patch of 15 gates with
four registers (``request_seen`` again among them), within 300 um of its pins.
It needed one addition and two corrections:

- A new register on the falling edge sits behind an inverter in the new
  netlist. Its clock is now taken from a base net behind an odd number of
  inverters on the tree of the same root (``net7075`` and ``net7073``).
- T40 tied ``reset_meta``'s D pin to ``spare_00_tiehi``, 3.2 mm away at the
  west end of the band, since the tie-high search took the first free tie, not
  the nearest. It now takes the nearest.
- T40 put ``request_seen``'s nor2 in spare group 29 and its flop in group 26,
  345 um apart. The ECO stage's three antenna rounds left that net at a
  cumulative ratio of 297 on Metal3 against 200, and the tie-high net over the
  limit too, so T40 was stopped before its fourth round would have ended it
  (FLW 206). Spares of one master now swap places while that shortens the
  patch's own nets: 6,083 um became 4,153 um in the TAP's patch, and 848 um
  became 279 um in F5's.

T41 routed with one antenna round (``net5460``, F4's patch, moved to its
alternative ``net5461``) and 132 nets rerouted. It uses 53 spares (10 inv, 9
a21oi, 9 buf_16, 6 nand2, 6 nor2, 5 o21ai, 4 flops, 2 xnor2, 1 buf_2, 1 tiehi)
of 462. The flow's final report reads setup +0.267 ns and hold +0.028 ns, and
flat timing (``make flat-sta``) +0.156 ns and +0.007 ns. Sign-off failed
``clocks`` only among the checks that had ended: ``start_held`` sits on
``spare_29_flop``, clocked from ``net7073`` 155 um away, and its clock pin sees
164.13 ps of slew at the typical corner against 150 ps. The spare swap moved
registers for the patch's data nets and did not weigh the clock net's reach.

The falling-edge nets near the TAP are each one ``sg13g2_inv_1`` that clocks a
single flop (``net7075`` for ``mbist_request``, ``net7073`` for ``tdo``), so a
register on such a net must stand near its one sink; the tree's ``buf_8`` leaves
gave 38 ps of slew at 103 um in T41. T41's clock slews at the typical corner
were 61 ps at 45 um from ``net7075`` and 164 ps at 155 um from ``net7073``
(``tdo`` on the same net read 164 ps too). The matcher now adds each new
register's distance to its nearest clock net of its edge into the swap's
length, twice, and twenty times each um beyond 60 um per unit of the net's
drive strength, and starts one swap climb from each order of the new registers
on their spare flops, since swaps of one pair stop where a register's gates
hold it in place. On T41's netlists this puts ``start_held`` on
``spare_28_flop``, 66 um from ``net7073``, ``reset_meta`` on ``spare_26_flop``,
45 um from ``net7075``, and the rising-edge ``request_seen`` and ``reset_clear``
on ``spare_29_flop`` and ``spare_27_flop``, 146 and 103 um from ``buf_8``
leaves; the TAP patch's own nets are about 3,970 um. The lane's operations are
unchanged, so its layout is L38's.

T42 is the ECO stage again with that matcher, at commit ``4cfce08``: one antenna
round (``net5460`` again, and ``eco_spare_25_a21oi``), 132 nets rerouted, the
same 53 spares, cells 84,905 before and after. The flow's final report reads
setup +0.322 ns and hold +0.028 ns. Flat timing (``make flat-sta``) reads setup
+0.156 ns and hold +0.007 ns, skew 0.625 ns slow and 0.313 ns fast, as T41.
Its full sign-off with ``--record`` (``build/signoff/destage_top``) gives
SIGNOFF PASS on 31 checks: setup +0.247 ns at the slow corner in ``func`` and
``mbist`` (``rd_arready`` to ``u_read_arbiter.queue_count[5]``, a port path of
the base), +1.624 ns in ``shift`` and ``capture``, hold +0.028 ns at the fast
corner in every mode, 266.521 mW, IR drop 0.440% on VDD and 0.318% on VSS, 0 DRC
markers from 862 rules, LVS against the final netlist, and the worst clock-pin
slew 85.3 ps at ``spare_28_flop/CLK`` (``start_held``) against 150 ps. F1's
packet-counter paths, T38's worst at +0.091 ns, now read +0.474 ns
(``applied_pulse`` to ``packets_applied[31]``). ``frozen`` passes its four items
(base layers, ports, pins, outline); its figures read 1 cell added and none
removed, resized or moved, while the start and final databases list the same
84,905 instances with the same masters and places, so what the one added cell
counts was not found. Sign-off gives 148 nets rerouted against the stage's 132.
The run wrote T42's figures to ``runs/signoff.csv`` and ``tb/pending`` is empty.
The project's own checks on T42 pass, each with its fault case: ``scan-shift``,
``chain-lists``, ``mbist-netlist``, ``handoff-check``, ``clock-channels``,
``strict-antenna`` (20 items within the allowance in each level) and
``flat-sta``; ``make handoff`` rebuilt the hand-off views from T42.

.. list-table::
   :header-rows: 1

   * - run
     - antenna rounds
     - nets rerouted
     - spares used
     - result
   * - T38
     - 1
     - 117
     - 36
     - SIGNOFF PASS (F1 to F5)
   * - T40
     - 3, two nets left over the ratio
     - (stopped)
     - 53
     - stopped in the ECO stage
   * - T41
     - 1
     - 132
     - 53
     - routed; sign-off: every check that ended passes but ``clocks``
       (clock-pin slew 164.13 ps against 150 ps at ``spare_29_flop/CLK``), DRC
       not ended at the record
   * - T42
     - 1
     - 132
     - 53
     - SIGNOFF PASS (31 checks, recorded); clock-pin slew 85.3 ps at worst

The lane is unchanged by F6. Run L38, the lane's full sign-off in the same
build, gives SIGNOFF PASS on 30 checks with L36's figures (setup +0.078 ns, hold
+0.021 ns, 58.263 mW). No picture of T41 was drawn.

.. image:: destage_top_T42.png

The routed top of run T42, drawn from its GDS: T32's layout with 53 spare cells
joined by metal, which the picture does not tell apart at this scale.

Top, runs T44 and T45 (F7)
--------------------------

F7 (``doc/design_review.rst``) changes three lines of the TAP's start handshake
and adds no register. The new bench run ``reset_handshake`` gives two starts
five ``tck`` periods apart with a core reset from 0 to 5 ``clk`` cycles after the
first Update-DR to 4 cycles after the second. On the RTL before the mend every
point fails at ``tck`` 40 and 200 ns (MBIST_STATUS 0x000002 at the first read,
0x000001 at the second, "6 starts in a core reset, 6 ran"), and on ``rtl/`` all
pass ("0 ran"), with ``reset_release`` (63 and 263 starts, 0 wrong), ``resets``,
``crossing`` and ``mbist``. ``bench_reset_handshake_kept.sed`` puts the three old
lines back and the bench fails as it must.

T44 is the ECO stage on the mended RTL. The TAP's cone now maps to eight nor2
among 17 cells, and five free nor2 lie within 300 um of its pins, so the matcher
stopped; with a fourth step of the spare reach (375 um) it mapped the cone
without nor2 (21 cells) and took spares in group 25 that F1's discard-counter
patch had used. That patch then went to 225 um, and the flow's final report read
setup -0.199 ns::

    spare_23_nand2/Y (sg13g2_nand2_1)   0.535    6.841 v
    spare_25_o21ai/Y (sg13g2_o21ai_1)   0.355    7.196 ^
    ...
    u_cmd_parser.packets_discarded[29]$_DFFE_PN0P_/D   11.916
    -0.199   slack (VIOLATED)

Two matcher changes replace the fourth step, which was taken out again:

- Patches that only feed base registers take spares first, and a patch with
  registers of its own (the TAP's) goes last.
- A nor2 may come from a spare a21oi (``A2``) or o21ai (``B1``) with one input on
  a spare tie-high cell, the nearest one that the patch has already joined or a
  free one.

T45 is the ECO stage with them, at commit ``f8eeb53``. Every patch but the TAP's
fits within 150 um, F1's discard counter on group 25 again with a ``buf_16``
driving its three loads, and the TAP's within 300 um on groups 25 to 29: 17
cells, four nor2 on a21oi or o21ai, the four registers on the same spare flops
as T42, own nets 5,521 um. One antenna round (``net5460`` to ``net5461``), 136
nets rerouted, cells 84,905 before and after, 55 spares (9 inv, 9 buf_16, 9
a21oi, 8 o21ai, 6 nor2, 6 nand2, 4 flops, 3 tiehi, 1 xnor2) of 462. The flow's
final report reads setup +0.167 ns and hold +0.028 ns.

T45's full sign-off (``build/signoff/destage_top``, with ``--record``) passed 30
checks and failed ``levels``: the lane's report in the build, L38's, was older
than the change to ``rtl/top_tap.sv``. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - T42
     - T45
   * - setup, slow, ``func`` and ``mbist``
     - +0.247 ns (``rd_arready`` port path)
     - +0.167 ns (``mbist_running_q[2]`` to ``u_mbist_ctrl.settle_count[1]``, F5's
       patch)
   * - setup, slow, ``shift`` and ``capture``
     - +1.624 ns
     - +1.624 ns
   * - hold, fast, every mode
     - +0.028 ns
     - +0.028 ns
   * - worst clock-pin slew, typical
     - 85.3 ps, ``spare_28_flop/CLK``
     - 105.16 ps, ``spare_28_flop/CLK`` (``start_held``)
   * - power, sustained window
     - 266.521 mW
     - 266.516 mW
   * - IR drop, VDD and VSS
     - 0.440%, 0.318%
     - 0.440%, 0.318%
   * - DRC markers (862 rules), LVS
     - 0, pass
     - 0, pass
   * - ``frozen``: cells added, nets rerouted
     - 1, 148
     - 3, 152
   * - spares used
     - 53
     - 55

``frozen`` passes its four items in both. Its count of cells added equals the
number of spare tie-high cells that the patch joins (one in T42, three in T45),
while the start and final databases list the same 84,905 instances; that it
counts those cells was inferred from the two runs and not read in the command.

L40 is the lane's full sign-off again at this commit: SIGNOFF PASS on 30 checks
with L36's figures (setup +0.078 ns, hold +0.021 ns, 58.263 mW). T45's sign-off
ran a second time after it, with ``--record``: SIGNOFF PASS on 31 checks, with
the figures above (DRC 4,136 s, beside other runs).

The project's own checks on T45's build pass, each with its fault case:
``scan-shift``, ``chain-lists``, ``mbist-netlist``, ``strict-antenna`` (20 items
within the allowance in each level), ``handoff-check``, ``clock-channels``,
``eco-stop-fault``, ``flat-sta`` (setup +0.156 ns, hold +0.007 ns, skew 0.625 and
0.313 ns) and ``targets`` (23 checks, IR at 1.25 times 0.962% and 0.833%,
``metal-bits-top`` 0x20001001, 55 spares used and 407 left). ``flat-sta`` and
``targets`` read copies of L40's report and of T45's first sign-off report,
since the second run empties its folder.

.. image:: destage_top_T45.png

The routed top of run T45, drawn from its GDS. At this scale it shows no
difference from T42.

Top, run T47, and lane, run L42 (F8)
------------------------------------

F8 (``doc/design_review.rst``) is one term of the TAP's start handshake: a start
is sent only with ``reset_clear`` set (commit ``47ef0ab``). Before it, a start
that waited in ``mbist_wanted`` behind the acknowledge that a core reset left was
sent with ``rst_n`` low, once that acknowledge had passed the TAP's synchronizer,
if a second core reset was asserted in the last cycles of the wait. The core in
reset answered the request, and the start was lost.

The bench run ``reset_wait`` (commit ``0574619``) shows it. On the RTL before the
mend, at ``tck`` 40 ns, the kept start was lost for a second reset 20.5 to
79.5 ns after the edge that kept it, at each of 4 ``clk`` phases (240 of 364
starts), and the start five periods behind an earlier one in the 3 of 16 phases
where it waits (24 of 128). At 200 ns 70 of 204 starts were lost. The new
request monitor fired at 264 and 160 edges. On ``rtl/`` both runs pass with 0
wrong, and ``make bench`` passes its 18 runs. ``bench_reset_wait_sent.sed`` puts
the old condition back and the run fails as it must.

The machine had no build of the earlier runs, so ``make`` rebuilt release 1.2's
base of both levels and the lane's revision in a new build from the committed
files (lane base, lane ECO and views in about an hour, 4 threads a stage). The
lane's ECO is L40's (one a21oi from ``spare_20_a21oi``, 5 operations), since no
lane file changed.

The top's first match at ``47ef0ab`` stopped::

    mapping again without sg13g2_nand2_1: 7 wanted, 8 within 300 um
    mapping again without sg13g2_nor2_1: 10 wanted, 12 within 300 um
    ECO STOP: the change needs 10 sg13g2_nor2_1 within 300 um of (3278.4, 2279.3) um, and the free spares there hold 12

The TAP's patch now has 14 gates and 4 registers in the new netlist, and within
300 um of its pins the free spares were 5 a21oi, 3 o21ai, 3 nand2, 4 nor2, 3 inv,
5 xnor2, 6 mux2 and 6 buf2: the spare kinds cannot give ABC's mapping of 29 cells,
12 of them inverters. With ``sg13g2_and2_1`` allowed, ABC maps the patch to 20
cells, and six of the mux2 serve as and2 with ``A0`` held low. The matcher
(commit ``1e71033``) maps a patch again with and2 only when it fits nowhere
within 300 um, so every other patch keeps its mapping. The TAP's patch then
mapped within 300 um on groups 25 to 29, its registers on the spare flops of
groups 26 to 29, 55 spares in all (9 a21oi, 8 buf_16, 10 inv, 4 mux2, 6 nand2,
6 nor2, 6 o21ai, 4 flops, 1 tiehi, 1 xnor2), 196 operations.

T47 is the ECO stage with that matcher. Two antenna rounds (``net5460`` to
``net5461``, as in T45, and ``u_cmd_parser.applied_pulse`` to ``net7334``, the
output of its hold buffer), 136 nets rerouted by the stage, cells 84,905 before
and after. The flow's final report reads setup +0.126 ns and hold +0.028 ns. Its
worst path is F1's applied-counter patch, whose new pin the antenna round moved
behind the 1.45 ns hold buffer::

    u_cmd_parser.applied_pulse$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.672    4.836 ^
    hold7335/X (sg13g2_dlygate4sd3_1)                           1.450    6.286 ^
    spare_26_nand2/Y (sg13g2_nand2_1)                           0.339    6.625 v
    ...
    u_cmd_parser.packets_applied[31]$_DFFE_PN0P_/D                      11.565
    0.126   slack (MET)

L42 is the lane's full sign-off on the new build: SIGNOFF PASS on 30 checks,
setup +0.078 ns, hold +0.021 ns, 58.263 mW. T47's full sign-off after it, with
``--record``: SIGNOFF PASS on 31 checks (DRC 2,154 s).

.. list-table::
   :header-rows: 1

   * - figure
     - T45
     - T47
   * - setup, slow, ``func`` and ``mbist``
     - +0.167 ns (F5's patch)
     - +0.126 ns (F1's applied-counter patch)
   * - setup, slow, ``shift`` and ``capture``
     - +1.624 ns
     - +1.623 ns
   * - hold, fast, every mode
     - +0.028 ns
     - +0.028 ns
   * - worst clock-pin slew, typical
     - 105.16 ps, ``spare_28_flop/CLK``
     - 106.89 ps, ``spare_28_flop/CLK`` (``reset_meta``)
   * - power, sustained window
     - 266.516 mW
     - 266.520 mW
   * - IR drop, VDD and VSS
     - 0.440%, 0.318%
     - 0.440%, 0.318%
   * - DRC markers (862 rules), LVS
     - 0, pass
     - 0, pass
   * - ``frozen``: cells added, nets rerouted
     - 3, 152
     - 1, 159
   * - spares used
     - 55
     - 55

``frozen`` passes its four items. Its count of cells added is 1, the one spare
tie-high cell that the patch joins. ``equiv`` and ``rtl`` pass against
``rtl/``, with the mux2 in place of and2.

The project's own checks on this build pass, each with its fault case: ``make
own-checks`` with every check but ``flat-sta`` and ``targets`` (from 17:50 to
19:03 UTC), and those two after T47. ``flat-sta`` reads setup +0.126 ns and hold
+0.007 ns (skew 0.625 and 0.313 ns), ``targets`` 23 checks (IR at 1.25 times
0.962% and 0.833%, ``metal-bits-top`` 0x20001001, 55 spares used and 407 left in
the top, 1 used in the lane) with 16 of 16 faults caught, and ``eco-stop-fault``
still stops under the matcher with and2. ``make handoff`` rebuilt the hand-off
views from L42 and T47. The checks that build the bench (``xcheck``,
``mbist-port-b``, ``mbist-march``, ``survivor-tests``, ``random-start``) ran
partly while the bench files were being changed in the work tree, before commit
``0574619``; CI runs them again at the landed commit.

.. image:: destage_top_T47.png

The routed top of run T47, drawn from its GDS. At this scale it shows no
difference from T45.
