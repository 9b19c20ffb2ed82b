L23 and T20: the lane's IR solve, clock spread, slew, reset wire and input diodes
================================================================================

Runs L22 and T19 left the lane open on its VSS drop alone, and the top on one
read port endpoint, on the lane's level and on the locked die area goal. Flat
timing failed on clock skew, on the reset wire in the scan modes and on the read
port, and the strict antenna deck found one gate over its allowance inside a lane.
These runs take both levels through the flow again with each cause fixed where it
arose. The flow was pinned at 8 threads.

Causes
------

- **IR, lane.** The drop of 0.67% on VSS came from the solver's mesh, not from the
  straps. Sign-off turns each feed point into a 24 um square on the strap, and
  with the square on the strap's very end (y = 0 to 24 um) the solver's segment
  list for the three east VSS straps held no resistor between y = 25 and 35 um,
  and one from y = 18.9 to 2,095 um instead. The east column's cells then read
  6 mV next to the feed, as much as at the straps' far end (``ir/VSS.current.csv``
  of L22's sign-off). The same solver, run by hand on L22 with the pins left as
  they are and the square moved 24 um inside the end, read 0.40%; with the
  pin's own 1.64 um end as the source, 0.41%. VDD read 0.37% either way.
- **Clock spread, lane.** The routed lane of L22 spread its registers over
  0.79 ns at the slow corner (2.107 to 2.900 ns), which flat timing read as
  0.875 ns across the die. The 101 registers whose far-register buffer was fed
  from their trunk driver's input came first (2.107 to 2.339 ns), a register
  left on a trunk net next (2.158 ns), and the serializer's parity word (up to
  2.900 ns) and the leaves in the RAM channels (2.811 ns) last.
- **Setup, top, and weak gates on long wires.** The Liberty allows 2.5 ns of
  transition, so repair left minimum-size gates on long wires: a ``nand3b_1`` and
  a ``nor3_2`` took 1.14 and 1.07 ns into 90 and 139 fF on the top's worst path,
  and a ``nand3_1`` drove 424 um in the lane's BIST compare. After routing, 892
  nets of the top and 376 of the lane had over 0.75 ns of slew.
- **Reset wire.** The lane's view is written in the functional mode, where
  ``rst_n`` ends at the lane's synchronizer, so it credits the lane's clock
  insertion at that pin (a setup time of -1.35 ns at the slow corner). The top's
  3.5 ns bound to the lanes' pins then stood at 4.85 ns, and its wire to lane 2
  took 4.07 ns. In the scan modes, where ``test_mode`` bypasses the
  synchronizers, flat timing missed the 8 ns by 0.223 ns.
- **Antenna.** The top puts a diode within 20 um of each lane input pin, but its
  router can join that diode through a higher metal than the wire that the
  kit's deck counts: one gate inside lane 2 read 222.2 against 220 allowed.

Changes
-------

- The lane's sign-off feeds each strap 36 um inside its fed end
  (``signoff/destage_lane.toml``).
- The tree stage buffers every register on a trunk net from that net, balances
  the leaves in two rounds (a late leaf's driver moves up the tree, an early one
  gets a buffer ahead of it), moves a register still over 0.25 ns late to a net
  of its own branch, and moves the lane's scan exit latches' leaf up the tree
  (``flow/common/cts.tcl``).
