L21 and T17: lanes and top in step
==================================

Flat timing of runs L19 and T16 failed on three counts: the skew of ``clk``
over every register of the die (1.62 ns at the slow corner against 0.8), the
reset wire in the scan modes (10.2 ns against 8), and the ports, whose
budgets count from the whole die's mean clock arrival. These runs take both
levels through the flow again with the clock trees, the reset budget and the
ECO stage changed. Every run used 4 threads.

Causes
------

- The top's registers were clocked at 2.52 to 3.18 ns at the slow corner and
  the lanes' at 3.3 to 4.2 ns, since the lanes' clock pins hang on a short
  tree of their own and each lane's tree adds about 2.4 ns behind its pin.
  The top's mean was therefore 0.7 ns ahead of the lanes', and the port
  budgets of the top alone counted from a mean that flat timing does not
  see.
- Inside the lane the registers spread from 2.15 to 3.04 ns. The last were
  the serializer's parity word, whose clock gate (``sg13g2_slgcp_1``, the
  kit's only one) drove 0.66 ns into the wire to its branch, and parity
  entries hung on buffers that legalization had left up to 460 um from their
  registers (375 clock nets with over 100 um between driver and loads).
- The reset bypass had 8 ns in each level, so the flat path from the top's
  ``rst_n`` to a lane's register could take 16. It took 10.2: 4.7 ns in the
  top and 5.5 ns in the lane, through ``buf_2`` cells on 0.4 pF.
- The ECO stage repaired in one round, so buffers that it added were only
  estimated, and its second antenna round legalized every cell again.

Changes
-------

- The tree stage moves each leaf buffer to the centre of its registers,
  feeds a register over 80 um from the driver of a trunk net from the net
  above, buffers a clock gate whose output reaches over 150 um, and reports
  the spread of the registers' clock. Moving every tree buffer to its loads,
  tried first in a scratch run, made the spread worse (2.33 to 3.29 ns).
- The lane's views come with a ``.latency`` file for each corner: the mean,
  earliest and latest clock arrival at its registers behind its pin. The
  top's tree stage adds buffers at the clock port ahead of the top's
  register tree, one at a time, until the top's mean comes within 0.06 ns of
  the lanes' pins plus the lane's mean.
- The top's constraints give ``rst_n`` 3.5 ns to the lanes' pins and the
  lane's give it 4.5 ns from its pin. In flat timing the lanes are modules,
  so there the 8 ns bound runs on to their registers.
- The ECO stage runs twice, the second time on the first's extracted result.
  It splits nets over the kit's fanout limit of 8 (diodes counted, as the
  resizer counts them) before and after design repair, and locks every
  other cell while it places antenna diodes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - result
   * - S1 (scratch)
     - top of T16 from its tree, on the views of L19 and a lane mean of
       2.447 ns read by hand
     - final
     - 8 buffers at the port; setup +0.014 ns and hold +0.056 ns by the
       flow's extraction; flat timing with lane L19 (func and shift): skew
       0.923 ns slow and 0.524 ns fast, inside one lane; reset wire -0.887 ns
   * - L21
     - the lane with the tree, reset and ECO changes
     - full sign-off
     - see below
   * - T17
     - the top on L21's views
     - full sign-off
     - see below

Flow of L21
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - hold (ns)
     - notes
   * - clock tree and repair
     - 56.8
     - 
     - 
     - registers at 2.298 to 3.023 ns (1% 2.457, mean 2.648, 99% 2.868) on
       placement wires; 203 leaf buffers moved, 101 far registers fed from
       above, 1 gate buffered
   * - global route and repair
     - 113.8
     - -0.041
     - +0.037
     - no overflow
   * - detailed route
     - 4,696.5
     - 
     - 
     - two antenna rounds of the stage (31 nets, then 5), each legalizing
       every cell; 7 spacing faults left for the ECO
   * - ECO, first round
     - 1,462.8
     - -0.695 before
     - +0.026
     - 11 port buffers, 3 nets split, 26 repair buffers, 92 nets rerouted
       to 0 violations, 4 diodes placed with the other cells locked
   * - ECO, second round
     - 513.3
     - -0.566 before
     - +0.025
     - 2 cells resized, 4 pin swaps, 0 violations, no antenna
   * - final, GDS, views
     - 21.3
     - -0.417
     - +0.026
     - the flow's extraction at sign-off's corners

