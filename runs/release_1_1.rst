Release 1.1: runs L32 and T29
=============================

Release 1.1 is commit ``b9c7561``. It was built by ``make release``
(``scripts/release/run.sh``) in a clean clone of that commit with no ``build/``:
both levels from synthesis to GDS, ``make signoff`` (sign-off of the lane beside
the top's flow, then of the top, then the own checks) and ``signoff run
--release`` on both levels. The lane's run is L32 and the top's T29. The flow ran
at 8 threads and took 2 h 42 min (21:52 to 00:35 UTC). The machine also ran the
last own checks of attempt 3 in the lane flow's first minutes, the build
comparisons below, and one CI run (601 s) during ``make signoff``.

- ``destage_lane`` (L32): SIGNOFF PASS, 28 checks, and SIGNOFF PASS as a release.
- ``destage_top`` (T29): SIGNOFF PASS, 30 checks, and SIGNOFF PASS as a release.
- ``make signoff``: SIGN-OFF STEPS PASSED, with every own check passing and each
  fault case failing as it must.
- ``tb/pending`` is empty.

Release 1.1 is attempt 3 of the power work (``runs/power_recovery.rst``) made
again from a clean clone. Its aim was 266.9 mW or less for ``destage_top`` in the
sustained window, 10% below release 1.0's 296.602 mW, with every other target of
release 1.0 kept.

The first release run, at ``8ee469b``, was stopped during the lane's detailed
routing. The own checks, run meanwhile on attempt 3's layouts, showed that the
top's views failed ``make handoff-check``: ``write_timing_model`` ends the view's
``min_clock_tree_path`` at the lanes' clock pins, which the top's tree clocks
0.82 ns after the port at slow, and adds no lane tree, so the view gave 0.931 ns of
earliest ``clk`` insertion against 1.812 ns in the netlist. ``b9c7561`` adds a
second session per corner to ``make top-views`` (``flow/destage_top/tree_paths.tcl``)
that writes the clock insertion through the lanes into the view's clock tree paths.
It changes no layout.

Against L31 and T28
-------------------

L32 and T29 are L31 and T28 exactly. ``scripts/records/compare_builds.sh`` compared
the release build with attempt 3's, written at ``02aa534`` with the top's views
written again by the new stage: every stage database of both levels (floorplan,
scan, power grid, placement, stitched scan, clock tree, global route, detailed
route, the three ECO rounds and the final database) written out as DEF, the
synthesized, stitched and final netlists, the lane's LEF, Liberty and latency
files and the top's, the chain files, every SPEF, and the GDS of each level by
KLayout's layout comparison: 77 files, all the same. So every sign-off figure of
L31 and T28 in ``runs/signoff.csv`` stands for the release, and the release runs'
``record`` check passed on both levels.

What changed between ``02aa534`` and ``b9c7561`` does not move the layout:

- the tree stage's delay insertion became one proc (``delay_pin`` in
  ``flow/common/cts.tcl``, ``f6a893c``);
- the top's views take their clock tree paths from the new session;
- documents and record scripts.

Power
-----

Sign-off's power check in the sustained window, release 1.0 (L27, T24) against
release 1.1 (L32, T29), mW:

.. list-table::
   :header-rows: 1

   * - group
     - lane, 1.0
     - lane, 1.1
     - top's own, 1.0
     - top's own, 1.1
   * - clock
     - 14.849
     - 12.657
     - 20.586
     - 9.742
   * - sequential
     - 13.906
     - 12.328
     - 14.673
     - 9.409
   * - combinational
     - 8.675
     - 9.005
     - 14.382
     - 14.100
   * - macro (RAMs)
     - 24.288
     - 24.291
     - 0.087
     - 0.087
   * - total
     - 61.718
     - 58.281
     - 49.729
     - 33.338

``destage_top`` with its four lanes: 296.602 mW in release 1.0 and 266.464 mW in
release 1.1, 10.16% less and 0.44 mW under the aim. Leakage is under 0.012 mW at
either level. The static drop at sustained power fell from 0.363% to 0.350% in the
lane (worst rail, VSS) and from 0.490% to 0.461% in the top (VDD); at 1.25 times
sustained power with both levels added, from 1.039% to 0.977% on VDD and from
0.897% to 0.826% on VSS (``make targets``).

Own checks
----------

