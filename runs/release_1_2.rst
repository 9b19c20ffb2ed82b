Release 1.2: runs L35 and T32
=============================

Release 1.2 is commit ``3a4bdf6``. It was built by ``make release``
(``scripts/release/run.sh``) in a clean clone of that commit with no ``build/``:
both levels from synthesis to GDS, ``make signoff`` (sign-off of the lane beside
the top's flow, then of the top, then the own checks) and ``signoff run
--release`` on both levels. The lane's run is L35 and the top's T32. The flow ran
at 8 threads and took 2 h 37 min (07:55 to 10:32 UTC). The machine also ran the
ECO rehearsals on the release's layouts beside the top's flow and ``make
signoff``.

- ``destage_lane`` (L35): SIGNOFF PASS, 28 checks, and SIGNOFF PASS as a release.
- ``destage_top`` (T32): SIGNOFF PASS, 30 checks, and SIGNOFF PASS as a release.
- ``make signoff``: SIGN-OFF STEPS PASSED, with every own check passing and each
  fault case failing as it must.
- ``tb/pending`` is empty, and the bench is the one locked at release 1.0.
- The ECO rehearsals on L35 and T32 (``make eco-rehearsal``) pass sign-off's
  ``frozen``, ``equiv``, structure, timing, placement, routing, antenna, DRC and
  LVS checks, and the stage stops on the change that it cannot make.

Release 1.2 makes the base ready for a metal-only change. Against release 1.1
(``b9c7561``, runs L32 and T29) it adds:

- spare cells in both levels, placed after the clock tree
  (``flow/common/spares.tcl``);
- ``IDCODE`` bits 31 to 1 from metal-set tie cell pairs (``rtl/metal_bit.sv``),
  reviewed once (findings M1 to M6 in ``doc/design_review.rst``), which the chip
  sets by a metal revision (``doc/integration.rst``, Metal revisions);
- the metal-only ECO stage (``flow/eco.mk``, ``flow/eco/``, ``scripts/eco/match.py``)
  with its rehearsals and stop case;
- the top's port clock chain trimmed on routed wires in the first ECO round,
  which mends the setup loss of release 1.1 (below);
- ECO rounds that return a resized register to its old size and place when
  legalisation moves it over 10 um;
- ``make targets`` items for the spares and the ``IDCODE`` wiring, with three more
  fault cases (13 in all), and ``make worst-paths``.

The function at the ports, the die, the outline and every target of release 1.1
stay. The RTL changes only in ``top_tap``, whose ``IDCODE`` bits now come from
``metal_bit`` instances; the value stays 0x10001001.

Against L34 and T31
-------------------

``scripts/records/compare_builds.sh`` compared the release build with the
development build of ``eb0b947`` (runs L34 and T31), file by file: 48 files the
same and 31 not.

- The lane, L35, is L34 exactly: every stage database written out as DEF, the
  netlists, the LEF, Liberty and latency files, the chain files, every SPEF and the
  GDS by KLayout's layout comparison.
- The top, T32, is the same as T31 up to global placement and differs from
  placement on. T31's placement and scan stitching had been made on the views of
  the development lane before L34 (L33), and only its tree stage and the stages
  after it on L34's. The top's floorplan was the only stage whose stamp named the
  lane's views, and on L34's views it came out byte for byte the same, so the
  stages after it were not run again. Placed again from the same global placement,
  the top gives T31's placement database exactly on L33's views and T32's on
  L35's, so the flow repeats and the difference is the views alone. ``0162f69``
  names the lane's views in the stamps of every top stage from global placement
  on. The clean release build was not touched by the fault.

T32 is therefore the first top built throughout on the lane that it holds. It
passes sign-off on its own figures, which ``runs/signoff.csv`` now records
(``signoff run --record`` on T32's bench, size, placement, exceptions, slack,
power and routing checks); the release runs' ``record`` check had passed against
T31's figures, which lie within 2%. Between ``eb0b947`` and ``3a4bdf6`` only the
ECO stage and its rehearsal cases, the sign-off configurations split into a
shared part (same content) and documents changed.

Spare cells
-----------

Each group holds one cell of each family that the level's logic uses most,
counted without the clock tree, a reset scan flop and a spare tie-high, and
three tie-low cells that hold the group's 22 inputs. Every output is open, the
flop's clock, reset, data and scan pins are tied low, so it is off the clock
tree and out of the chains, and the spares are do-not-touch. The groups are
placed by k-means over the level's registers, with only the spares legalised
and the RAM and block halos and the 30 um pin bands kept out
(``runs/spare_cells.rst``). From ``make targets`` on L35 and T32:

.. list-table::
   :header-rows: 1

   * - figure
     - lane, L35
     - top, T32
   * - groups
     - 42
     - 33
   * - cells by type
     - 42 each of ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
       ``mux2_1``, ``xnor2_1``, ``buf_2``, ``buf_8``, ``sdfrbpq_1`` and
       ``tiehi``; 126 ``tielo``
     - 33 each of ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
       ``mux2_1``, ``xnor2_1``, ``buf_2``, ``buf_16``, ``sdfrbpq_1`` and
       ``tiehi``; 99 ``tielo``
   * - spare cells
     - 588
     - 462
   * - share of the standard cells (fill, decap, tap, end and antenna cells aside)
     - 2.25% of 26,147
     - 2.15% of 21,476
   * - spare area
     - 8,230 um2 of 632,349 um2 of cells
     - 7,185 um2 of 501,108 um2 of cells
   * - farthest register from a group's centroid (at most 150 um)
     - 130.7 um (``u_parity.wr_addr[1]``)
     - 140.4 um (``u_sorter.u_fetch.remaining[6]``)

Utilization counts the spares: 56.87% of the top's core, with 40,105 um2 of
spares in the lanes and the top together.

What the insertion moved
------------------------

The spare stage leaves every cell of the tree stage in place, so the tree stage
is release 1.1's byte for byte in the lane. In the top the placement differs from
release 1.1's only through the lane's new views. Routing, the ECO rounds and the
trimmed port clock chain give the rest. Sign-off's figures, setup at slow and hold at fast
over every mode:

.. list-table::
   :header-rows: 1

   * - figure
     - lane, L32 (1.1)
     - lane, L35 (1.2)
     - top, T29 (1.1)
     - top, T32 (1.2)
   * - setup WNS, func and mbist, ns
     - +0.084
     - +0.078
     - +0.252
     - +0.248
   * - setup WNS, shift and capture, ns
     - +0.718
     - +0.763
     - +1.664
     - +1.618
   * - hold WNS, ns
     - +0.033
     - +0.021
     - +0.025
     - +0.028
   * - TNS, ns
     - 0
     - 0
     - 0
     - 0
   * - clock skew (sign-off), ns
     - 0.584
     - 0.511
     - 0.543
     - 0.444
   * - port register spread, slow, ns
     - 0.232
     - 0.214
     - 0.296
     - 0.207
   * - clock pin slew, typical, ps
     - 53.7
     - 50.4
     - 75.5
     - 78.2
   * - power, mW (top with four lanes)
     - 58.281
     - 58.263
     - 266.464
     - 266.490
   * - IR drop VDD, VSS
     - 0.321%, 0.350%
     - 0.329%, 0.349%
     - 0.461%, 0.311%
     - 0.440%, 0.317%
   * - cell area, um2
     - 625,030
     - 632,349
     - 494,791
     - 501,108
   * - hold buffers, share of cell area
     - 7.36%
     - 7.12%
     - 2.77%
     - 2.63%

With both levels (``make flat-sta``, ``make targets`` and the strict antenna deck):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - flat setup, slow, func
     - +0.184 ns
     - +0.156 ns
   * - flat hold, fast, every mode
     - +0.019 ns
     - +0.007 ns
   * - flat register skew, slow and fast
     - 0.769 and 0.331 ns
     - 0.625 and 0.313 ns
   * - IR drop at 1.25 times sustained power, VDD and VSS
     - 0.977% and 0.826%
     - 0.961% and 0.833%
   * - utilization of the top's core
     - 56.51%
     - 56.87%
   * - strict antenna items within the allowance, lane and top
     - 8 and 16
     - 20 and 20
   * - longest scan stitch without a lockup latch
     - not recorded
     - 149.0 um

Before routing, the global route stage read the lane's setup after repair at
+0.213 ns against -0.001 ns in L32, and the top's at +0.110 against +0.022 ns in
T29, with hold +0.053 and +0.061 ns.

The top's setup margin
----------------------

Release 1.1's top lost 0.198 ns of setup against release 1.0 (+0.450 ns in T24,
+0.252 ns in T29). The path was ``flash2_tready`` to ``u_lane2``
(``flash_tready``): the 4.2 ns input budget, counted from the top registers' mean
clock, into a lane clocked at 1.04 ns, through a 0.35 ns hold delay cell. The
cause was the power work's clock tree, not its clock gates:

- The tree stage adds ``buf_8`` buffers at the clock port until the top's
  registers come within half a buffer of the lanes' registers, on placement
  estimates. T29 stopped 0.052 ns before the lanes there.
- The power work's ``buf_8`` tree is slower routed than estimated, so on routed
  wires T29's registers came 0.104 ns after the lanes'. The budget's reference
  clock came 0.349 ns later than in T24, and the lane's own capture setup in its
  view grew from 0.059 to 0.232 ns.

The fix is at that cause and costs no power: the first ECO round measures both
means on routed wires and takes buffers off the chain's end while the top stays
more than half a buffer after the lanes. In T32 two buffers came off (4.425 to
4.156 ns against the lanes' 4.186 ns). The top's setup is +0.248 ns against
+0.252 in T29, now on another path, and the flat register skew fell from 0.769 to
0.625 ns. T32's worst setup path is ``rd_arready`` to
``u_read_arbiter.queue_count[5]``: the 3.75 ns input budget from the reference
register's clock through an input buffer and a ``nor2_2`` that drives four loads
with a slow edge (``runs/paths/destage_top_func_setup.txt``). The
``flash2_tready`` path of T29 has margin to spare now. The development run T31,
with the same fix, read +0.293 ns on the same ``rd_arready`` path.

ECO rehearsals on L35 and T32
-----------------------------

``make -j2 eco-rehearsal LANE=RELEASE/build/destage_lane
TOP=RELEASE/build/destage_top``, in a clean clone of ``b4acd1d`` with a ``build/``
of its own, ran the stage on the release's final databases (RELEASE is the release
checkout; ``runs/eco_rehearsal.rst`` describes the stage). The release's folders
were only read. The first try, at ``3a4bdf6``, passed the lane and failed only the
top's ``lvs`` check, which found no sign-off of the lane's GDS in the rehearsal's
own folder; ``b4acd1d`` gives sign-off the base lane's report
(``lane_report``) and changes nothing else that the rehearsal reads.