The lane's registers now sit at 1.790 to 2.383 ns behind its clock pin at
the slow corner (mean 2.098), 0.59 ns apart, by its own views. The worst path
runs in the MBIST controller's compare, from ``u_mbist.expect_ones[1]`` to
``u_mbist.fail[1]``, through a ``nand3_1`` and an ``a221oi_1`` that take
1.46 and 1.85 ns on their routed wires. The second ECO round read -0.566 ns
there and reported the path mended after two resizes: the resizer estimates
again the wires of the nets that it touches, so its figure leaves out the
routed detours.

The stage's own antenna rounds in detailed routing took 78 minutes, since
each one legalized every cell; the ECO stage's rounds, with the other cells
locked, took one extra pass.

Flow of T17
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - hold (ns)
     - notes
   * - clock tree and repair
     - 60.3
     - 
     - 
     - 5 buffers at the port; the top's registers at 3.292 to 3.998 ns (mean
       3.478) against the lanes' 3.461 on placement wires
   * - global route and repair
     - 90.9
     - +0.038
     - +0.080
     - no overflow
   * - detailed route
     - 1,184.1
     - 
     - 
     - 0 violations, one antenna round (2 nets)
   * - ECO, first round
     - 866.4
     - -0.610 before
     - +0.022
     - 18 port buffers, 4 nets split, 125 repair buffers, 379 nets rerouted,
       48 and then 1 diode with the other cells locked
   * - ECO, second round
     - 385.4
     - -0.084 before
     - +0.027
     - 3 nets split, 5 buffers, 1 cell resized, 10 nets rerouted
   * - final, GDS, views
     - 22.4
     - -0.176
     - +0.027
     - the flow's extraction at sign-off's corners

The worst path runs from ``u_sorter.u_merge.u_front.take_left`` to the address
of ``u_sorter.u_ram_b``. The RAMs stay on the clock port's own branch, clocked
at 0.84 ns, while the registers that drive them now launch at 3.43 ns behind
the port's buffers, so the RAMs' inputs lost the time that the chain gave the
registers. A ``nand3_1`` on that path takes 1.45 ns on its routed wire.

Flat timing of L21 and T17
--------------------------

``make flat-sta`` on the sign-off netlists and parasitics of both runs:

::

  func     slow  setup -0.4166 (8)   hold 0.1765   skew 0.6738   FAIL, setup -0.4166 ns
  func     fast  setup  2.2907 (0)   hold 0.0336   skew 0.3608   PASS
  shift    slow  setup  0.0928 (0)   hold 0.1765   skew 0.6738   PASS
  func     slow  skew   25008 flip-flops and 36 latches, 2.8906 ns at
                 u_lane0/u_stripe_queue.job_addr_q[8] to 3.5643 ns at u_sorter.u_merge.a_write_data[15]
  shift    slow  setup  rst_n -> u_lane2/u_flash_out.flash_tdata[25]/RESET_B, +0.0928

.. list-table::
   :header-rows: 1

   * - figure
     - L19 and T16
     - L21 and T17
   * - register skew, slow and fast corners
     - 1.621 and 0.848 ns
     - 0.674 and 0.361 ns
   * - reset wire in the scan modes
     - -2.472 ns
     - +0.093 ns
   * - setup at the slow corner
     - -0.528 ns at a port (rd_rvalid)
     - -0.417 ns, each lane's own miss
   * - hold at the fast corner
     - -0.212 ns at a port (scan_out[1])
     - +0.034 ns

The lane's mean clock arrival by its sign-off constraints (2.300 ns at the
slow corner) is 0.2 ns later than by its views (2.098 ns), which have no
driving cell on ``clk``, so the lanes' registers sit a little after the top's.

Sign-off of L21
---------------

``signoff run signoff/destage_lane.toml --record`` on the final database and
GDS of L21, after a trial run whose pending rows for antenna, electrical and
clocks had nothing left under them and were removed:

::

  PASS  antenna, drc, lvs, equiv, rtl, routing, placement, grid, macros, crossings
  PASS  electrical   37 of 37 items passed
  PASS  clocks       20 of 20 items passed (clock skew 0.545 ns, clock slew 62.5 ps)
  PASS  bench, coverage (100% lines and branches), gatesim
  PASS  mutants      27 of 30 and 20 of 20
  PASS  power        63.33 mW; ir 0.131% (1.57 mV)
  OPEN  slack        setup/func/slow_1p08V_125C: -0.41661 ns, u_mbist.expect_ones[1]$_DFF_PN0_/Q
                     to u_mbist.fail[1]$_DFFE_PN0P_/D; 1 of 11353 endpoints miss
  SIGNOFF OPEN destage_lane (not signed off): 27 passed; open: slack