Every own check of ``make own-checks`` passed on L32 and T29, and each fault case
failed as it must (``OWN CHECKS PASSED``, ``SIGN-OFF STEPS PASSED``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make xcheck``
     - four-state RTL run passes; its fault case (an unreset ``flash_tvalid``) fails
   * - ``make scan-shift-lane``, ``scan-shift``
     - every chain passes; a netlist with two swapped scan inputs fails
   * - ``make chain-lists``
     - 8 lane chains of 672 and 673 elements, 32 top chains of 782 and 783, every
       stitch and master traced; both fault cases fail. The lists are the new
       ``doc/chains/``
   * - ``make mbist-netlist``
     - three runs pass (fail bits 00000, 01000, 00002), 10,314 cycles; an unexpected
       RAM fault fails
   * - ``make mbist-port-b``
     - fail bits 00078 with the port-B faults of lane 0; both fault cases fail
   * - ``make mbist-march``
     - mbist, crossing and tap runs pass with the March C- monitors; lane 3's march
       without reads and lane 0's (top mutant 18, release 1.0's 17) both fail it
   * - ``make flat-sta``
     - every mode passes: setup +0.184 ns, hold +0.019 ns, register skew 0.769 ns
       slow and 0.331 ns fast against 0.8; all three fault cases caught
   * - ``make targets``
     - 16 pass, 1 not applicable: utilization 56.51%, IR at 1.25 times sustained
       power 0.977% VDD and 0.826% VSS, hold buffers 7.36% (lane) and 2.77% (top)
       of cell area; all 10 fault cases caught
   * - ``make strict-antenna``
     - top and lane pass, 16 and 8 items standing within the allowance of 220; the
       fault case fails on Ant.b_Metal3
   * - ``make sparse-batches``
     - passes with its listed misses; both fault cases fail
   * - ``make handoff``, ``handoff-check``
     - 200 port-group rows and 24 insertions within tolerance, ``clk`` of the top
       within 0.064 ns; a lane view with ``lane_ready`` 1 ns late fails
   * - ``make clock-channels``
     - 3,884 clock nets and 27,509 wire segments traced: none across a channel or
       round the stack's end, no listed miss; the fault case fails
   * - ``make survivor-tests``
     - the engine gate proof passes and the queued log records leave; top mutants 1
       and 30 fail them
   * - ``make random-start``
     - five seeds, 12 of 12 runs each; a lane that reads a wrong segment address
       fails

Scan shift, lane alone (``build/gatesim/lane/scan.log``)::

  shift: 1360 bits per chain at 40 ns, 2032 clk cycles
  SCAN PASS

Scan shift through the top and its four lanes (``build/gatesim/top/scan.log``)::

  shift: 1580 bits per chain at 40 ns, 2362 clk cycles
  SCAN PASS