- The flow's constraints bound every net's transition at 1.0 ns in the lane and
  1.5 ns in the top (sign-off keeps the Liberty's limit).
- The top's flow constraints bound the reset wire to the lanes' pins by 3.5 ns
  less the lane view's credit at the slow corner.
- The lane puts a diode beside the input gate nearest to each signal input pin
  (307).
- The lane routes signals on Metal2 to Metal5 only (see the runs below).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - result
   * - S5 (scratch)
     - L22's lane, sign-off's IR script run by hand with the VSS feed squares
       moved 24 um inside the strap ends, on the pin's 1.64 um end, and without
       the pins drawn again as wires
     - IR only
     - VSS 0.40% and 0.41%; 0.67% without the pins as wires, as at sign-off;
       VDD 0.37% in every variant
   * - L22, sign-off again
     - the feed points 36 um inside the straps' ends
     - full sign-off
     - IR 0.395% VSS (4.74 mV); every other check as before; the run failed only
       on the pending row that no longer failed, which was then removed
   * - S6 to S8 (scratch)
     - the tree stage's new passes on L22's stitched lane
     - tree stage
     - register spread at this stage 0.725 ns (L22) down to 0.446 and 0.424 ns;
       a first try of the late-register move put one register at 1.792 ns
       (moved to a trunk net near the root), and was bounded to the mean
   * - T20a, T20b (scratch)
     - the top on L22's views with the slew bound at 1.0 ns (T20a) and 1.5 ns
       (T20b), the reset wire bound and the tree stage's passes
     - T20a final, T20b global route
     - T20a: global route +0.099 ns, extracted final setup +0.372 ns and hold
       +0.021 ns, 72,000 um2 more repair buffers than T19. T20b: global route
       +0.121 ns, hold +0.055 ns, 36,000 um2 more
   * - L23, first try
     - every change but the routing layers and the exit latches
     - detailed route, stopped
     - global route put 3,812 of TopMetal1's tracks in use against L22's 2,799;
       the first detailed route still had 51 to 61 shorts and spacing faults on
       Metal5 and TopMetal1 after 60 iterations (L22: clean in 7)
   * - S9 (scratch)
     - that lane from its tree, signals on Metal2 to Metal5
     - detailed route, first pass
     - no overflow; 9,991, 1,418, 1,071, 14, 0 violations in five iterations
   * - L23, second try
     - signals on Metal2 to Metal5 in the lane
     - first ECO round, stopped
     - route extracted +0.055 ns, hold -0.049 ns; after the first round -0.016 ns
       at ``scan_lockup_exit_2`` to ``scan_out[2]``: the balance had put the exit
       latches 0.065 ns after the mean (L22: 0.036 ns before it)
   * - L23, third try
     - the exit latches' leaf moved up the tree
     - first ECO round, stopped
     - global route +0.071 ns, hold +0.051 ns; the route clean. Stopped to
       take the lane's tree to ``buf_8`` (below)
   * - S10, S11 (scratch)
     - the lane's tree of ``buf_8`` below the root, with and without the
       balance's late moves
     - tree stage, global route
     - with the late moves: last register 3.803 ns against 3.047 before them
       (the moved leaves loaded the nets above); with a check that undid each
       move that made a neighbour 0.03 ns later, no gain (51 of 89 undone, six
       minutes a round). Without them: spread 0.427 ns, global route +0.107 ns,
       hold +0.056 ns, tree buffers 71,700 um2 against 127,800
   * - L24, first try
     - the lane's tree of ``buf_8``, without the late moves
     - full sign-off
     - setup +0.074 ns, hold +0.023 ns, IR 0.358% VSS; FAIL on one pin:
       ``u_ram1.u_macro/A_DOUT[23]`` drove 64.54 fF against the RAM's 64 fF,
       a 214 um wire to a repeater that each ECO round found and did not mend.
       Its routed registers spread over 0.92 ns (2.378 to 3.299 ns): leaves in
       the RAM channel between RAMs 2 and 3 came 0.74 ns after the mean
   * - L24
     - a buffer beside each RAM output that reaches a load over 150 um (30),
       from the first ECO round on
     - full sign-off, recorded
     - SIGNOFF PASS (below)

Flow of L24
-----------

Each stage at the slow corner by the flow's constraints; the extracted figures are
the flow's own extraction (``logs/*_slack.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - placement
     - +0.036
     - 
     - 474 slew violations found at 1.0 ns (L22: 136), 2,088 buffers in 788 nets
   * - clock tree
     - +0.131
     - +0.049
     - registers 2.594 to 3.021 ns on placement wires (L22: 2.298 to 3.023)
   * - global route
     - +0.107
     - +0.056
     - no overflow; 307 input diodes
   * - detailed route, extracted
     - +0.112
     - -0.079
     - 17 minutes, clean after 5 iterations of the first pass
   * - ECO rounds 1 to 3, extracted
     - -0.030, -0.028, -0.028
     - +0.021, +0.021, +0.021
     - the worst path in every round is a scan exit latch to its port,
       ``scan_lockup_exit_5`` to ``scan_out[5]``
   * - sign-off
     - +0.074
     - +0.023
     - the same path; sign-off's port budget counts from its own reference

The lane's flow took 55 minutes from the floorplan at 8 threads, of which the
detailed route took 17 and the three ECO rounds 32. Its routed registers spread
over 0.92 ns at the slow corner (``destage_lane_slow.latency``: 2.153 to 3.073 ns
behind the clock net's inputs, mean 2.333 ns). The tree stage's balance reads
placement wires only: the leaves in the RAM channel between RAMs 2 and 3
(``clkbuf_leaf_153`` and ``156``) came out at 3.30 ns once routed, against a
mean of 2.56 ns; their routed wires were not traced. In L22, with ``buf_16``
leaves, the same leaves came 0.40 ns after the mean.
   * - T20
     - the top on L24's views (its flow ran up to the detailed route on the
       views of L24's first try, which differ only in the latency's fourth
       decimal)
     - full sign-off, recorded
     - see below
   * - T21
     - T20 with the RAMs' clock taps held to the fanout limit (``u_ram_a`` on
       the chain's last tap, as in T19)
     - full sign-off, recorded
     - see below

Flow of T20
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - placement
     - -1.728
     - -0.508
     - 927 slew violations found at 1.5 ns, 2,993 buffers in 1,033 nets (T19:
       577, 2,140 in 760)
   * - clock tree
     - -0.216
     - +0.050
     - seven buffers at the port put the top's register mean at 3.753 ns against
       the lanes' 3.748 ns
   * - global route
     - +0.098
     - +0.049
     - T19: -0.352 ns; 131 RAM input diodes, 1,904 block diodes
   * - detailed route, extracted
     - +0.213
     - -0.121
     - 15 minutes
   * - ECO rounds 1 to 3, extracted
     - +0.208, +0.209, +0.240
     - +0.033, +0.033, +0.033
     - 9 RAM outputs buffered in the first round

Sign-off
--------

L24, recorded: **SIGNOFF PASS destage_lane: 28 passed.** Setup +0.074 ns (func
and mbist, ``scan_lockup_exit_5`` to ``scan_out[5]``), hold +0.023 ns, IR 0.348%
VDD and 0.358% VSS (4.29 mV), 60.7 mW, 609,725 um2 of cells (L22: 640,209),
clock pin slew 80.3 ps, DRC 0, LVS pass, coverage 99.3% and 99.4%, mutants 26 of
30 and 20 of 20. Its first try failed only on ``u_ram1.u_macro/A_DOUT[23]``
(64.54 fF against 64).

T20, recorded: **SIGNOFF FAIL destage_top: 28 passed; failed: electrical; open:
goals.** The fanout of ``clkbuf_leaf_3_clk_regs`` is 9 against 8 in every mode and
corner: the tree stage's choice of ``u_ram_a``'s clock tap (``macro_clock_1`` on
``clknet_leaf_3_clk_regs``, a leaf of eight registers) did not count the limit.
Its pending row was written after the run had started, so the run says FAIL, not
OPEN. ``levels`` passes on L24's report. Setup +0.200 ns (``cmd_tdata[5]`` to
``u_cmd_parser.packet_bad``), hold +0.033 ns, IR 0.530% VDD and 0.354% VSS,
291.6 mW, 517,875 um2 of the top's own cells, DRC 0, LVS pass, mutants 30 of 30
and 20 of 20.