The strict antenna deck (``make strict-antenna``) finds nothing in the lane's
GDS. On T16's GDS it had found 134 items, all inside the lane of L19, up to a
ratio of 418.

.. list-table::
   :header-rows: 1

   * - figure
     - L19
     - L21
   * - setup, slow corner
     - -0.115 ns, 1 endpoint
     - -0.417 ns, 1 endpoint
   * - hold, fast corner
     - +0.024 ns
     - +0.042 ns
   * - registers' clock behind the pin, slow corner (own views)
     - 2.15 to 3.04 ns (func constraints)
     - 1.79 to 2.38 ns
   * - antenna nets, slew misses, clock pins over 150 ps
     - 10, 9, 12
     - 0, 0, 0
   * - DRC, LVS
     - clean
     - clean

A scratch third ECO round on L21's database (S2), with a setup margin of
0.3 ns and only resizing and pin swaps (buffering stopped on RSZ-0074, a
global route it could not rebuild), resized 4 cells and took the lane to
-0.021 ns by the flow's extraction. It is not in the committed flow.

Sign-off of T17
---------------

``signoff run signoff/destage_top.toml --record`` on the final database and
GDS of T17 with the views of L21, after a trial run without DRC, bench and
the function checks, whose pending row for the electrical limits had nothing
left under it and was removed:

::

  PASS  drc          3 of 3 items passed, 1711 s
  PASS  lvs, equiv, rtl, structure, crossings, routing, antenna, placement, grid, macros
  PASS  electrical   37 of 37 items passed
  PASS  clocks       32 of 32 items passed (clock skew 0.548 ns, clock slew 55.7 ps)
  PASS  power        299.4 mW, each lane counted with its own 63.33 mW
  PASS  ir           drop/VDD 0.90842 % (at most 1.1), 10.9 mV; drop/VSS 0.72717 %, 8.73 mV
  PASS  bench, coverage (99.3% lines, 98.3% branches), mutants (30 of 30, 20 of 20), gatesim, goals
  OPEN  slack        setup/func/slow_1p08V_125C: -0.17572 ns, u_sorter.u_merge.u_front.take_left$_DFF_P_/Q
                     to u_sorter.u_ram_b.u_macro/A_ADDR[1]; 1 of 8775 endpoints miss
  OPEN  levels       destage_lane: build/signoff/destage_lane/report.json says OPEN
  SIGNOFF OPEN destage_top (not signed off): 28 passed; open: slack, levels

.. list-table::
   :header-rows: 1

   * - figure
     - T16
     - T17
   * - setup, slow corner
     - -0.165 ns, 2 endpoints
     - -0.176 ns, 1 endpoint
   * - hold, fast corner
     - +0.025 ns
     - +0.072 ns
   * - fanout misses
     - 1 (23)
     - 0
   * - clock buffers at the port
     - 0
     - 5
   * - DRC, LVS
     - clean
     - clean

Own checks
----------

Run target by target on L21 and T17: the four-state check, scan shift
through all 40 chains (the top's 782 and 783 elements, each through its lane
first), the chain lists, MBIST through the TAP on the final netlists (10,314
cycles, all fail bits clear, planted faults read back) and ``make targets``
(16 pass: utilization 56.63%, IR at 1.25 times sustained power 1.30% VDD and
1.06% VSS with the lane added, hold buffers 4.70% and 1.85%, scan balance
0.26%) pass, and every fault case failed as it must. Flat timing fails in the
func and mbist runs at the slow corner, on the lanes' own -0.417 ns alone,
and passes the other six. The strict antenna deck passes the lane and finds 2
gates over its allowance in the top (ratio 241.7 against 200, 220 allowed) at
(948.37, 2424.56), inside ``u_sorter.u_ram_b`` 41 um above its address pins
``A_ADDR[2]``, ``A_ADDR[3]`` and ``A_BIST_ADDR[3]``, which lie within 0.6 um of
it in x. These are most likely the input gates of ``A_ADDR[2]`` and
``A_ADDR[3]``, whose nets carry no diode and are driven by the wire repeaters
``wire3648`` and ``wire3649`` (``sg13g2_buf_8``) that design repair put on the
address lines; ``A_BIST_ADDR[3]`` has two diodes. Which net the deck measured
is not yet traced. In T16 the top had no item of its own.

Not done
--------

- The third ECO round of S2 is not in the flow, and the top's RAMs still hang
  on the port's own branch.
- The lane's ``.latency`` comes from its view constraints, which leave out the
  clock's driving cell, so it is 0.2 ns short of the arrival that sign-off and
  flat timing read.
- The stage's own antenna rounds in detailed routing still legalize every
  cell.