- Lane (``tests/cases/eco/lane_parity_error.patch``): P and Q completions carry
  ``cpl_error`` when a data segment of their stripe had a read error, one new
  flag register. One changed endpoint (``u_crc.cpl_error`` D); the five gates of
  the new netlist's cone went onto eight spare gates of groups 30 and 39 (an
  inverter served by an ``xnor2`` with its other input held low) and the new
  register onto ``spare_30_flop``, clocked from the result gate's leaf net 38 um
  away. The lane's database is the development rehearsal's byte for byte, since
  its base is L34's.
- Top (``tests/cases/eco/top_idcode_version.patch``): ``IDCODE`` version 1 to 2
  (0x20001001). Bits 28 and 29: each bit's net moved to the other tie cell of its
  ``metal_bit``, and the freed cell kept an open net of its own.
- Stop case (``tests/cases/eco/lane_error_crc.patch``, 32 new registers):

  ::

    ECO STOP: the change needs 32 sg13g2_sdfrbpq_1 within 150 um of (917.2, 1001.2) um,
    and the free spares there hold 2

Each rehearsal ran ``signoff run`` with ``--only frozen,equiv,structure,timing,
placement,routing,antenna,drc,lvs`` in its own ``--out``; timing covers the four
modes at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, on L35
     - top, on T32
   * - verdict
     - SIGNOFF PARTIAL, 16 passed, none failed
     - SIGNOFF PARTIAL, 16 passed, none failed
   * - ``frozen``, base layers, ports, pins and outline kept
     - pass, 0 changes each
     - pass, 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (``frozen``)
     - 186
     - 46
   * - nets that the stage gave the router
     - 22
     - 4
   * - ``equiv`` against the rehearsal's RTL
     - pass
     - pass
   * - setup / hold slack, ns (base)
     - +0.074 / +0.021 (+0.078 / +0.021)
     - +0.248 / +0.028 (+0.248 / +0.028)
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - stage's edit and route, wall time
     - 18.5 min
     - 5.2 min