T21, recorded: **SIGNOFF OPEN destage_top: 29 passed; open: goals.** Only the
locked die area goal is open (its pending row). Setup +0.308 ns (``rd_arready`` to
``u_read_arbiter.queue_count[7]``), hold +0.066 ns, IR 0.532% VDD and 0.342% VSS,
291.8 mW, 516,837 um2 of the top's own cells, clock pin slew 54.4 ps, DRC 0, LVS
pass, electrical pass, ``levels`` pass on L24's report. Its flow, from the tree
stage: global route +0.106 ns and +0.073 ns hold, detailed route extracted
+0.342 ns and +0.068 ns, final +0.338 ns and +0.066 ns; the detailed route took
12 minutes and the three ECO rounds 13.

The worst setup and hold paths of each mode of L24 and T21 (T20's replaced) are in
``runs/paths``.

Own checks on L24 with T20 and T21
----------------------------------

Run on these runs' netlists, layouts and sign-off outputs, first with T20 and
again with T21: ``make scan-shift-lane`` (with T20 only), ``scan-shift``,
``chain-lists``, ``mbist-netlist``, ``strict-antenna``, ``flat-sta`` and
``targets``. Each passed both times but ``flat-sta``. The floorplan check's new
routing-layer rule (``scripts/check_floorplan.tcl``) passes on L24's placed lane
and failed, as it must, on a copy of the flow whose lane entry was set to
TopMetal1.
Not run again on them: the fault cases of those checks, ``xcheck``,
``mbist-port-b`` and ``sparse-batches``, whose inputs (RTL, bench and test cases)
have not changed since they last passed.

- Strict antenna deck: nothing over the allowance; in the top 18 items within it
  (T20) and 28 (T21), in the lane 8 (T19: one gate at 222.2 inside lane 2).
- ``make targets``: utilization 56.12% (T20) and 56.11% (T21), against 56.97% in
  T19; hold buffers 5.63% of the lane's cells and 2.20% of T20's; IR at 1.25
  times sustained power with both levels added 1.097% VDD and 0.890% VSS (T20),
  1.099% and 0.875% (T21).
- Flat timing (``make flat-sta``), L24 with T20 and with T21:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns), T20 / T21
     - hold (ns), T20 / T21
     - register skew (ns), T20 / T21
   * - func and mbist, slow
     - +0.292 / +0.343
     - +0.139 / +0.112
     - 0.988 / 0.953
   * - shift and capture, slow
     - +1.104 / +1.114 (reset wire)
     - +0.139 / +0.112
     - 0.988 / 0.953
   * - every mode, fast
     - +2.429 / +2.441
     - +0.008 / +0.010
     - 0.502 / 0.476