Memory BIST through the TAP (``build/gatesim/mbist/*.log``)::

  clean        status: done 1 running 0 aborted 0 fail 00000 after 62 polls
  lane2_ram1   status: done 1 running 0 aborted 0 fail 01000 after 62 polls
  sort_b       status: done 1 running 0 aborted 0 fail 00002 after 62 polls
  FIGURE mbist_lane_cycles 10248
  FIGURE mbist_cycles 10314

The chain lengths by chain are in ``doc/test.rst``.

Not run or not checked
----------------------

- The release runs leave out the kit's extra DRC rules at this size; the
  ``make signoff`` runs of L32 and T29 ran them and pass.
- Sign-off's DRC does not check density.
- Three mutants survive each level's draw in sign-off: lane 6, 16 and 28, top 1,
  18 and 30. ``make mbist-port-b`` catches lane mutant 6, ``make mutant-proofs``
  proves 16 and 28 equivalent, ``make survivor-tests`` catches top mutants 1 and 30,
  and ``make mbist-march`` top mutant 18 (release 1.0's mutant 17).

State at release 1.1
--------------------

The README gives a short form of what follows. These are the full lists and
tables of release 1.1 as it stood at ``b9c7561`` with runs L32 and T29.

Targets and results
~~~~~~~~~~~~~~~~~~~

L32 and T29 repeat attempt 3's runs L31 and T28, whose figures
``runs/signoff.csv`` holds. Flat timing, scan, the netlist MBIST run, the March C-
monitors, the strict antenna deck, the targets script, the hand-off view check,
the clock channel trace and the other own checks pass on these runs, and each
fault case fails as it must.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - lane (L32)
     - top (T29)
   * - stripe interval
     - 2,560 cycles at most
     - 2,560 (bench run ``workload``)
     - 2,560
   * - read beat to flash word
     - 9 cycles at most
     - 5
     - 5
   * - setup, slow corner, func and mbist
     - 0 ns or better
     - +0.084 ns
     - +0.252 ns
   * - setup, slow corner, shift and capture
     - 0 ns or better
     - +0.718 ns
     - +1.664 ns
   * - hold, fast corner, every mode
     - 0 ns or better
     - +0.033 ns
     - +0.025 ns
   * - DRC and LVS
     - clean
     - DRC 0, LVS pass
     - DRC 0, LVS pass
   * - routing and antennas
     - clean
     - 0 router violations, no antenna fault
     - 0 router violations, no antenna fault
   * - strict antenna deck
     - ratio 220 at most
     - nothing over (8 items within it)
     - nothing over (16 items within it)
   * - slew, capacitance, fanout
     - Liberty's limits
     - pass
     - pass
   * - clock pin slew, typical corner
     - 150 ps at most
     - 53.7 ps
     - 75.5 ps
   * - port registers' clock spread, slow corner
     - 0.5 ns from their mean
     - 0.232 ns
     - 0.296 ns
   * - static IR drop at sustained power
     - lane 0.5%, top 1.1%
     - 0.321% VDD, 0.350% VSS
     - 0.461% VDD, 0.311% VSS
   * - IR drop per rail at 1.25 times sustained power, five taps
     - 2%
     -
     - 0.977% VDD, 0.826% VSS, lane and top added (``make targets``)
   * - hold buffers
     - under 10% of cell area
     - 7.36%
     - 2.77% (``make targets``)
   * - utilization, all cells and RAMs over the top's core
     - 56%
     - 61.5% of the lane's own core
     - 56.51% (``make targets``)
   * - outline
     - near 1.6:1, channels 40 um at most
     - 980.16 x 2,101.68 um
     - 4,014.24 x 2,525.04 um (1.59:1), channels 24.48 um
   * - die area (locked goal)
     - 10,136,117 um2 at most
     -
     - 10,136,116.57 um2, the outline of RTL freeze
   * - scan
     - 32 chains within 2%, no stitch over 150 um but at a lockup latch
     - 8 chains of 672 and 673 (``make scan-shift-lane``)
     - 32 chains of 780 to 782 flops (0.26% apart), through the lanes first (``make scan-shift``)
   * - memory BIST through the TAP, final netlist
     - 40,000 cycles at most, 19 fail bits
     -
     - all bits clear, planted faults read back at their bits, 10,314 cycles (``make mbist-netlist``)
   * - clock skew across lanes and top
     - 0.8 ns
     -
     - 0.769 ns slow, 0.331 ns fast (``make flat-sta``)
   * - flat timing of lanes and top
     - 0 ns or better
     -
     - setup +0.184 ns, hold +0.019 ns (``make flat-sta``)
   * - coverage
     - 90% of lines and branches
     - 99.3%, 99.4%
     - 99.1%, 98.0%
   * - mutants
     - 85% and 70% caught
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power in the sustained window
     - 266.9 mW at the top (release 1.0 less 10%)
     - 58.3 mW
     - 266.5 mW, each lane counted with its own

Power at sustained destage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 1.0 read 296.6 mW for ``destage_top``, each lane
counted at its own 61.7 mW. Release 1.1 aimed at 10% less, 266.9 mW or below, with
every other target kept, and reads 266.464 mW (-10.16%). Three attempts went
through sign-off (``runs/power_recovery.rst``), and release 1.1 is attempt 3 made
again from a clean clone.

.. list-table::
   :header-rows: 1

   * -
     - release 1.0 (L27, T24)
     - attempt 1 (L29, T26, ``5b6b17c``)
     - attempt 2 (L30, T27, ``46bdc3f``)
     - attempt 3 (L31, T28, ``02aa534``) and release 1.1 (L32, T29, ``b9c7561``)
   * - what changed
     -
     - clock gates on 349 lane and 1,224 top register bits; idle and channel-crossing clock buffers; top leaves of buf_8
     - and delay, balance and leaf-split cells made smaller; top tree of buf_8
     - and a delay in front of each clock gate whose registers come early
   * - lane power
     - 61.718 mW
     - 61.344 mW
     - 58.870 mW
     - 58.281 mW
   * - top's own power
     - 49.729 mW
     - 36.297 mW
     - 33.386 mW
     - 33.338 mW
   * - ``destage_top`` power
     - 296.602 mW
     - 281.674 mW (-5.0%)
     - 268.866 mW (-9.35%)
     - 266.464 mW (-10.16%)
   * - lane setup / hold, slow / fast
     - +0.008 / +0.020 ns
     - +0.205 / +0.023 ns
     - +0.112 / +0.020 ns
     - +0.084 / +0.033 ns
   * - top setup / hold, slow / fast
     - +0.450 / +0.032 ns
     - +0.390 / +0.057 ns
     - +0.493 / +0.035 ns
     - +0.252 / +0.025 ns
   * - lane port skew, slow
     - 0.177 ns
     - 0.420 ns
     - 0.519 ns, over 0.5
     - 0.232 ns
   * - flat register skew, slow
     - 0.739 ns
     - 1.067 ns, over 0.8
     - 1.127 ns, over 0.8; flat hold -0.0002 ns at the fast corner
     - 0.769 ns; flat setup +0.184 ns, hold +0.019 ns
   * - lane and top IR drop, worst rail
     - 0.363%, 0.490%
     - 0.401%, 0.486%
     - 0.361%, 0.471%
     - 0.350%, 0.461%
   * - sign-off verdicts
     - PASS, PASS
     - lane FAIL on ``record`` only; top FAIL on ``levels`` and ``record``
     - lane FAIL on ``clocks`` (port skew) and ``record``; top FAIL on ``levels`` and ``record``
     - PASS, PASS, and PASS as release runs

In attempts 1 and 2, ``record`` failed because ``runs/signoff.csv`` then held
release 1.0's figures, and ``levels`` on the lane's run. The routed lane of run L30
and top of run T27 are ``runs/destage_lane_L30.png`` and ``runs/destage_top_T27.png``.

Closed
~~~~~~

- Release 1.1 itself: one ``make release`` from a clean clone, L32 and T29 SIGNOFF
  PASS in ``make signoff`` and as release runs, every own check passing and each
  fault case failing as it must, in 2 h 42 min. Its layouts are attempt 3's (L31,
  T28) file for file.
- The bench is locked as it stood at release 1.0 (every file under ``tb/`` and
  ``model/destage_ref_pkg.sv``). Open items now stand in ``tb/pending``, which is
  empty, and ``signoff/pending`` is gone. ``signoff run --only lock`` passes on
  both levels.
- Where the power goes: release 1.0's sustained power by sign-off's groups, with
  the largest units, in ``runs/power_recovery.rst``
  (``scripts/records/power_groups.py``). The parity RAMs take 6.07 mW each, not
  the 9 mW once estimated.
- Clock gates on register banks that sustained destage leaves unchanged (the
  specification's Clocks section), reviewed (findings G1 and G2), with the locked
  bench passing unchanged, coverage and mutants at their bars, and two new checks,
  ``make random-start`` (the bench from random power-up states) and
  ``make survivor-tests`` (survivors 1 and 30 of the top's mutant draw).
- The power aim. Release 1.1 reads 266.464 mW against 266.9, with every target of
  release 1.0 kept. The IR drop fell with the power. At 1.25 times sustained power
  it went from 1.039% to 0.977% on VDD and from 0.897% to 0.826% on VSS.
- The lane's clock nets no longer cross a RAM channel. ``make clock-channels``
  passes on L32 with ``tests/clock_channels.misses`` empty.
- The top's Liberty views give the clock insertion through the lanes
  (``flow/destage_top/tree_paths.tcl``). Written by ``write_timing_model`` alone,
  T28's views gave 0.931 ns of earliest ``clk`` insertion at slow against 1.812 ns
  in the netlist, and ``make handoff-check`` failed on them.

Open
~~~~

- At the built egress depth of 10, a 22-cycle memory makes one lane's flash
  stream idle for 2 cycles, a listed miss of the depth sweep, as in release 1.0.
- The chip has to confirm the reset length of its read interconnect and memory,
  and choose the ``IDCODE`` manufacturer field (``doc/integration.rst``).

Weaknesses
~~~~~~~~~~

- ``make random-start`` reaches a reset that stays low from power-up only from
  seeds whose random state starts a reset synchronizer and ``test_mode`` at 0. The
  five seeds were chosen for that with Verilator 5.046 and may need choosing again
  with another version or RTL.
- ``tests/survivors.mk`` and ``tests/random_start.mk`` repeat the shape of the
  bench's build recipes in ``tb/bench.mk``, which is locked and so cannot take a
  shared macro. ``tests/survivors.mk`` repeats the proof loop of the mutant proofs.
- The clock gate instances in the RTL repeat one four-line pattern, as the
  wrapper requires.
- The margin under the power aim is 0.44 mW, and the lane's setup margin at the
  slow corner is +0.084 ns (top +0.252 ns, flat +0.184 ns). Flat hold is +0.019 ns
  at the fast corner, and the register skew 0.769 ns against 0.8.
- Sign-off's mutant draws of release 1.1 leave three survivors at each level. In
  the lane, mutant 6 is caught by ``make mbist-port-b``, and 16 and 28 are proven
  equivalent by ``make mutant-proofs``, as in release 1.0. In the top, survivors 1
  and 30 are caught by ``make survivor-tests``, and survivor 18, lane 0's march
  without reads (release 1.0's mutant 17), by ``make mbist-march``.
- The top's clock tree paths in its Liberty views come from a second timing
  session, not from ``write_timing_model``. ``make handoff-check`` compares them
  with the netlist and passes within 0.064 ns at slow.

Three weaknesses written down at release 1.0 still hold, since release 1.1 keeps
release 1.0's floorplan, grid and RAM diode steps:

- Sign-off's DRC does not check density, and its release runs leave out the kit's
  extra rules at this size (the ``make signoff`` runs include them).
- The RAM input diodes are placed in the top only, because in the lane's RAM stack
  they left shorts that the router could not clear.
- OpenROAD's IR solver, as sign-off runs it, builds a wrong mesh when a feed
  square sits on a strap's end. Every feed point sits clear of the ends
  (``doc/integration.rst``, Power feed points).

Worst paths
~~~~~~~~~~~

``runs/paths/`` holds the worst setup and hold path of each mode of L32 and T29
over the three corners, written from the release runs' folders by
``make worst-paths LANE_RUN=L32 TOP_RUN=T29`` (``scripts/records/worst_paths.py``).
The ``make signoff`` runs' reports are the same file for file. Setup is worst at
the slow corner and hold at the fast one in every mode, and func and mbist share
their worst setup path, as do shift and capture.

.. list-table::
   :header-rows: 1

   * - level, modes
     - check
     - slack (ns)
     - start
     - end
     - what limits it
   * - L32, func and mbist
     - setup, slow
     - +0.084
     - ``scan_lockup_exit_5``
     - ``scan_out[5]``
     - The exit latch opens on the falling edge and has half a period against the
       scan ports' budget of 0.4 periods (3.33 ns), counted from the registers'
       mean clock arrival. Its own clock comes 0.06 ns before that mean.
   * - L32, shift and capture
     - setup, slow
     - +0.718
     - ``rst_n``
     - ``u_serializer.load_member[0]`` (recovery)
     - The lane's 4.5 ns share of the reset wire, over 3.5 ns of fanout buffers.
   * - L32, every mode
     - hold, fast
     - +0.033
     - ``u_parity.g_entry[1].stored[87]``
     - ``u_parity.arrival_data[87]`` (scan input)
     - A scan stitch without logic. The launch register sits behind the
       ``g_entry[1]`` clock gate at 1.27 ns, and the capture register on the main
       tree at 1.43 ns.
   * - T29, func and mbist
     - setup, slow
     - +0.252
     - ``flash2_tready``
     - ``u_lane2`` (``flash_tready``)
     - The flash stream's 4.2 ns input budget, counted from the top registers' mean
       clock arrival (4.41 ns), into lane 2, whose clock pin sees 1.04 ns. A
       0.35 ns hold delay cell sits on the input.
   * - T29, shift and capture
     - setup, slow
     - +1.664
     - ``u_tap.bsr_select``
     - ``bsr_select``
     - Launched on TCK's falling edge, so half of the 40 ns period against the
       16 ns JTAG budget, with 1.1 ns of wire repeaters to the west edge.
   * - T29, every mode
     - hold, fast
     - +0.025
     - ``u_sorter.u_merge.a_write_data[4]``
     - ``u_sorter.u_ram_a.u_macro`` (``A_DIN[4]``)
     - The sort RAM's 0.40 ns hold time, with its clock 0.17 ns after the launch
       register's (0.12 ns of it common). A 0.32 ns delay cell holds the data.

Builds and CI
~~~~~~~~~~~~~

- ``bash .ci/run`` runs ``make ci``: the bench, coverage and mutants through the
  sign-off command, the depth sweep, the sparse-batch runs, the planted port-B
  fault of the mbist run, the March C- monitors of ``make mbist-march``, the
  four-state check, the mutant proofs, the fault cases of the bench and of those
  checks (lane 0's and lane 3's march without reads for ``make mbist-march``), the
  strict antenna check's fault case, the random-start bench runs and the survivor
  tests with their fault cases, the lane through placement with the floorplan
  check (also on a faulty case) and early sign-off of both levels. They run in
  four groups side by side (sign-off and the flow, the sweeps, the bench checks,
  the mutant proofs).
- CI took 560 s from a fresh clone with an empty HOME at ``fc7909a``, the commit
  of this record, and 601 s at ``ff75f5a`` with release 1.1's ``make signoff``
  sharing the machine.
- ``make signoff`` runs ``signoff run`` on ``destage_lane`` beside the top's flow
  and then on ``destage_top`` (every check, mode and corner), and then
  ``make own-checks``, the hand-off views and their check among them. A SIGNOFF
  OPEN verdict does not fail it. ``make release`` runs it and then
  ``signoff run --release`` on both levels, in which nothing may be open, and
  writes each step's time to ``build/release/steps.txt``.
- Release 1.1's run took 2 h 42 min (L32 and T29): the lane's flow 45 minutes, the
  top's 38, and ``make signoff`` after the top's flow 79, with one CI run beside
  it.
- The flow's wire capacitance per layer comes from ``scripts/rc_fit/fit.py``, a fit
  of a routed level's extracted nets to their routed length (runs L21 and T17).
  Its figures are written into ``flow/common/procs.tcl``.
- ``scripts/records/`` holds ``worst_paths.py`` (the worst paths of each mode of a
  sign-off run, into ``runs/paths/``), ``release_tables.py`` (the tables of a
  release run's record), ``power_groups.py`` (a sign-off run's power by group, with
  the largest units, instances and nets of each), ``chain_table.py`` (the chain
  tables of ``doc/test.rst`` from the chain lists) and ``compare_builds.sh`` (two
  build folders compared stage by stage: DEF of every database, netlists, views,
  SPEF and GDS).

Make targets at release 1.1:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make lane-gds``, ``make top-gds``
     - one level to GDS, through the ECO stage; ``lane-abstract`` writes the lane's LEF and Liberty views
   * - ``make handoff``
     - GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode and chain lists of both levels, in ``build/handoff/``
   * - ``make handoff-check``
     - each level's LEF placed in a chip-sized die and its Liberty timed against its netlist and SPEF, by port group and corner
   * - ``make own-checks``
     - the checks that sign-off does not make, each with its fault case
   * - ``make xcheck``
     - four-state Icarus simulation of the RTL: no control output unknown after reset
   * - ``make scan-shift``, ``scan-shift-lane``
     - scan shift through every chain on the final netlists
   * - ``make chain-lists``
     - chain lists for the test house, in ``build/gatesim/chains/``; the release's copies are in ``doc/chains/``
   * - ``make mbist-netlist``
     - MBIST through the TAP on the final netlists, with planted RAM faults
   * - ``make flat-sta``
     - flat timing of the top with the four lanes, every mode, slow and fast
   * - ``make strict-antenna``
     - the kit's antenna deck with diodes counted only from the layer that joins them, on both GDS
   * - ``make mutant-proofs``
     - k-induction proofs that lane mutants 16, 28 and 32 change nothing that is read
   * - ``make mbist-march``
     - the mbist, crossing and tap runs with a March C- monitor bound to each BIST port of the 19 RAMs
   * - ``make clock-channels``
     - every clock net of the routed lane traced for a cell or wire in a RAM channel, against the listed misses
   * - ``make mbist-port-b``
     - the mbist run on the bench's own parity RAM model with a port-B address fault planted in lane 0
   * - ``make sparse-batches``
     - the workload with few stripes in a batch, with listed misses
   * - ``make random-start``
     - the bench's twelve runs from five random power-up states
   * - ``make survivor-tests``
     - a proof that the top BIST engine's clock gate closes when idle, and the workload with four log records queued
   * - ``make release``
     - ``make signoff`` and the release runs of both levels, from a clean checkout
   * - ``make targets``
     - utilization, outline, channels, pin edges, hold buffer area, chains, IR at 1.25 times sustained power
   * - ``make model``, ``make bench``
     - the Murphi models (Debian's ``rumur``) and the bench under Verilator

Tables
------

Written by ``scripts/records/release_tables.py`` from the sign-off reports, the stage
logs and ``build/release/steps.txt`` of the release checkout. Times are wall
times; the top's sign-off ran beside its release run.

Verdicts
~~~~~~~~

==========================  =======  ======  ======  ====  ==============
run                         verdict  passed  failed  open  failed or open
==========================  =======  ======  ======  ====  ==============
L32 destage_lane            PASS     28      0       0     none
T29 destage_top             PASS     30      0       0     none
L32 destage_lane --release  PASS     28      0       0     none
T29 destage_top --release   PASS     30      0       0     none
==========================  =======  ======  ======  ====  ==============

Timing of L32 destage_lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ==============  ==============  =============
mode     corner           setup WNS (ns)  setup TNS (ns)  hold WNS (ns)
=======  ===============  ==============  ==============  =============
func     slow_1p08V_125C  +0.084          0.000           +0.090
func     typ_1p20V_25C    +0.232          0.000           +0.071
func     fast_1p32V_m40C  +0.344          0.000           +0.033
shift    slow_1p08V_125C  +0.718          0.000           +0.090
shift    typ_1p20V_25C    +2.177          0.000           +0.071
shift    fast_1p32V_m40C  +3.014          0.000           +0.033
capture  slow_1p08V_125C  +0.718          0.000           +0.090
capture  typ_1p20V_25C    +2.177          0.000           +0.071
capture  fast_1p32V_m40C  +3.014          0.000           +0.033
mbist    slow_1p08V_125C  +0.084          0.000           +0.090
mbist    typ_1p20V_25C    +0.232          0.000           +0.071
mbist    fast_1p32V_m40C  +0.344          0.000           +0.033
=======  ===============  ==============  ==============  =============

IR of L32 destage_lane
~~~~~~~~~~~~~~~~~~~~~~

====  ======  ============================================================================================
rail  status  sign-off's line
====  ======  ============================================================================================
VDD   pass    0.32092 % (at most 0.5), 3.85 mV at clkbuf_3_3_0_channel_clock_0_net_regs (243.797, 317.972)
VSS   pass    0.34975 % (at most 0.5), 4.2 mV at input_antenna_289 (255.12, 2082.78)
====  ======  ============================================================================================

Timing of T29 destage_top
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ==============  ==============  =============
mode     corner           setup WNS (ns)  setup TNS (ns)  hold WNS (ns)
=======  ===============  ==============  ==============  =============
func     slow_1p08V_125C  +0.252          0.000           +0.115
func     typ_1p20V_25C    +1.696          0.000           +0.058
func     fast_1p32V_m40C  +2.514          0.000           +0.025
shift    slow_1p08V_125C  +1.664          0.000           +0.115
shift    typ_1p20V_25C    +2.376          0.000           +0.058
shift    fast_1p32V_m40C  +2.800          0.000           +0.025
capture  slow_1p08V_125C  +1.664          0.000           +0.115
capture  typ_1p20V_25C    +2.376          0.000           +0.058
capture  fast_1p32V_m40C  +2.800          0.000           +0.025
mbist    slow_1p08V_125C  +0.252          0.000           +0.115
mbist    typ_1p20V_25C    +1.696          0.000           +0.058
mbist    fast_1p32V_m40C  +2.514          0.000           +0.025
=======  ===============  ==============  ==============  =============

IR of T29 destage_top
~~~~~~~~~~~~~~~~~~~~~

====  ======  ================================================================
rail  status  sign-off's line
====  ======  ================================================================
VDD   pass    0.46092 % (at most 1.1), 5.53 mV at input3022 (2231.59, 2498.86)
VSS   pass    0.31133 % (at most 1.1), 3.74 mV at input3002 (2202.9, 2502.05)
====  ======  ================================================================

Outline, use and power
~~~~~~~~~~~~~~~~~~~~~~

================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================
level             outline (um)         die area (um2)  core use (%)  cell area (um2)  placed cells  power (mW)  clock skew (ns)  port skew (ns)  clock pin slew (ps)
================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================
L32 destage_lane  980.16 x 2,101.68    2,059,982.67    61.51         625,030          26087         58.3        0.584            0.232           53.7
T29 destage_top   4,014.24 x 2,525.04  10,136,116.57   90.12         494,791          23180         266.5       0.543            0.296           75.5
================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================

Steps
~~~~~

::

  lane-flow started 2026-12-27T21:52:55Z
  lane-flow exit 0 after 2692 s
  top-flow started 2026-12-27T22:37:47Z
  release-lane started 2026-12-27T22:37:47Z
  release-lane exit 0 after 276 s
  top-flow exit 0 after 2291 s
  release-top started 2026-12-27T23:15:58Z
  make-signoff started 2026-12-27T23:15:58Z
  release-top exit 0 after 540 s
  make-signoff exit 0 after 4759 s
  release run ended 2026-12-28T00:35:17Z, failed: none

Stage times
~~~~~~~~~~~

============  =================  =======
level         stage              minutes
============  =================  =======
destage_lane  synth              0.2
destage_lane  2_1_floorplan      0.0
destage_lane  2_2_scan           0.0
destage_lane  2_3_pdn            0.0
destage_lane  3_1_gpl            0.2
destage_lane  3_2_place          0.7
destage_lane  3_3_stitch         0.4
destage_lane  4_cts              1.7
destage_lane  4_latency_fast     0.1
destage_lane  4_latency_slow     0.1
destage_lane  4_latency_typ      0.1
destage_lane  4_views_fast       0.1
destage_lane  4_views_slow       0.3
destage_lane  4_views_typ        0.1
destage_lane  5_1_groute         2.5
destage_lane  5_2_route          15.3
destage_lane  5_3_eco            15.3
destage_lane  5_3_extract        0.3
destage_lane  5_4_eco            6.2
destage_lane  5_4_extract        0.3
destage_lane  5_5_eco            0.2
destage_lane  5_5_extract        0.3
destage_lane  6_final            0.4
destage_lane  gds                0.0
destage_lane  8_sdc_capture      0.1
destage_lane  8_sdc_func         0.1
destage_lane  8_sdc_mbist        0.1
destage_lane  8_sdc_shift        0.1
destage_top   synth              0.2
destage_top   2_1_floorplan      0.0
destage_top   2_2_scan           0.0
destage_top   2_3_pdn            0.0
destage_top   3_1_gpl            0.3
destage_top   3_2_place          1.1
destage_top   3_3_stitch         0.4
destage_top   4_cts              2.9
destage_top   5_1_groute         1.9
destage_top   5_2_route          12.4
destage_top   5_3_eco            6.3
destage_top   5_3_extract        0.3
destage_top   5_4_eco            3.2
destage_top   5_4_extract        0.3
destage_top   5_5_eco            5.9
destage_top   5_5_extract        0.3
destage_top   6_final            0.4
destage_top   gds                0.1
destage_top   7_tree_paths_fast  0.6
destage_top   7_tree_paths_slow  0.6
destage_top   7_tree_paths_typ   0.6
destage_top   7_views_fast       0.1
destage_top   7_views_slow       0.1
destage_top   7_views_typ        0.1
destage_top   8_sdc_capture      0.1
destage_top   8_sdc_func         0.1
destage_top   8_sdc_mbist        0.1
destage_top   8_sdc_shift        0.1
============  =================  =======

Check times
~~~~~~~~~~~

================  ===========  =======
run               check        minutes
================  ===========  =======
L32 destage_lane  design       0.0
L32 destage_lane  bench        1.1
L32 destage_lane  coverage     1.2
L32 destage_lane  mutants      4.2
L32 destage_lane  gatesim      2.6
L32 destage_lane  size         0.0
L32 destage_lane  equiv        0.7
L32 destage_lane  rtl          3.1
L32 destage_lane  structure    0.2
L32 destage_lane  crossings    0.9
L32 destage_lane  placement    1.0
L32 destage_lane  macros       1.2
L32 destage_lane  grid         0.7
L32 destage_lane  routing      3.8
L32 destage_lane  antenna      0.6
L32 destage_lane  power        3.4
L32 destage_lane  ir           4.2
L32 destage_lane  drc          12.9
L32 destage_lane  lvs          4.7
L32 destage_lane  corners      1.4
L32 destage_lane  parasitics   1.4
L32 destage_lane  slack        1.6
L32 destage_lane  clocks       2.6
L32 destage_lane  electrical   1.4
L32 destage_lane  sdc          2.8
L32 destage_lane  constrained  2.6
L32 destage_lane  exceptions   2.6
T29 destage_top   design       0.0
T29 destage_top   bench        1.2
T29 destage_top   coverage     1.8
T29 destage_top   mutants      7.2
T29 destage_top   gatesim      3.0
T29 destage_top   size         0.0
T29 destage_top   equiv        1.4
T29 destage_top   rtl          6.2
T29 destage_top   structure    0.4
T29 destage_top   crossings    1.4
T29 destage_top   placement    0.3
T29 destage_top   macros       3.4
T29 destage_top   grid         0.4
T29 destage_top   routing      3.8
T29 destage_top   antenna      0.8
T29 destage_top   power        3.8
T29 destage_top   ir           5.9
T29 destage_top   drc          26.1
T29 destage_top   lvs          7.7
T29 destage_top   corners      1.5
T29 destage_top   parasitics   1.4
T29 destage_top   slack        1.5
T29 destage_top   clocks       2.9
T29 destage_top   electrical   1.4
T29 destage_top   sdc          3.0
T29 destage_top   constrained  2.9
T29 destage_top   exceptions   3.0
================  ===========  =======