The rehearsals' RTL is not the release's: the released RTL and layouts stay
those of the base.

Power
-----

Sign-off's power check in the sustained window, release 1.1 against release 1.2,
mW:

.. list-table::
   :header-rows: 1

   * - group
     - lane, 1.1 (L32)
     - lane, 1.2 (L35)
     - top's own, 1.1 (T29)
     - top's own, 1.2 (T32)
   * - clock
     - 12.657
     - 12.671
     - 9.742
     - 9.534
   * - sequential
     - 12.328
     - 12.326
     - 9.409
     - 9.377
   * - combinational
     - 9.005
     - 8.974
     - 14.100
     - 14.441
   * - macro (RAMs)
     - 24.291
     - 24.292
     - 0.087
     - 0.087
   * - total
     - 58.281
     - 58.263
     - 33.338
     - 33.440

``destage_top`` with its four lanes reads 266.490 mW, against 266.464 mW in release
1.1 and the aim of 266.9 mW: 0.41 mW under it. The spares switch in no mode and
draw only leakage. Leakage stays under 0.012 mW at either level
(``scripts/records/power_groups.py``).

Own checks
----------

``make own-checks`` in the release checkout ended with OWN CHECKS PASSED, and each
fault case failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift-lane``, ``scan-shift``
     - every chain passes (1,360 and 1,580 bits per chain); a netlist with two
       swapped scan inputs fails
   * - ``make chain-lists``
     - 8 lane chains of 672 and 673 elements, 32 top chains of 782 and 783, every
       stitch and master traced; both fault cases fail. The lists are the new
       ``doc/chains/``
   * - ``make mbist-netlist``
     - three runs pass (fail bits 00000, 01000, 00002), 10,314 cycles; an unexpected
       RAM fault fails
   * - ``make flat-sta``
     - every mode passes: setup +0.156 ns, hold +0.007 ns, register skew 0.625 ns
       slow and 0.313 ns fast against 0.8; all three fault cases caught
   * - ``make targets``
     - 23 pass, 1 not applicable: utilization 56.87%, IR at 1.25 times sustained
       power 0.961% VDD and 0.833% VSS, hold buffers 7.12% (lane) and 2.63% (top),
       spares as above, longest stitch 149.0 um, ``IDCODE`` wiring 0x10001001; all
       13 fault cases caught
   * - ``make strict-antenna``
     - top and lane pass, 20 items each standing within the allowance of 220; the
       fault case fails
   * - ``make handoff``, ``handoff-check``
     - 200 port-group rows and 24 insertions within tolerance; a lane view with
       ``lane_ready`` 1 ns late fails
   * - ``make clock-channels``
     - 3,927 clock nets and 28,278 segments traced, none across a channel; the
       fault case fails
   * - ``make xcheck``, ``mbist-port-b``, ``mbist-march``, ``sparse-batches``,
       ``survivor-tests``, ``random-start``
     - pass, each with its fault cases failing

After the release commit, ``make targets`` gained the ``IDCODE`` parameter rule of
review finding M4 (``c2a09e5``). ``scripts/targets/faults.sh`` of that commit, run
on the release build's databases, passes the unchanged inputs (``metal-bits-top``
reads 0x10001001) and catches all 15 faults, the two new rules among them.

Not run or not checked
----------------------

- The release runs leave out the kit's extra DRC rules at this size; the
  ``make signoff`` runs of L35 and T32 ran them and pass.
- Sign-off's DRC does not check density.
- Three mutants survive each level's draw in sign-off, the same as in release
  1.1: lane 6, 16 and 28, top 1, 18 and 30. ``make mbist-port-b`` catches lane
  mutant 6, ``make mutant-proofs`` proves 16 and 28 equivalent, ``make
  survivor-tests`` catches top mutants 1 and 30, and ``make mbist-march`` top
  mutant 18.
- The ECO rehearsals ran only the sign-off checks named above: bench, gate
  simulation, coverage, crossings, power and IR drop were not run on them.
