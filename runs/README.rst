Runs
====

These are the runs of the lane (``destage_lane``) and the top (``destage_top``)
that decided something about the flow, the floorplan or the RTL. Every run used
4 threads. Up to L6 and T6, timing is at placement with ideal clocks; later runs
give it at the stage reached, with propagated clocks after the tree. All timing
has scan flops, clock gates, the SDC's 5% derate and 0.25 ns setup
uncertainty: setup at the slow corner (1.08 V, 125 C), hold at the fast one.
Runs L10 and T12 are the first full runs, timed by sign-off itself; L17, L19,
L21, L22, T16, T17 and T18 are full runs on the 56% outline. From L22 and T18 on,
every run used 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - L1, lane_first_placement.rst
     - lane
     - placement
     - -0.021
     - -0.024
     - -0.649
     - not run
     - not run
     - 591,416 um2 of cells, 65% of a 930 x 2,041 um die
   * - L2, lane_placement.rst
     - lane
     - global route
     - -0.151
     - -0.151
     - -0.642
     - 0
     - not run
     - 552,522 um2 of cells, 55.1% of a 975 x 2,219 um die
   * - L3, lane_placement.rst
     - lane
     - global route
     - -0.035
     - -0.140
     - -0.651
     - 0
     - not run
     - 552,890 um2 of cells, 62.9% of a 946 x 2,007 um die
   * - L4, depth10_placement.rst
     - lane
     - global route
     - -0.022
     - -0.024
     - -0.642
     - 682
     - not run
     - 449,256 um2 of cells, 64.1% of a 908 x 1,871 um die
   * - L5, depth10_placement.rst
     - lane
     - global route
     - -0.114
     - -0.280
     - not read
     - 2,908
     - not run
     - 451,179 um2 of cells, 925.44 x 1,795.50 um core (scratch copy)
   * - L6, depth10_placement.rst
     - lane
     - detailed placement (failed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - partial blockage of 50% over the east column (scratch copy)
   * - T1, lane_views_ports.rst
     - top
     - floorplan (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - T2, top_first_placement.rst
     - top
     - global route
     - -0.789
     - -9.481
     - -0.430
     - 65,126
     - not run
     - 359,968 um2 of cells, 52.0% of a 4,009 x 2,540 um die
   * - T3, top_constant_lane_outputs.rst
     - top
     - floorplan (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - T4, top_band_and_die.rst
     - top
     - global route
     - -0.142
     - -0.361
     - -0.254
     - 0
     - not run
     - 49.7% of a 4,009 x 2,642 um die
   * - T5, top_band_and_die.rst
     - top
     - global route
     - -0.103
     - -0.267
     - -0.253
     - 0
     - not run
     - 358,790 um2 of cells, 56.1% of a 3,886 x 2,431 um die
   * - T6, depth10_placement.rst
     - top
     - placement
     - -0.019
     - -0.019
     - -0.502
     - not run
     - not run
     - 56.9% of a 3,736 x 2,294 um die

   * - L7, layout_flow.rst
     - lane
     - global route (scratch, from L4)
     - -0.466
     - -10.647
     - not read
     - 0
     - not run
     - as L4
   * - L8, layout_flow.rst
     - lane
     - global route (scratch)
     - -1.145
     - -175.976
     - -0.291
     - 0
     - not run
     - RAMs on the tree builder's macro tree
   * - L9, layout_flow.rst
     - lane
     - sign-off without function, power, IR and decks (trial)
     - -1.019
     - not read
     - -0.087
     - 0
     - 0 router violations
     - trial lane, RAMs on the clock root
   * - L10, lane_full_run.rst
     - lane
     - full sign-off
     - -0.581
     - -4.33
     - -0.004
     - 0
     - 0
     - 604,890 um2 of cells, 73.6% of the lane's core
   * - T7, layout_flow.rst
     - top
     - global route (scratch)
     - -1.285
     - -42.787
     - not read
     - 0
     - not run
     - density 0.35, south strip open
   * - T8, layout_flow.rst
     - top
     - global route (scratch)
     - -0.705
     - -14.723
     - not read
     - 0
     - not run
     - density 0.35, south strip free in placement
   * - T9, layout_flow.rst
     - top
     - global route after stitching (scratch)
     - not read
     - not read
     - not read
     - 529 horizontal, 257 over lane 2
     - not run
     - Metal3 at 0.5, strip open to repair
   * - T10, layout_flow.rst
     - top
     - global route (scratch)
     - not read
     - not read
     - not read
     - 0
     - not run
     - strip fenced, Metal3 at 0.3
   * - T11, layout_flow.rst
     - top
     - global route (scratch)
     - -1.273
     - -6.564
     - -0.632
     - 0
     - not run
     - lanes' clock pins on the macro branch
   * - T12, top_full_run.rst
     - top
     - full sign-off
     - -1.445
     - -30.12
     - -0.002
     - 0
     - 38 (spacing at the lanes' edges)
     - 468,981 um2 of cells; all levels 65.7% of the core
   * - L11, lane_outline_run.rst
     - lane
     - placement (failed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 960 x 2,079 um core; margin obstructions before the grid
   * - L12, lane_outline_run.rst
     - lane
     - global route (failed)
     - not read
     - not read
     - not read
     - 163
     - not run
     - all four margins obstructed
   * - L13, lane_outline_run.rst
     - lane
     - global route
     - -0.860
     - -1.770
     - -0.401
     - 0
     - not run
     - a buffer for each far clock sink
   * - L14, lane_outline_run.rst
     - lane
     - clock tree (stopped)
     - -1.565
     - -9.764
     - -1.662
     - not run
     - not run
     - far clock sinks moved to other leaves
   * - L15, lane_outline_run.rst
     - lane
     - detailed route (stopped)
     - +0.044
     - 0
     - +0.034
     - 0
     - 29 shorts
     - trunk buffers every 100 um, ungated lockup clocks
   * - L16, lane_outline_run.rst
     - lane
     - global route (scratch)
     - -0.394
     - not read
     - -0.373
     - 0
     - not run
     - trunk registers moved to leaves
   * - L17, lane_outline_run.rst
     - lane
     - full sign-off
     - -0.077
     - -0.125
     - passes
     - 0
     - 0
     - 62% of the lane's core (flow's report)
   * - L18, lane_outline_run.rst
     - lane
     - ECO, final (scratch)
     - +0.106
     - 0
     - +0.026
     - 0
     - 0
     - the flow's extraction
   * - L19, lane_outline_run.rst
     - lane
     - full sign-off
     - -0.115
     - -0.115
     - +0.024
     - 0
     - 0
     - 635,744 um2 of cells, 62.0% of the lane's core
   * - L20, lane_outline_run.rst
     - lane
     - ECO, final (scratch)
     - +0.009
     - 0
     - +0.026
     - 0
     - 0
     - one antenna round; the flow's extraction
   * - L21, lane_top_step_run.rst
     - lane
     - full sign-off
     - -0.417
     - -0.417
     - +0.042
     - 0
     - 0
     - 635,417 um2 of cells, 62.0% of the lane's core; registers 0.59 ns apart
   * - S2, lane_top_step_run.rst
     - lane
     - third ECO round, final (scratch)
     - -0.021
     - not read
     - +0.027
     - 0
     - 0
     - 0.3 ns margin, resizing and pin swaps only; the flow's extraction
   * - S3, closure_run.rst
     - top
     - final, sign-off's timing checks (scratch)
     - +0.304
     - not read
     - +0.028
     - 0
     - 0
     - on L21's views, with the RAM clock taps and three ECO rounds
   * - S4, closure_run.rst
     - lane
     - IR of L21, fed at the strap ends (scratch)
     - 
     - 
     - 
     - 
     - 
     - VDD 2.02%, VSS 1.68% against 0.5%
   * - L22, closure_run.rst
     - lane
     - full sign-off
     - +0.037
     - 0
     - +0.039
     - 0
     - 0
     - 640,209 um2 of cells, 62.3% of the lane's core; 24 um straps; VSS drop 0.67%
   * - T18, closure_run.rst
     - top
     - full sign-off
     - +0.160
     - 0
     - +0.025
     - 0
     - 148 (Slt.c.TM1)
     - RAMs clocked at balanced taps; eight port buffers; flat skew 1.040 ns
   * - T19, closure_run.rst
     - top
     - full sign-off
     - -0.084
     - -0.084
     - +0.048
     - 0
     - 0
     - straps centred on the lanes'; five port buffers; flat skew 0.875 ns
   * - S5 to S11, closure_run_2.rst
     - lane, top
     - IR, tree stage, global and detailed route (scratch)
     - not read
     - not read
     - not read
     - 0
     - not read
     - the IR solver's mesh, the tree's balance and buf_8, TopMetal1 signals in the lane, the slew bound
   * - L23, closure_run_2.rst
     - lane
     - stopped three times (detailed route, ECO)
     - -0.016
     - not read
     - +0.021
     - 0
     - 51 router markers after 60 passes (first try)
     - TopMetal1 signals did not converge; exit latches late; replaced by L24
   * - L24, closure_run_2.rst
     - lane
     - full sign-off, SIGNOFF PASS
     - +0.074
     - 0
     - +0.023
     - 0
     - 0
     - 609,725 um2 of cells, 60.7% of the lane's core; IR 0.358%; routed clock spread 0.92 ns
   * - T20, closure_run_2.rst
     - top
     - full sign-off
     - +0.200
     - 0
     - +0.033
     - 0
     - 0
     - fanout 9 at one clock leaf; utilization 56.12%; flat skew 0.988 ns
   * - T21, closure_run_2.rst
     - top
     - full sign-off, SIGNOFF OPEN (goals)
     - +0.308
     - 0
     - +0.066
     - 0
     - 0
     - 516,837 um2 of cells; utilization 56.11%; flat skew 0.953 ns
   * - S12 to S14, closure_run_3.rst
     - lane
     - analysis, global route (scratch)
     - not read
     - not read
     - not read
     - 0
     - not read
     - routed clock nets around the RAM stack; clocks on TopMetal1 (0.413 ns of spread) and channel buffers (0.672 ns) at global route
   * - L25, first to seventh try, closure_run_3.rst
     - lane
     - detailed route, sign-off, ECO (stopped)
     - -0.064
     - not read
     - +0.020
     - 0
     - 20,527 faults after three passes (clocks on TopMetal1)
     - clocks on TopMetal1 did not route; channel buffers routed clean with 0.528 ns of spread; exit latches late, then moved
   * - L25, closure_run_3.rst
     - lane
     - full sign-off, SIGNOFF PASS
     - +0.008
     - 0
     - +0.020
     - 0
     - 0
     - 607,089 um2 of cells, 61% of the lane's core; IR 0.363%; routed clock spread 0.572 ns
   * - T22, closure_run_3.rst
     - top
     - full sign-off, SIGNOFF FAIL (clocks, gatesim)
     - +0.435
     - 0
     - +0.045
     - 0
     - 0
     - port skew 0.540 ns; gate-level runs fail from one start state; utilization 56.04%; flat skew 0.772 ns
   * - L26, release_1_0_first_run.rst
     - lane
     - full sign-off and release run, SIGNOFF PASS
     - +0.008
     - 0
     - +0.020
     - 0
     - 0
     - first release run at 3577950 (its lane passed); repeats L25 exactly
   * - T23, release_1_0_first_run.rst
     - top
     - full sign-off, SIGNOFF OPEN (die area goal); release run FAIL on that goal
     - +0.450
     - 0
     - +0.032
     - 0
     - 0
     - first release run at 3577950, FAIL on the die area goal as the lock then read it; port skew 0.161 ns after the ECO's late port register move; utilization 56.03%; flat skew 0.739 ns
   * - L27, release_1_0.rst
     - lane
     - full sign-off and release run, SIGNOFF PASS
     - +0.008
     - 0
     - +0.020
     - 0
     - 0
     - release 1.0 at e7ee737; L26's layout exactly
   * - T24, release_1_0.rst
     - top
     - full sign-off and release run, SIGNOFF PASS
     - +0.450
     - 0
     - +0.032
     - 0
     - 0
     - release 1.0 at e7ee737 on the lock's corrected die area goal; T23's layout exactly
   * - L28, power_recovery.rst
     - lane
     - global route (stopped), then ECO round 3 (stopped)
     - -0.223
     - not read
     - +0.023
     - 3,741, then 620, then 0
     - not run
     - first lane with the new clock gates; the parity read data gate taken out, global route adjustment 0.05 above Metal3; exit latches late
   * - T25, power_recovery.rst
     - top
     - ECO round 2 (stopped, RSZ-0074)
     - -0.951
     - not read
     - +0.030
     - 0
     - not run
     - first top with the new clock gates, on L27's views; registers spread 1.2 ns at the tree stage; log stager path -1.39 ns
   * - T25b, power_recovery.rst
     - top
     - final (scratch, views of L27)
     - +0.248
     - 0
     - +0.045
     - 0
     - not run
     - T25 without the log stager's gates; sign-off's power check only: 36.254 mW of the top's own
   * - L29, power_recovery.rst
     - lane
     - full sign-off, SIGNOFF FAIL on record only
     - +0.205
     - 0
     - +0.023
     - 0
     - 0
     - attempt 1 at 5b6b17c; 634,692 um2 of cells; 61.344 mW; port skew 0.420 ns
   * - T26, power_recovery.rst
     - top
     - full sign-off, SIGNOFF FAIL on levels and record
     - +0.390
     - 0
     - +0.057
     - 0
     - 0
     - attempt 1 on L29; 520,205 um2 of cells; 281.674 mW; flat skew 1.067 ns
   * - L30, power_recovery.rst
     - lane
     - full sign-off, SIGNOFF FAIL on clocks and record
     - +0.112
     - 0
     - +0.020
     - 0
     - 0
     - attempt 2; 627,819 um2 of cells; 58.870 mW; port skew 0.519 ns at u_mbist.done
   * - T27, power_recovery.rst
     - top
     - full sign-off, SIGNOFF FAIL on levels and record
     - +0.493
     - 0
     - +0.035
     - 0
     - 0
     - attempt 2 on L30; 496,385 um2 of cells; 268.866 mW
   * - L31, power_recovery.rst
     - lane
     - full sign-off, SIGNOFF PASS (recorded)
     - +0.084
     - 0
     - +0.033
     - 0
     - 0
     - attempt 3 at 02aa534; 625,030 um2 of cells; 58.281 mW; port skew 0.232 ns
   * - T28, power_recovery.rst
     - top
     - full sign-off, SIGNOFF PASS (recorded)
     - +0.252
     - 0
     - +0.025
     - 0
     - 0
     - attempt 3 on L31; 494,791 um2 of cells; 266.464 mW
   * - L32, release_1_1.rst
     - lane
     - full sign-off and release run, SIGNOFF PASS
     - +0.084
     - 0
     - +0.033
     - 0
     - 0
     - release 1.1 at b9c7561; L31's layout exactly
   * - T29, release_1_1.rst
     - top
     - full sign-off and release run, SIGNOFF PASS
     - +0.252
     - 0
     - +0.025
     - 0
     - 0
     - release 1.1 at b9c7561; T28's layout exactly; 266.464 mW
   * - L33, spare_cells.rst
     - lane
     - full sign-off, SIGNOFF PASS (recorded)
     - +0.076
     - 0
     - +0.025
     - 0
     - 0
     - spares, 42 groups of 14; a scan stitch of 169.6 um after the ECO (make targets)
   * - T30, spare_cells.rst
     - top
     - full sign-off, SIGNOFF FAIL on design and levels
     - +0.285
     - 0
     - +0.024
     - 0
     - 0
     - spares and the metal-set IDCODE on L33; ifdef SYNTHESIS refused; 266.429 mW
   * - L34, spare_cells.rst
     - lane
     - full sign-off, SIGNOFF PASS (recorded)
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - at eb0b947; ECO returns moved registers; 58.263 mW; stitch 149.0 um
   * - T31, spare_cells.rst
     - top
     - full sign-off, SIGNOFF PASS (recorded)
     - +0.293
     - 0
     - +0.026
     - 0
     - 0
     - at eb0b947 on L34, placed and stitched on L33's views; two port chain buffers off on routed wires; 266.423 mW
   * - L35, release_1_2.rst
     - lane
     - full sign-off and release run, SIGNOFF PASS
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - release 1.2 at 3a4bdf6; L34's layout exactly
   * - T32, release_1_2.rst
     - top
     - full sign-off and release run, SIGNOFF PASS
     - +0.248
     - 0
     - +0.028
     - 0
     - 0
     - release 1.2 at 3a4bdf6; placed on L35's views, where T31 kept L33's; 266.490 mW
   * - L36, revision_1_3.rst
     - lane
     - revision 1.3 by the metal-only ECO stage, full sign-off, SIGNOFF PASS (recorded)
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - L35 with F3 on one spare a21oi; 6 nets rerouted; 58.263 mW
   * - T33, revision_1_3.rst
     - top
     - revision 1.3 ECO, sign-off without bench and power, failed
     - -3.731
     - not read
     - +0.028
     - 0
     - 0
     - 131 nets given, 177 rerouted (frozen); equiv: 64 packet counter registers differ (uniform patterns)
   * - T34, revision_1_3.rst
     - top
     - revision 1.3 ECO, sign-off of timing, logic, routing and LVS, failed
     - -1.333
     - not read
     - +0.028
     - 0
     - not run
     - 154 nets rerouted (frozen); F1 by rectification; equiv: u_tap.mbist_wanted differs; F4 at -0.676
   * - T35, revision_1_3.rst
     - top
     - revision 1.3 ECO, stopped in the stage
     - not run
     - not run
     - not run
     - 0
     - not run
     - F2 with its new register; antenna rule broken at u_cmd_parser.discarded_pulse after three rounds
   * - T36, revision_1_3.rst
     - top
     - revision 1.3 ECO, stopped in the stage
     - not run
     - not run
     - not run
     - 0
     - not run
     - receivers up to 300 um; antenna rule broken at two nets of F4's patch after three rounds
   * - T37, revision_1_3.rst
     - top
     - revision 1.3 ECO, sign-off of timing, logic, routing and LVS, failed
     - -0.392
     - not read
     - +0.028
     - 0
     - not run
     - 119 nets rerouted (frozen); equiv and rtl pass; F4 by four partial rectifications; F1's shared nand2 at 74 fF
   * - T38, revision_1_3.rst
     - top
     - revision 1.3 ECO, full sign-off, SIGNOFF PASS (recorded, record_top2)
     - +0.091
     - 0
     - +0.028
     - 0
     - 0
     - 117 nets rerouted (frozen); one patch per counter; worst path through the base's hold7335; 266.507 mW
   * - L37, release_1_3.rst
     - lane
     - clean clone of ecd08f9, release run, SIGNOFF PASS
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - base rebuilt from release 1.2's RTL (equal to L35), then the ECO stage; 6 nets rerouted
   * - T39, release_1_3.rst
     - top
     - clean clone of ecd08f9, release run, SIGNOFF FAIL; again at 4f1f445 on the same build, SIGNOFF PASS
     - +0.091
     - 0
     - +0.028
     - 0
     - 0
     - first run: power, IR, DRC, LVS and levels read an emptied lane report, record held T32's figures
   * - T40, revision_1_3.rst
     - top
     - revision 1.3 with F6, ECO stage stopped in its third antenna round
     - not read
     - not read
     - not read
     - 0
     - 2 antenna nets
     - tie-high 3.2 mm from its flop, a nor2 345 um from its flop
   * - L38, revision_1_3.rst
     - lane
     - full sign-off beside T41, SIGNOFF PASS (30 checks)
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - L36's layout, rebuilt from committed files
   * - T41, revision_1_3.rst
     - top
     - revision 1.3 with F6, routed; sign-off FAIL on clocks (clock-pin slew 164 ps against 150), DRC not ended
     - +0.267
     - 0
     - +0.028
     - 0
     - 0
     - 132 nets rerouted, 53 spares used, one antenna round
   * - T42, revision_1_3.rst
     - top
     - revision 1.3 with F6, the matcher weighing clock reach; full sign-off, SIGNOFF PASS (recorded)
     - +0.247
     - 0
     - +0.028
     - 0
     - 0
     - 132 nets rerouted by the stage, 53 spares; clock-pin slew 85.3 ps at worst; 266.521 mW
   * - L39, release_1_3.rst
     - lane
     - fresh clone of 6e78d7e, release run, SIGNOFF PASS (29 checks)
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - F1 to F6; lane's final netlist and ECO operations equal L38's build's
   * - T43, release_1_3.rst
     - top
     - fresh clone of 6e78d7e, release run, SIGNOFF PASS (31 checks)
     - +0.247
     - 0
     - +0.028
     - 0
     - 0
     - F1 to F6; top's final netlist and ECO operations equal T42's; make release passed in 6 h 8 min
   * - T44, revision_1_3.rst
     - top
     - revision 1.3 with F7, matcher with a 375 um step; routed, flow's final report only
     - -0.199
     - not read
     - +0.028
     - 0
     - 0
     - F1's discard-counter patch pushed to 225 um by the TAP's patch; 141 nets rerouted
   * - L40, revision_1_3.rst
     - lane
     - full sign-off at f8eeb53, SIGNOFF PASS (30 checks)
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - L36's layout; run again since rtl/top_tap.sv changed
   * - T45, revision_1_3.rst
     - top
     - revision 1.3 with F7, registers-last matcher with tie-high nor2; full sign-off, 30 checks passed, levels failed on L38's stale report; second run after L40, SIGNOFF PASS (31 checks, recorded)
     - +0.167
     - 0
     - +0.028
     - 0
     - 0
     - 136 nets rerouted by the stage, 55 spares; clock-pin slew 105.16 ps at worst; 266.516 mW
   * - L41, release_1_3.rst
     - lane
     - fresh clone of cecb294, release run, SIGNOFF PASS (29 checks)
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - F1 to F7; delivered lane equal to L40's build (compare_builds)
   * - T46, release_1_3.rst
     - top
     - fresh clone of cecb294, release run, SIGNOFF PASS (31 checks)
     - +0.167
     - 0
     - +0.028
     - 0
     - 0
     - F1 to F7; delivered top equal to T45's build (compare_builds); 266.52 mW
   * - L42, revision_1_3.rst
     - lane
     - full sign-off of a build made anew at c8587d6, SIGNOFF PASS (30 checks)
     - +0.078
     - 0
     - +0.021
     - 0
     - 0
     - L40's ECO (one a21oi); base rebuilt from the committed patch
   * - T47, revision_1_3.rst
     - top
     - revision 1.3 with F8, matcher with and2 on spare mux2; full sign-off after L42, SIGNOFF PASS (31 checks, recorded)
     - +0.126
     - 0
     - +0.028
     - 0
     - 0
     - 136 nets rerouted by the stage, 55 spares; clock-pin slew 106.89 ps at worst; 266.52 mW
   * - T13, top_outline_run.rst
     - top
     - global route (scratch)
     - not read
     - not read
     - not read
     - 0
     - not run
     - views of the placed lane
   * - T14, top_outline_run.rst
     - top
     - global route (stopped)
     - not read
     - not read
     - not read
     - 0
     - not run
     - block diodes after repair, outside the strip's fence
   * - T15, top_outline_run.rst
     - top
     - detailed route (stopped)
     - +0.026
     - 0
     - +0.021
     - 0
     - 1
     - one Metal4 spacing fault at clk
   * - T16, top_outline_run.rst
     - top
     - full sign-off
     - -0.165
     - -0.199
     - passes
     - 0
     - 0
     - 465,234 um2 of cells; all levels 56.64% of the core
   * - S1, lane_top_step_run.rst
     - top
     - final (scratch, views of L19)
     - +0.014
     - 0
     - +0.056
     - 0
     - 0
     - 8 clock buffers at the port; the flow's extraction
   * - T17, lane_top_step_run.rst
     - top
     - full sign-off
     - -0.176
     - -0.176
     - +0.072
     - 0
     - 0
     - 465,472 um2 of cells; 5 clock buffers at the port

Hold is reported before any hold repair up to L6 and T6.
Area counts the standard cells of the level. The utilization counts, as the
floorplan check does, every standard cell and RAM, and in the top the placed
lane four times, over the core.

Stage run times, from the flow's ``logs/*.time`` (lane: run L3, top: run T2,
whose global route ran into overflow; T5's global route took 44 s by the
router's own report):

.. list-table::
   :header-rows: 1

   * - stage
     - lane (s)
     - top (s)
   * - synthesis (ORFS)
     - 13.8
     - 11.8
   * - floorplan, macros and pins
     - 2.3
     - 2.1
   * - scan flop replacement
     - 1.0
     - 0.9
   * - power grid
     - 2.2
     - 1.6
   * - global placement
     - 11.9
     - 22.1
   * - repair and detailed placement
     - 38.3
     - 66.9
   * - timing views, per corner
     - 2.0 to 3.1
     - none
   * - global route estimate
     - 16.9
     - 2,683

The placed lane of run L3 and the placed top of run T5:

.. image:: destage_lane_placed.png
   :alt: placed lane

.. image:: destage_top_placed.png
   :alt: placed top

RAMs are drawn in rose, flops in dark blue, other logic in light blue,
buffers in green, clock gates in red, Metal5 and TopMetal1 supply straps as
orange and green outlines. The routed lane of run L35 and the routed top of
run T32 (release 1.2), drawn from their GDS in the kit's layer colours, are
``destage_lane_final.png`` and ``destage_top_final.png``.
