Release 1.0, first release run: runs L26 and T23, FAIL
======================================================

This release run failed. The top's release run read SIGNOFF FAIL on the locked
die area goal alone, which then misstated the outline that it names, so release
1.0 was made again on the corrected goal (``runs/release_1_0.rst``). This record
is kept as it was written for that run.

The release commit of this run was ``3577950``. It was built by ``make release``
(``scripts/release/run.sh``) in a clean checkout of that commit, with an empty
``build/``: both levels from synthesis to GDS, ``make signoff`` (sign-off of the
lane beside the top's flow, then of the top, then the own checks), and
``signoff run --release`` on both levels. The lane's run is L26 and the top's T23.
The flow ran at 8 threads.

- ``destage_lane`` (L26): SIGNOFF PASS, 28 checks, and SIGNOFF PASS as a release.
- ``destage_top`` (T23): SIGNOFF OPEN, 29 checks pass, open on the locked die
  area goal alone (``die_area_um2``, a row of ``signoff/pending``). The release
  run, in which nothing may be open, reads SIGNOFF FAIL on that goal.

The locked goal of 10,136,100 um2 is 16.57 um2 below the 4,014.24 x 2,525.04 um
outline that it names (10,136,116.57 um2), the die of the top since RTL freeze.
The die did not change for it.

Against T22
-----------

The one flow change since T22 is a step of each ECO round. It reads the
registers that start a path to an output or end one from an input on the
extracted wires, and moves a register that comes over 0.4 ns after their mean to
a net of its clock branch near the mean. In T22 the last register of top chain 4,
``u_sorter.u_merge.a_write_data[20]``, hung on a delay buffer that the tree
stage's balance had put ahead of an early leaf 514 um from the net feeding it, and
sign-off read it 0.540 ns after the port registers' mean (4.408 against 3.868 ns).
In T23's first ECO round::

  port registers: 1538 at a mean of 4.043 ns, 1 over 0.40 ns after it
  late port register u_sorter.u_merge.a_write_data\[20\]$_DFF_P_: 4.611 ns against the port registers' mean 4.043 ns, clock moved to net7217 through a buffer
  ECO round 2, extracted 5_3_eco: setup 0.357 ns, hold 0.018 ns
  port registers: 1538 at a mean of 4.043 ns, 0 over 0.40 ns after it

Sign-off then read::

  port_skew/func/slow_1p08V_125C/clk pass 0.16108 ns (at most 0.5), u_read_return.rdat_data[127]$_DFF_P_/CLK at 3.705, mean 3.866; 0 of 784 port registers over

The bench change of commit ``1fb0858`` (the design's assertions wait for two
edges of the power-on reset) lets the gate-level runs from all four start states
pass: ``gatesim`` 24 of 24 at both levels.

.. list-table::
   :header-rows: 1

   * - class
     - T22
     - T23
   * - verdict
     - SIGNOFF FAIL (clocks, gatesim), open on goals
     - SIGNOFF OPEN on goals
   * - port skew, slow corner
     - 0.540 ns
     - 0.161 ns
   * - register skew at sign-off
     - 0.725 ns
     - 0.675 ns
   * - setup, func, slow
     - +0.435 ns
     - +0.450 ns
   * - hold, fast
     - +0.045 ns
     - +0.032 ns
   * - gate-level runs
     - 21 of 24
     - 24 of 24
   * - DRC, LVS, antennas, electrical
     - clean
     - clean
   * - IR, VDD and VSS
     - 0.491%, 0.327%
     - 0.490%, 0.355%
   * - flat register skew, slow
     - 0.772 ns
     - 0.739 ns

L26 repeats L25 exactly: the tree stage's and global route's reports are the same
line for line, and so is every sign-off figure. The ECO step found no lane port
register over (710 at a mean of 3.099 ns). T23 differs from T22 from detailed
placement on (131,320.1 um of total displacement against 131,318.1 on the same
synthesis); the cause was not looked for.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - lane, extracted input (setup, hold)
     - top, extracted input (setup, hold)
   * - 1
     - +0.083, +0.006 ns
     - +0.110, -0.133 ns
   * - 2
     - +0.030, +0.020 ns
     - +0.357, +0.018 ns
   * - 3
     - +0.030, +0.020 ns (nothing to mend)
     - +0.410, +0.032 ns
   * - final extraction
     - +0.030, +0.020 ns
     - +0.410, +0.032 ns

The flow's final extraction and sign-off agree within 25 ps on setup
(lane +0.030 against +0.008 ns, top +0.410 against +0.450 ns) and within 1 ps on
hold.

Own checks
----------

Every own check of ``make own-checks`` passed on L26 and T23, and each fault case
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
     - 8 lane chains of 672 and 673 elements, 32 top chains of 782 and 783, 40 lockup
       latches, every stitch and master traced; both fault cases fail
   * - ``make mbist-netlist``
     - three runs pass (fail bits 00000, 01000, 00002), 10,314 cycles; an unexpected
       RAM fault fails
   * - ``make mbist-port-b``
     - fail bits 00078 with the port-B faults of lane 0; both fault cases fail
   * - ``make flat-sta``
     - every mode passes: setup +0.300 ns, hold +0.007 ns, register skew 0.739 ns
       slow and 0.323 ns fast against 0.8; all three fault cases caught
   * - ``make targets``
     - 16 pass, 1 not applicable: utilization 56.03%, IR at 1.25 times sustained
       power 1.039% VDD and 0.897% VSS, chains 780 to 782 flops, longest stitch
       without a lockup latch 149.8 um; all 10 fault cases caught
   * - ``make strict-antenna``
     - top and lane pass, 20 items each standing within the allowance of 220; the
       fault case fails on Ant.b_Metal3
   * - ``make sparse-batches``
     - passes with its listed misses; both fault cases fail
   * - ``make handoff``, ``handoff-check``
     - 200 port-group rows and 24 insertions within tolerance; a lane view with
       ``lane_ready`` 1 ns late fails

``make mbist-march`` came after the release commit and is not part of this run.

Scan and memory BIST on the final netlists
------------------------------------------

Scan shift, lane alone (``build/gatesim/lane/scan.log``)::

  chain  0 length  673 latency  672 PASS
  chain  1 length  673 latency  672 PASS
  chain  2 length  673 latency  671 PASS
  chain  3 length  672 latency  671 PASS
  chain  4 length  672 latency  671 PASS
  chain  5 length  672 latency  671 PASS
  chain  6 length  673 latency  671 PASS
  chain  7 length  672 latency  671 PASS
  shift: 1360 bits per chain at 40 ns, 2032 clk cycles
  SCAN PASS

Scan shift through the top and its four lanes (``build/gatesim/top/scan.log``)::

  chain  0 length  783 latency  782 (lane  672) PASS
  chain  1 length  783 latency  782 (lane  672) PASS
  chain  2 length  783 latency  781 (lane  671) PASS
  chain  3 length  783 latency  782 (lane  671) PASS
  chain  4 length  783 latency  782 (lane  671) PASS
  chain  5 length  783 latency  782 (lane  671) PASS
  chain  6 length  783 latency  781 (lane  671) PASS
  chain  7 length  783 latency  782 (lane  671) PASS
  chain  8 length  783 latency  782 (lane  672) PASS
  chain  9 length  783 latency  782 (lane  672) PASS
  chain 10 length  783 latency  781 (lane  671) PASS
  chain 11 length  783 latency  782 (lane  671) PASS
  chain 12 length  783 latency  782 (lane  671) PASS
  chain 13 length  783 latency  782 (lane  671) PASS
  chain 14 length  783 latency  781 (lane  671) PASS
  chain 15 length  783 latency  782 (lane  671) PASS
  chain 16 length  783 latency  782 (lane  672) PASS
  chain 17 length  782 latency  781 (lane  672) PASS
  chain 18 length  782 latency  780 (lane  671) PASS
  chain 19 length  782 latency  781 (lane  671) PASS
  chain 20 length  782 latency  781 (lane  671) PASS
  chain 21 length  782 latency  781 (lane  671) PASS
  chain 22 length  782 latency  780 (lane  671) PASS
  chain 23 length  782 latency  781 (lane  671) PASS
  chain 24 length  782 latency  781 (lane  672) PASS
  chain 25 length  782 latency  781 (lane  672) PASS
  chain 26 length  782 latency  780 (lane  671) PASS
  chain 27 length  782 latency  781 (lane  671) PASS
  chain 28 length  782 latency  781 (lane  671) PASS
  chain 29 length  782 latency  781 (lane  671) PASS
  chain 30 length  782 latency  780 (lane  671) PASS
  chain 31 length  782 latency  781 (lane  671) PASS
  shift: 1580 bits per chain at 40 ns, 2362 clk cycles
  SCAN PASS

Each chain shifted a walking one and then a pseudo-random stream and read it back
after as many cycles as it has flops. Memory BIST through the TAP
(``build/gatesim/mbist/*.log``)::

  clean        status: done 1 running 0 aborted 0 fail 00000 after 62 polls
  lane2_ram1   fault: macro 12 A_DOUT[5] stuck at 0
               status: done 1 running 0 aborted 0 fail 01000 after 62 polls
  sort_b       fault: macro 1 A_DOUT[5] stuck at 1
               status: done 1 running 0 aborted 0 fail 00002 after 62 polls
  FIGURE mbist_lane_cycles 10248
  FIGURE mbist_cycles 10314

In the fault-free run every one of the 19 macros passes (all fail bits clear), and
the run ends after 10,314 cycles against 40,000. Each planted fault is read back at
its own bit and no other: macro 12 (bit 15, ``u_lane2/u_ram1``) and macro 1 (bit 4,
``u_sorter.u_ram_b``). The per-macro map is in ``doc/test.rst``.

Not run or not checked
----------------------

- The release runs leave out the kit's extra DRC rules at this size; the
  ``make signoff`` runs of L26 and T23 ran them and pass.
- Sign-off's DRC does not check density.
- Mutant 17 of the top's draw survives (29 of 30 caught), as in T22.

Tables
------

Written by ``scripts/records/release_tables.py`` from the sign-off reports, the stage
logs and ``build/release/steps.txt`` of the release checkout. Times are wall
times; the top's sign-off ran beside its release run.

Verdicts
~~~~~~~~

==========================  =======  ======  ======  ====  ==========================
run                         verdict  passed  failed  open  failed or open
==========================  =======  ======  ======  ====  ==========================
L26 destage_lane            PASS     28      0       0     none
T23 destage_top             OPEN     29      0       1     goals (open: die_area_um2)
L26 destage_lane --release  PASS     28      0       0     none
T23 destage_top --release   FAIL     29      1       0     goals (fail: die_area_um2)
==========================  =======  ======  ======  ====  ==========================

Timing of L26 destage_lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ==============  ==============  =============
mode     corner           setup WNS (ns)  setup TNS (ns)  hold WNS (ns)
=======  ===============  ==============  ==============  =============
func     slow_1p08V_125C  +0.008          0.000           +0.059
func     typ_1p20V_25C    +0.201          0.000           +0.054
func     fast_1p32V_m40C  +0.330          0.000           +0.020
shift    slow_1p08V_125C  +0.879          0.000           +0.060
shift    typ_1p20V_25C    +2.168          0.000           +0.054
shift    fast_1p32V_m40C  +2.927          0.000           +0.020
capture  slow_1p08V_125C  +0.879          0.000           +0.059
capture  typ_1p20V_25C    +2.168          0.000           +0.054
capture  fast_1p32V_m40C  +2.927          0.000           +0.020
mbist    slow_1p08V_125C  +0.008          0.000           +0.059
mbist    typ_1p20V_25C    +0.201          0.000           +0.054
mbist    fast_1p32V_m40C  +0.330          0.000           +0.020
=======  ===============  ==============  ==============  =============

IR of L26 destage_lane
~~~~~~~~~~~~~~~~~~~~~~

====  ======  ======================================================================
rail  status  sign-off's line
====  ======  ======================================================================
VDD   pass    0.34167 % (at most 0.5), 4.1 mV at hold9372 (294.436, 347.444)
VSS   pass    0.36275 % (at most 0.5), 4.35 mV at input_antenna_67 (328.08, 2082.78)
====  ======  ======================================================================

Timing of T23 destage_top
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ==============  ==============  =============
mode     corner           setup WNS (ns)  setup TNS (ns)  hold WNS (ns)
=======  ===============  ==============  ==============  =============
func     slow_1p08V_125C  +0.450          0.000           +0.107
func     typ_1p20V_25C    +1.792          0.000           +0.064
func     fast_1p32V_m40C  +2.562          0.000           +0.032
shift    slow_1p08V_125C  +1.582          0.000           +0.107
shift    typ_1p20V_25C    +2.311          0.000           +0.064
shift    fast_1p32V_m40C  +2.622          0.000           +0.032
capture  slow_1p08V_125C  +1.582          0.000           +0.107
capture  typ_1p20V_25C    +2.311          0.000           +0.064
capture  fast_1p32V_m40C  +2.622          0.000           +0.032
mbist    slow_1p08V_125C  +0.450          0.000           +0.107
mbist    typ_1p20V_25C    +1.792          0.000           +0.064
mbist    fast_1p32V_m40C  +2.562          0.000           +0.032
=======  ===============  ==============  ==============  =============

IR of T23 destage_top
~~~~~~~~~~~~~~~~~~~~~

====  ======  =============================================================================
rail  status  sign-off's line
====  ======  =============================================================================
VDD   pass    0.48992 % (at most 1.1), 5.88 mV at clkbuf_6_41_0_clk_regs (3372.24, 2174.01)
VSS   pass    0.35508 % (at most 1.1), 4.26 mV at input2999 (2202.9, 2502.05)
====  ======  =============================================================================

Outline, use and power
~~~~~~~~~~~~~~~~~~~~~~

================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================
level             outline (um)         die area (um2)  core use (%)  cell area (um2)  placed cells  power (mW)  clock skew (ns)  port skew (ns)  clock pin slew (ps)
================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================
L26 destage_lane  980.16 x 2,101.68    2,059,982.67    60.61         607,089          24762         61.7        0.545            0.177           128.3
T23 destage_top   4,014.24 x 2,525.04  10,136,116.57   90.38         519,753          24365         296.6       0.675            0.161           65.4
================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================

Steps
~~~~~

::

  lane-flow started 2026-12-27T05:02:20Z
  lane-flow exit 0 after 2107 s
  top-flow started 2026-12-27T05:37:27Z
  release-lane started 2026-12-27T05:37:27Z
  release-lane exit 0 after 312 s
  top-flow exit 0 after 2419 s
  make-signoff started 2026-12-27T06:17:46Z
  release-top started 2026-12-27T06:17:46Z
  release-top exit 1 after 612 s
  make-signoff exit 0 after 4857 s
  release run ended 2026-12-27T07:38:43Z, failed: release-top

Stage times
~~~~~~~~~~~

============  ==============  =======
level         stage           minutes
============  ==============  =======
destage_lane  synth           0.2
destage_lane  2_1_floorplan   0.0
destage_lane  2_2_scan        0.0
destage_lane  2_3_pdn         0.0
destage_lane  3_1_gpl         0.2
destage_lane  3_2_place       0.8
destage_lane  3_3_stitch      0.5
destage_lane  4_cts           1.4
destage_lane  4_latency_fast  0.1
destage_lane  4_latency_slow  0.1
destage_lane  4_latency_typ   0.1
destage_lane  4_views_fast    0.1
destage_lane  4_views_slow    0.3
destage_lane  4_views_typ     0.1
destage_lane  5_1_groute      3.1
destage_lane  5_2_route       14.9
destage_lane  5_3_eco         10.9
destage_lane  5_3_extract     0.3
destage_lane  5_4_eco         0.3
destage_lane  5_4_extract     0.3
destage_lane  5_5_eco         0.3
destage_lane  5_5_extract     0.3
destage_lane  6_final         0.4
destage_lane  gds             0.0
destage_lane  8_sdc_capture   0.1
destage_lane  8_sdc_func      0.1
destage_lane  8_sdc_mbist     0.1
destage_lane  8_sdc_shift     0.1
destage_top   synth           0.2
destage_top   2_1_floorplan   0.0
destage_top   2_2_scan        0.0
destage_top   2_3_pdn         0.0
destage_top   3_1_gpl         0.5
destage_top   3_2_place       1.3
destage_top   3_3_stitch      0.5
destage_top   4_cts           3.2
destage_top   5_1_groute      2.4
destage_top   5_2_route       14.4
destage_top   5_3_eco         6.3
destage_top   5_3_extract     0.4
destage_top   5_4_eco         4.8
destage_top   5_4_extract     0.4
destage_top   5_5_eco         4.4
destage_top   5_5_extract     0.5
destage_top   6_final         0.4
destage_top   gds             0.1
destage_top   7_views_fast    0.1
destage_top   7_views_slow    0.2
destage_top   7_views_typ     0.1
destage_top   8_sdc_capture   0.1
destage_top   8_sdc_func      0.1
destage_top   8_sdc_mbist     0.1
destage_top   8_sdc_shift     0.1
============  ==============  =======

Check times
~~~~~~~~~~~

================  ===========  =======
run               check        minutes
================  ===========  =======
L26 destage_lane  design       0.0
L26 destage_lane  bench        1.3
L26 destage_lane  coverage     1.5
L26 destage_lane  mutants      4.3
L26 destage_lane  gatesim      2.8
L26 destage_lane  size         0.0
L26 destage_lane  equiv        0.9
L26 destage_lane  rtl          3.2
L26 destage_lane  structure    0.3
L26 destage_lane  crossings    1.0
L26 destage_lane  placement    0.6
L26 destage_lane  macros       1.2
L26 destage_lane  grid         0.8
L26 destage_lane  routing      4.1
L26 destage_lane  antenna      1.0
L26 destage_lane  power        4.0
L26 destage_lane  ir           5.0
L26 destage_lane  drc          14.0
L26 destage_lane  lvs          5.2
L26 destage_lane  corners      1.4
L26 destage_lane  parasitics   1.3
L26 destage_lane  slack        1.4
L26 destage_lane  clocks       2.7
L26 destage_lane  electrical   1.4
L26 destage_lane  sdc          3.0
L26 destage_lane  constrained  2.7
L26 destage_lane  exceptions   2.7
T23 destage_top   design       0.0
T23 destage_top   bench        1.1
T23 destage_top   coverage     1.8
T23 destage_top   mutants      7.0
T23 destage_top   gatesim      2.8
T23 destage_top   size         0.0
T23 destage_top   equiv        1.3
T23 destage_top   rtl          6.2
T23 destage_top   structure    0.3
T23 destage_top   crossings    1.3
T23 destage_top   placement    0.3
T23 destage_top   macros       3.2
T23 destage_top   grid         0.4
T23 destage_top   routing      5.2
T23 destage_top   antenna      1.0
T23 destage_top   power        3.3
T23 destage_top   ir           5.8
T23 destage_top   drc          26.7
T23 destage_top   lvs          7.8
T23 destage_top   corners      1.7
T23 destage_top   parasitics   1.5
T23 destage_top   slack        1.7
T23 destage_top   clocks       2.8
T23 destage_top   electrical   1.7
T23 destage_top   sdc          2.9
T23 destage_top   constrained  2.8
T23 destage_top   exceptions   2.8
================  ===========  =======