- Flat hold is +0.007 ns and the longest scan stitch 149.0 um against 150, and no
  step of the flow holds a margin on either.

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
L35 destage_lane            PASS     28      0       0     none
T32 destage_top             PASS     30      0       0     none
L35 destage_lane --release  PASS     28      0       0     none
T32 destage_top --release   PASS     30      0       0     none
==========================  =======  ======  ======  ====  ==============

Timing of L35 destage_lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ==============  ==============  =============
mode     corner           setup WNS (ns)  setup TNS (ns)  hold WNS (ns)
=======  ===============  ==============  ==============  =============
func     slow_1p08V_125C  +0.078          0.000           +0.049
func     typ_1p20V_25C    +0.231          0.000           +0.045
func     fast_1p32V_m40C  +0.347          0.000           +0.021
shift    slow_1p08V_125C  +0.763          0.000           +0.050
shift    typ_1p20V_25C    +2.200          0.000           +0.045
shift    fast_1p32V_m40C  +3.026          0.000           +0.021
capture  slow_1p08V_125C  +0.763          0.000           +0.049
capture  typ_1p20V_25C    +2.200          0.000           +0.045
capture  fast_1p32V_m40C  +3.026          0.000           +0.021
mbist    slow_1p08V_125C  +0.078          0.000           +0.049
mbist    typ_1p20V_25C    +0.231          0.000           +0.045
mbist    fast_1p32V_m40C  +0.347          0.000           +0.021
=======  ===============  ==============  ==============  =============

IR of L35 destage_lane
~~~~~~~~~~~~~~~~~~~~~~

====  ======  =======================================================================================
rail  status  sign-off's line
====  ======  =======================================================================================
VDD   pass    0.32917 % (at most 0.5), 3.95 mV at clkbuf_1_0__f_channel_clock_0_net (726.48, 318.027)
VSS   pass    0.34917 % (at most 0.5), 4.19 mV at hold10829 (333.798, 2082.99)
====  ======  =======================================================================================

Timing of T32 destage_top
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ==============  ==============  =============
mode     corner           setup WNS (ns)  setup TNS (ns)  hold WNS (ns)
=======  ===============  ==============  ==============  =============
func     slow_1p08V_125C  +0.248          0.000           +0.062
func     typ_1p20V_25C    +1.730          0.000           +0.049
func     fast_1p32V_m40C  +2.531          0.000           +0.028
shift    slow_1p08V_125C  +1.618          0.000           +0.062
shift    typ_1p20V_25C    +2.326          0.000           +0.049
shift    fast_1p32V_m40C  +2.729          0.000           +0.028
capture  slow_1p08V_125C  +1.618          0.000           +0.062
capture  typ_1p20V_25C    +2.326          0.000           +0.049
capture  fast_1p32V_m40C  +2.729          0.000           +0.028
mbist    slow_1p08V_125C  +0.248          0.000           +0.062
mbist    typ_1p20V_25C    +1.730          0.000           +0.049
mbist    fast_1p32V_m40C  +2.531          0.000           +0.028
=======  ===============  ==============  ==============  =============

IR of T32 destage_top
~~~~~~~~~~~~~~~~~~~~~

====  ======  =====================================================================
rail  status  sign-off's line
====  ======  =====================================================================
VDD   pass    0.44 % (at most 1.1), 5.28 mV at lane_clock_pair_1 (3396.24, 2189.13)
VSS   pass    0.31733 % (at most 1.1), 3.81 mV at input3000 (2200.5, 2502.05)
====  ======  =====================================================================

Outline, use and power
~~~~~~~~~~~~~~~~~~~~~~

================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================
level             outline (um)         die area (um2)  core use (%)  cell area (um2)  placed cells  power (mW)  clock skew (ns)  port skew (ns)  clock pin slew (ps)
================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================
L35 destage_lane  980.16 x 2,101.68    2,059,982.67    61.88         632,349          26623         58.3        0.511            0.214           50.4
T32 destage_top   4,014.24 x 2,525.04  10,136,116.57   90.19         501,108          23715         266.5       0.444            0.207           78.2
================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================

Steps
~~~~~

