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

