Release 1.0: runs L27 and T24
=============================

Release 1.0 is commit ``e7ee737``. It was built by ``make release``
(``scripts/release/run.sh``) in a clean clone of that commit with no ``build/``:
both levels from synthesis to GDS, ``make signoff`` (sign-off of the lane beside
the top's flow, then of the top, then the own checks) and ``signoff run
--release`` on both levels. The lane's run is L27 and the top's T24. The flow ran
at 8 threads and took 2 h 59 min (12:10 to 15:10 UTC); two CI runs shared the
machine during the lane's flow, which took 55 minutes against 35 in the first
release run.

- ``destage_lane`` (L27): SIGNOFF PASS, 28 checks, and SIGNOFF PASS as a release.
- ``destage_top`` (T24): SIGNOFF PASS, 30 checks, and SIGNOFF PASS as a release.
- ``make signoff``: SIGN-OFF STEPS PASSED, with every own check passing and each
  fault case failing as it must.
- ``signoff/pending`` and ``tb/pending`` are empty.

The first release run, at ``3577950``, failed on the top's locked die area goal,
which then read 10,136,100 um2 against the 10,136,116.57 um2 of the outline that it
names (``runs/release_1_0_first_run.rst``). The lock now reads 10,136,117 um2.

Against L26 and T23
-------------------

L27 and T24 are L26 and T23 exactly. Every stage database of both levels (floorplan,
placement, stitched scan, clock tree, global route, detailed route, the three ECO
rounds and the final database) was written out as DEF and compared with the first
release run's: all are the same. So are the synthesized and final netlists, the
lane's LEF and Liberty views and the top's, and the final SPEF at every corner but
for its date line. KLayout's layout comparison finds the two GDS of each level
the same. Every sign-off figure repeats, and so do the flat timing, the chain lists
(``doc/chains/`` is unchanged) and the scan and MBIST logs.

What changed between the two release commits does not move the layout:

- the lock's die area goal;
- shared procs in the flow (clock buffer insertion, the clock branch walk, the
  register arrivals, the RAM channels). Each changed stage was first run again from
  the first release run's databases and wrote the same DEF;
- shared tasks and macros in the bench and the hand-off check scripts;
- a second fault case of ``make mbist-march`` (mutant 17 of the top's draw), and
  the new own check ``make clock-channels`` with its listed misses.

The top's ten IR feed points were read against T23's bars and straps before the run
(``doc/integration.rst``). Every square lies wholly on its bar and clear of every
end, so none moved, and T24's drop is T23's.

Own checks
----------

Every own check of ``make own-checks`` passed on L27 and T24, and each fault case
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
       stitch and master traced, lists the same as ``doc/chains/``; both fault
       cases fail
   * - ``make mbist-netlist``
     - three runs pass (fail bits 00000, 01000, 00002), 10,314 cycles; an unexpected
       RAM fault fails
   * - ``make mbist-port-b``
     - fail bits 00078 with the port-B faults of lane 0; both fault cases fail
   * - ``make mbist-march``
     - mbist, crossing and tap runs pass with the March C- monitors; lane 3's march
       without reads and mutant 17 (lane 0's) both fail it
   * - ``make flat-sta``
     - every mode passes: setup +0.300 ns, hold +0.007 ns, register skew 0.739 ns
       slow and 0.323 ns fast against 0.8; all three fault cases caught
   * - ``make targets``
     - 16 pass, 1 not applicable: utilization 56.03%, IR at 1.25 times sustained
       power 1.039% VDD and 0.897% VSS; all 10 fault cases caught
   * - ``make strict-antenna``
     - top and lane pass, 20 items each standing within the allowance of 220; the
       fault case fails on Ant.b_Metal3
   * - ``make sparse-batches``
     - passes with its listed misses; both fault cases fail
   * - ``make handoff``, ``handoff-check``
     - 200 port-group rows and 24 insertions within tolerance, the same figures as
       the first release run; a lane view with ``lane_ready`` 1 ns late fails
   * - ``make clock-channels``
     - 3,818 clock nets and 26,923 wire segments traced: no wire over a channel or
       round the stack's end, the four listed crossings and no other; the fault
       case (a buffer moved into a channel, a wire over the stack and one round
       its end) fails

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
  ``make signoff`` runs of L27 and T24 ran them and pass.
- Sign-off's DRC does not check density.
- Mutant 17 of the top's draw survives sign-off (29 of 30 caught), since
  sign-off's bench may not bind into the design; ``make mbist-march`` catches it.
- Four clock nets of the routed lane cross a RAM channel, listed misses of
  ``make clock-channels``; their fix waits for the next layout.

State at release 1.0
--------------------

These are the lists of closed items, open items and weaknesses of release 1.0 at
``e7ee737``, with runs L27 and T24, as the README carried them until release 1.1.

Closed
~~~~~~

- RTL of both levels, frozen; ``EGRESS_DEPTH`` 10. One change since the freeze, for
  finding T1 of the design review: the BIST status now reads aborted for a run
  stopped after the top's engine has finished (``rtl/top_mbist_ctrl.sv``).
- The twelve-run bench on the kit's RAM models, with coverage and mutants at
  both levels, the four-state Icarus check, and the gate-level scan shift and
  MBIST runs on the routed netlists. Lane mutants 16, 28 and 32 are proven
  equivalent (``make mutant-proofs``).
- The lane: SIGNOFF PASS in L27, and in its release run.
- The top: SIGNOFF PASS in T24, and in its release run, the gate-level runs from
  all four start states among them. The lock's die area goal now reads the outline
  that it names (10,136,117 um2).
- The top's port skew. In T22 the last register of one top chain hung on a delay
  buffer that the tree stage's balance had put ahead of an early leaf, 514 um from
  the net that fed it, and came 0.540 ns after the port registers' mean. Each ECO
  round now moves a port register over 0.4 ns after that mean, on the extracted
  wires, to a net of its branch near the mean. T23 and T24: 0.161 ns.
- The lane's clock around its RAM stack: the routed lane's registers spread over
  0.545 ns at sign-off.
- Flat timing of the four lanes and the top in every mode, with register skew
  0.739 ns at the slow corner against 0.8 (``make flat-sta``).
- Setup and hold of both levels in every mode at every corner, at each level's
  sign-off and in flat timing.
- IR: the lane's share, the top's, and the 2% limit per rail at 1.25 times
  sustained power with both levels added (``make targets``).
- Utilization 56.03% of the top's core (``make targets``).
- Layout of both levels to GDS, the hand-off views (``make handoff``) and their
  check (``make handoff-check``), the test document (``doc/test.rst``) and the chain
  lists of the release (``doc/chains/``).
- Mutant 17 of the top's draw is caught by ``make mbist-march`` (see the weaknesses
  below for sign-off's count).
- The top's IR feed points: all ten lie wholly on their bars, clear of every end
  (``doc/integration.rst``).
- Code that the flow, the bench and the hand-off check repeated is shared:
  ``new_clock_buffer``, ``clock_driver``, ``branch_nets`` and ``register_arrivals`` in
  ``flow/common/procs.tcl``, the RAM channels of the tree stage and of the clock
  channel trace in ``flow/common/channels.tcl``, the bench's MBIST abort tasks, the
  bench's pass rule and the fault cases' edited RTL copy in ``tb/bench.mk``, and the
  hand-off check's session ending and constraint loading in
  ``scripts/handoff/ports.tcl``. Each changed stage was run again from the release's
  databases of L26 and T23 (tree, global route, the three ECO rounds, the lane's
  latency files) and wrote the same DEF and files; the bench, the hand-off check,
  sign-off's bench and mutants and every changed fault case gave the same results.
- Read latency at depth 10: 2,560 cycles hold up to a 21-cycle memory
  (``make depth-sweep``). Stripes per batch: 11 in a destage's first batch, 6 in
  one small batch among full ones, 8 in later batches in a row
  (``make sparse-batches``).

Open
~~~~

- At the built egress depth of 10, a 22-cycle memory makes one lane's flash
  stream idle for 2 cycles, a listed miss of the depth sweep.
- Four clock nets of the routed lane crossed a RAM channel (fixed in release 1.1).

Weaknesses
~~~~~~~~~~

- The lane's setup margin is +0.008 ns, on the exit latch of chain 2 to
  ``scan_out[2]``. Six of the eight exit latches share one clock buffer that the
  first ECO round adds. Flat timing's hold margin is +0.007 ns, inside lane 1.
- The port register set of the ECO step (1,538 registers at the top) is wider
  than sign-off's (784), and its mean reads about 0.17 ns later than sign-off's
  on T22's route; the step acts only 0.4 ns after its own mean.
- The tree stage's moves of clock cells out of the RAM channels stop after four
  rounds, and the fourth still moved six cells.
- The channel buffers put about 0.5 ns more into the lane's insertion delay.
- Mutant 17 of the top's draw (lane 0's march without reads) survives sign-off's
  bench, whose kit RAM model cannot fail a read, and sign-off's bench may not bind
  into the design, so sign-off's draw still counts it as a survivor. ``make
  mbist-march``, which checks every BIST operation of the 19 RAMs against March C-
  with monitors bound to the kit's models, catches it: its exact change in lane 0
  is one of that check's two fault cases, and fails it as it must.
- OpenROAD's IR solver, as sign-off runs it, builds a wrong mesh when a feed
  square sits on a strap's end. The lane's feed points sit clear of the ends. The
  top's ten lie on the middle of their TopMetal1 bars, none on an end
  (``doc/integration.rst``, Power feed points), and none was moved. Two of them sit
  where a strap crosses its bar, and sign-off takes the bar's 12 um square there.
- The RAM input diodes are placed in the top only: in the lane's RAM stack they
  left shorts that the router could not clear.
- Sign-off's DRC does not check density, and its release runs leave out the kit's
  extra rules at this size (the ``make signoff`` runs include them).
- Sign-off's electrical check does not count antenna diodes against the fanout
  limit; the flow's ECO rounds split such nets anyway.
- Of the pairs that ``duplicates --change --base 69bc940`` listed, those left
  unmerged are alike in shape only or are wiring: the March C- monitor's ``bind``
  lists, the ending of ``flat_sta.tcl`` against the hand-off scripts, ``mutants.mk``
  against the bench's recipes, the clock-buffer insertions of ``cts.tcl`` and
  ``eco.tcl`` that join their loads before the buffer (a merge would change the
  order of pins on the new nets), and the two fault cases of ``make mbist-march``.

Build times
~~~~~~~~~~~

At 8 threads the lane's flow took 35 minutes and the top's 40 from synthesis, and
the whole first release run 2 h 36 min (runs L26 and T23, the machine to itself).
Release 1.0's run took 2 h 59 min, with CI runs beside its lane flow (runs L27 and
T24).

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
L27 destage_lane            PASS     28      0       0     none
T24 destage_top             PASS     30      0       0     none
L27 destage_lane --release  PASS     28      0       0     none
T24 destage_top --release   PASS     30      0       0     none
==========================  =======  ======  ======  ====  ==============

Timing of L27 destage_lane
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

IR of L27 destage_lane
~~~~~~~~~~~~~~~~~~~~~~

====  ======  ======================================================================
rail  status  sign-off's line
====  ======  ======================================================================
VDD   pass    0.34167 % (at most 0.5), 4.1 mV at hold9372 (294.436, 347.444)
VSS   pass    0.36275 % (at most 0.5), 4.35 mV at input_antenna_67 (328.08, 2082.78)
====  ======  ======================================================================

Timing of T24 destage_top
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

IR of T24 destage_top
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
L27 destage_lane  980.16 x 2,101.68    2,059,982.67    60.61         607,089          24762         61.7        0.545            0.177           128.3
T24 destage_top   4,014.24 x 2,525.04  10,136,116.57   90.38         519,753          24365         296.6       0.675            0.161           65.4
================  ===================  ==============  ============  ===============  ============  ==========  ===============  ==============  ===================

Steps
~~~~~

::

  lane-flow started 2026-12-27T12:10:17Z
  lane-flow exit 0 after 3298 s
  release-lane started 2026-12-27T13:05:15Z
  top-flow started 2026-12-27T13:05:15Z
  release-lane exit 0 after 398 s
  top-flow exit 0 after 2764 s
  make-signoff started 2026-12-27T13:51:19Z
  release-top started 2026-12-27T13:51:19Z
  release-top exit 0 after 645 s
  make-signoff exit 0 after 4713 s
  release run ended 2026-12-27T15:09:52Z, failed: none

Stage times
~~~~~~~~~~~

============  ==============  =======
level         stage           minutes
============  ==============  =======
destage_lane  synth           0.2
destage_lane  2_1_floorplan   0.1
destage_lane  2_2_scan        0.0
destage_lane  2_3_pdn         0.1
destage_lane  3_1_gpl         0.3
destage_lane  3_2_place       1.4
destage_lane  3_3_stitch      0.7
destage_lane  4_cts           2.0
destage_lane  4_latency_fast  0.2
destage_lane  4_latency_slow  0.2
destage_lane  4_latency_typ   0.2
destage_lane  4_views_fast    0.2
destage_lane  4_views_slow    0.5
destage_lane  4_views_typ     0.2
destage_lane  5_1_groute      5.8
destage_lane  5_2_route       22.0
destage_lane  5_3_eco         17.8
destage_lane  5_3_extract     0.5
destage_lane  5_4_eco         0.4
destage_lane  5_4_extract     0.5
destage_lane  5_5_eco         0.4
destage_lane  5_5_extract     0.5
destage_lane  6_final         0.6
destage_lane  gds             0.1
destage_lane  8_sdc_capture   0.1
destage_lane  8_sdc_func      0.1
destage_lane  8_sdc_mbist     0.1
destage_lane  8_sdc_shift     0.1
destage_top   synth           0.4
destage_top   2_1_floorplan   0.1
destage_top   2_2_scan        0.0
destage_top   2_3_pdn         0.1
destage_top   3_1_gpl         0.8
destage_top   3_2_place       2.0
destage_top   3_3_stitch      0.6
destage_top   4_cts           3.8
destage_top   5_1_groute      3.0
destage_top   5_2_route       16.1
destage_top   5_3_eco         7.8
destage_top   5_3_extract     0.4
destage_top   5_4_eco         5.5
destage_top   5_4_extract     0.4
destage_top   5_5_eco         3.8
destage_top   5_5_extract     0.4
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
L27 destage_lane  design       0.0
L27 destage_lane  bench        1.3
L27 destage_lane  coverage     1.6
L27 destage_lane  mutants      4.9
L27 destage_lane  gatesim      3.7
L27 destage_lane  size         0.0
L27 destage_lane  equiv        0.8
L27 destage_lane  rtl          3.8
L27 destage_lane  structure    0.3
L27 destage_lane  crossings    1.6
L27 destage_lane  placement    0.2
L27 destage_lane  macros       1.3
L27 destage_lane  grid         0.6
L27 destage_lane  routing      4.5
L27 destage_lane  antenna      0.6
L27 destage_lane  power        4.2
L27 destage_lane  ir           5.1
L27 destage_lane  drc          14.4
L27 destage_lane  lvs          5.9
L27 destage_lane  corners      1.9
L27 destage_lane  parasitics   1.9
L27 destage_lane  slack        2.2
L27 destage_lane  clocks       3.5
L27 destage_lane  electrical   1.9
L27 destage_lane  sdc          3.5
L27 destage_lane  constrained  3.5
L27 destage_lane  exceptions   3.5
T24 destage_top   design       0.0
T24 destage_top   bench        1.1
T24 destage_top   coverage     2.0
T24 destage_top   mutants      6.4
T24 destage_top   gatesim      2.7
T24 destage_top   size         0.0
T24 destage_top   equiv        1.3
T24 destage_top   rtl          6.1
T24 destage_top   structure    0.3
T24 destage_top   crossings    1.2
T24 destage_top   placement    0.2
T24 destage_top   macros       2.0
T24 destage_top   grid         0.9
T24 destage_top   routing      5.1
T24 destage_top   antenna      0.6
T24 destage_top   power        3.3
T24 destage_top   ir           5.7
T24 destage_top   drc          26.4
T24 destage_top   lvs          7.6
T24 destage_top   corners      1.3
T24 destage_top   parasitics   1.3
T24 destage_top   slack        1.3
T24 destage_top   clocks       2.7
T24 destage_top   electrical   1.3
T24 destage_top   sdc          2.8
T24 destage_top   constrained  2.7
T24 destage_top   exceptions   2.7
================  ===========  =======