::

  lane-flow started 2026-12-28T07:55:27Z
  lane-flow exit 0 after 2397 s
  top-flow started 2026-12-28T08:35:24Z
  release-lane started 2026-12-28T08:35:24Z
  release-lane exit 0 after 301 s
  top-flow exit 0 after 2219 s
  release-top started 2026-12-28T09:12:23Z
  make-signoff started 2026-12-28T09:12:23Z
  release-top exit 0 after 546 s
  make-signoff exit 0 after 4815 s
  release run ended 2026-12-28T10:32:38Z, failed: none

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
destage_lane  4_cts              1.6
destage_lane  4_latency_fast     0.1
destage_lane  4_latency_slow     0.1
destage_lane  4_latency_typ      0.1
destage_lane  4_spares           0.9
destage_lane  4_views_fast       0.1
destage_lane  4_views_slow       0.3
destage_lane  4_views_typ        0.1
destage_lane  5_1_groute         2.2
destage_lane  5_2_route          17.5
destage_lane  5_3_eco            6.6
destage_lane  5_3_extract        0.3
destage_lane  5_4_eco            7.2
destage_lane  5_4_extract        0.3
destage_lane  5_5_eco            0.2
destage_lane  5_5_extract        0.3
destage_lane  6_final            0.3
destage_lane  gds                0.0
destage_lane  8_sdc_capture      0.1
destage_lane  8_sdc_func         0.1
destage_lane  8_sdc_mbist        0.1
destage_lane  8_sdc_shift        0.1
destage_top   synth              0.2
destage_top   2_1_floorplan      0.0
destage_top   2_2_scan           0.0
destage_top   2_3_pdn            0.0
destage_top   3_1_gpl            0.2
destage_top   3_2_place          1.1
destage_top   3_3_stitch         0.4
destage_top   4_cts              3.3
destage_top   4_spares           0.6
destage_top   5_1_groute         1.9
destage_top   5_2_route          13.0
destage_top   5_3_eco            6.3
destage_top   5_3_extract        0.3
destage_top   5_4_eco            3.2
destage_top   5_4_extract        0.3
destage_top   5_5_eco            3.2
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
L35 destage_lane  design       0.0
L35 destage_lane  bench        1.1
L35 destage_lane  coverage     1.3
L35 destage_lane  mutants      4.3
L35 destage_lane  gatesim      2.5
L35 destage_lane  size         0.0
L35 destage_lane  equiv        0.6
L35 destage_lane  rtl          2.9
L35 destage_lane  structure    0.2
L35 destage_lane  crossings    0.8
L35 destage_lane  placement    0.7
L35 destage_lane  macros       1.5
L35 destage_lane  grid         1.3
L35 destage_lane  routing      3.7
L35 destage_lane  antenna      0.5
L35 destage_lane  power        3.3
L35 destage_lane  ir           4.0
L35 destage_lane  drc          12.9
L35 destage_lane  lvs          4.6
L35 destage_lane  corners      1.5
L35 destage_lane  parasitics   1.5
L35 destage_lane  slack        1.8
L35 destage_lane  clocks       3.3
L35 destage_lane  electrical   1.5
L35 destage_lane  sdc          3.3
L35 destage_lane  constrained  3.3
L35 destage_lane  exceptions   3.3
T32 destage_top   design       0.0
T32 destage_top   bench        1.1
T32 destage_top   coverage     1.6
T32 destage_top   mutants      6.8
T32 destage_top   gatesim      2.6
T32 destage_top   size         0.0
T32 destage_top   equiv        1.2
T32 destage_top   rtl          6.0
T32 destage_top   structure    0.3
T32 destage_top   crossings    1.2
T32 destage_top   placement    0.3
T32 destage_top   macros       2.9
T32 destage_top   grid         0.8
T32 destage_top   routing      4.0
T32 destage_top   antenna      0.7
T32 destage_top   power        3.1
T32 destage_top   ir           5.5
T32 destage_top   drc          26.3
T32 destage_top   lvs          7.4
T32 destage_top   corners      1.2
T32 destage_top   parasitics   1.1
T32 destage_top   slack        1.2
T32 destage_top   clocks       2.6
T32 destage_top   electrical   1.2
T32 destage_top   sdc          2.6
T32 destage_top   constrained  2.6
T32 destage_top   exceptions   2.6
================  ===========  =======