With T21 the skew runs from 3.140 ns at ``u_lane3/u_parity.g_entry[1].stored[57]``
to 4.094 ns at ``u_lane0/u_ram2.rd_data[3]``, a register of the RAM channel leaves
that come last inside every lane.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - L22 and T19
     - L24 and T21
   * - setup, level sign-off
     - lane +0.037 ns; top -0.084 ns at 1 endpoint
     - lane +0.074 ns; top +0.308 ns
   * - hold, level sign-off
     - lane +0.039 ns; top +0.048 ns
     - lane +0.023 ns; top +0.066 ns
   * - electrical
     - pass
     - pass (T20: one clock leaf at fanout 9)
   * - DRC, LVS, router markers, antennas (sign-off)
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - strict antenna deck
     - lane clean; top 1 gate at 222.2
     - both clean
   * - IR, level shares
     - lane 0.67% VSS (open); top 0.57% VDD
     - lane 0.358% VSS, 0.348% VDD; top 0.532% VDD, 0.342% VSS
   * - flat timing, slow
     - skew 0.875 ns; setup -0.031 ns; reset wire -0.223 ns
     - skew 0.953 ns; setup +0.343 ns; reset wire +1.114 ns
   * - utilization
     - 56.97%
     - 56.11%
   * - verdicts
     - lane OPEN (IR); top OPEN (slack, levels, goals)
     - lane PASS; top OPEN (goals)

Not checked or not closed
-------------------------

- Flat skew: 0.953 ns against 0.8 at the slow corner. The tree stage balances on
  placement wires, and the routed leaves in the lanes' RAM channels come 0.74 ns
  late; a balance on routed or globally routed clock wires is the next step.
- The lane's exit-latch path has +0.074 ns at sign-off and reads -0.028 ns by the
  flow's constraints.
- The locked die area goal stays 16.57 um2 below the outline (pending row).
- ``make handoff`` was not run again on L24 and T21.
