T13 to T16: the top on the 56% outline
======================================

These runs took the top to the new outline, with the lane of runs L17 to L19
under it. Every run used 4 threads. T13 ran in a scratch folder on views of
the placed lane, T14 and T15 were stopped, and T16 is the full run of the
committed flow on the views of lane L19.

What changed before them
------------------------

- Outline. The core is 3,994.08 x 2,479.68 um (die 4,014.24 x 2,525.04 um,
  1.59:1), set by the lane's new size and the same band and strip.
- Scan order. Each chain now runs from its ``scan_in`` port through its lane
  chain and its exit lockup latch into a top segment, whose last flop drives
  ``scan_out`` through a buffer. Run T12's chains ended on the lanes' exit
  latches, which launch on the falling edge, so ``scan_out`` had half a cycle
  at 120 MHz (-1.81 ns), and stitching rewired the lanes' ``scan_in`` pins,
  which the equivalence check cannot list as inserted.
- Clock tree. The lanes' clock pins hang on a balanced tree of their own,
  a buffer between each pair of lanes and one between the pairs. Clock nets
  over eight loads are split (the ``tck`` root drove 16).
- Block diodes. The diodes beside the lanes' pins come after global-route
  repair, since before it they kept the resizer off the buses to the lanes
  (928 fF against 600 in T12).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - result
   * - T13
     - the new floorplan, scan order and clock tree on views of the placed
       lane (scratch)
     - global route
     - 32 segments of 109 to 111 flops, longest stitch 146.6 um; the lanes'
       clock pins within 70 ps of each other, but the placed lane's view has
       the load of all its registers on ``clk`` (5.8 ns of slew), so its
       timing at the lanes' pins meant nothing
   * - T14
     - views of lane L17
     - global route (stopped)
     - the 2,043 block diodes, placed after repair, moved cells up to
       2.2 mm in legalization (HPWL +18%): the diodes at the lanes' south
       pins fell outside the south strip's fence
   * - T15
     - diodes under the lanes join the fence
     - detailed route (stopped)
     - max displacement 45.7 um, HPWL unchanged; setup +0.026 ns and hold
       +0.021 ns at global route; detailed route held one spacing fault on
       Metal4 between ``clk`` and ``rd_rdata[123]``, whose pin the pin placer
       had put 0.21 um from ``clk``
   * - T16
     - ``clk`` keeps 5 um of the north edge; views of lane L19; the ECO stage
       in the chain
     - full sign-off
     - see below

Flow of T16
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - hold (ns)
     - notes
   * - scan stitching
     - 
     - -0.026
     - -0.442
     - 32 segments of 109 to 111 flops, no stitch over 150 um
   * - clock tree and repair
     - 63.6
     - +0.204
     - +0.050
     - 282 leaf buffers, 2 wide clock nets split, the lanes on their own tree
   * - global route and repair
     - 100.4
     - +0.030
     - +0.008
     - no overflow, 2,043 block diodes after repair, 584 cells in the south
       strip's fence
   * - detailed route
     - 1,167.6
     - 
     - 
     - 0 violations, one antenna round
   * - ECO
     - 1,045.6
     - 
     - 
     - -0.771 ns on the extracted wires before repair; 18 port buffers, 2
       clock pin buffers, 127 repair buffers, 82 cells resized, 388 nets
       rerouted to 0 violations, two antenna rounds to none
   * - final, GDS
     - 26.7
     - -0.165
     - +0.025
     - the flow's extraction at sign-off's corners

The worst path runs in the log stager from ``held[1]`` to ``port_wdata[6]``,
through an ``a22oi_1`` and an ``a21o_1`` that each take 1.2 to 1.5 ns on
their routed wires in the spread band.

Sign-off of T16
---------------

``signoff run signoff/destage_top.toml --record`` on the final database and
GDS of T16, with the views of lane L19:

::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  clocks       32 of 32 items passed
  PASS  antenna, routing, placement, grid, macros, crossings, bench, coverage, mutants, gatesim
  PASS  power        300.6 mW on the run test=workload, each lane counted with its own 63.67 mW
  PASS  ir           drop/VDD 0.9225 % (at most 1.1), 11.1 mV; drop/VSS 0.74533 %, 8.94 mV
  FAIL  structure    1 [[allow]] names that match no finding: latch scan_lockup_*
  FAIL  drc          fail pending/*: nothing fails under the pending row destage_top:drc: remove the row
  FAIL  lvs          fail pending/*: nothing fails under the pending row destage_top:lvs: remove the row
  OPEN  slack        setup/func/slow_1p08V_125C: -0.16526 ns, u_log_stager.held[1]$_DFFE_PN0P_/Q to
                     u_log_stager.port_wdata[6]$_DFF_P_/D; 2 of 8772 endpoints miss
  OPEN  electrical   fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew6890/X 23 (at most 8)
  OPEN  levels       destage_lane did not pass

DRC (1,569 s) and LVS found nothing, so their pending rows from run T12 had
to go, as did those of equivalence and RTL, which now pass. The top has no
lockup latch of its own in this layout, since no stitch is over 150 um, so
the ``[[allow]]`` entry for latches was removed; ``signoff run --only
structure`` then passes. The full run was not repeated for these
configuration changes.

.. list-table::
   :header-rows: 1

   * - figure
     - T12 (first full run)
     - T16
   * - setup, slow corner
     - -1.445 ns, 57 endpoints; ``scan_out`` -1.81 ns
     - -0.165 ns, 2 endpoints
   * - hold, fast corner
     - -0.002 ns
     - +0.025 ns
   * - slew, capacitance and fanout misses
     - 431, 127 and 1 (``tck`` root, 16)
     - 0, 0 and 1 (23)
   * - DRC, LVS
     - 38 spacing faults, 553 edge faults and 31 shorts
     - clean
   * - equivalence at the lanes' scan inputs
     - 32 rewired pins
     - passes
   * - IR at sustained power
     - 0.83%
     - 0.92% VDD, 0.75% VSS
   * - all cells and RAMs over the top's core
     - 65.7%
     - 56.64%

Own checks on L19 and T16 (``make own-checks``, run target by target):
scan shift through all 40 chains, the chain lists, MBIST through the TAP
(10,314 cycles, planted faults read back) and the four-state check pass, and
``make targets`` passes all 16 of its checks (IR at 1.25 times sustained
power 1.31% VDD, 1.06% VSS with the lane's drop added). Flat timing fails in
all eight runs: register skew 1.62 ns at the slow corner and 0.85 ns at the
fast one against 0.8, the reset bypass in the scan modes at -2.47 ns against
its 8 ns bound, and setup -0.53 ns and hold -0.26 ns at ports counted from the
whole die's mean clock arrival. Every fault case of the own checks failed as
it must.
