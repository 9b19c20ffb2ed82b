L25 and T22: the lane's clock around its RAM stack, and the BIST abort status
==============================================================================

Runs L24 and T21 left flat timing open on register skew alone: 0.953 ns at the
slow corner against 0.8, with the lane's routed registers spread over 0.92 ns by
themselves. These runs take the lane from its floorplan and the top from its
synthesis again, with the cause of that spread fixed in the tree stage, the lane's
scan exit latches held ahead of the registers' mean on the routed wires, and one
RTL change in the top's BIST status. The flow was pinned at 8 threads.

Causes
------

- **Lane clock spread.** The lane's four RAMs stand in one stack on its west side
  (x = 10 to 696 um), and over them Metal2 to Metal4 are blocked and Metal5 runs
  across, so no upright layer is free. The tree builder does not see that: it
  joined leaves in the channel between RAMs 2 and 3 to a buffer in the channel
  between RAMs 1 and 0 (``clknet_4_0_0_clk_regs``, 646 um of half-perimeter),
  and the router took that net east round the stack's end, 1,650 um long. Its
  wire took 0.28 ns against the 0.10 ns of the placement estimate, and the
  buffers on both sides slowed with the load. The same held for 37 clock nets of
  L24, at up to three times their half-perimeter (``clknet_4_10_0`` of the parity
  entries: 1,448 um against 513). The leaves in the channel between RAMs 2 and 3
  came at 3.30 ns against a mean of 2.56 ns. Global routing of L24's tree showed
  it: the registers spread over 1.212 ns there, against 0.427 ns on placement
  wires.
- **Exit latches.** The latches at the end of each lane chain drive ``scan_out``,
  whose functional budget leaves about 15 ps with the latch clocked at the
  registers' mean. The tree stage had them 0.048 ns ahead of the mean on
  placement wires, and sign-off of the first L25 read them 0.088 ns after it:
  ``scan_lockup_exit_5`` to ``scan_out[5]`` at -0.064 ns, with all eight
  ``scan_out`` ports short.
- **Clock fanout.** Antenna repair put four diodes on a clock net that drove five
  delay buffers of the balance, a fanout of 9 against the kit's 8 as the flow's
  report counts it. Sign-off's electrical check, which passed that lane, does not
  count the diodes.
- **BIST status.** Writing the test document found that a run aborted after the
  top's engine had finished read done 0, running 0 and aborted 0 (finding T1 of
  ``doc/design_review.rst``).

Changes
-------

- Before the tree is built, the registers and clock gates in each channel of the
  lane's RAM stack hang, for each clock net, on a buffer at the channel's east end
  (``channel_clock_*``: 17 buffers, 731 sinks), and the tree builder gives each
  such net a tree inside its channel. After it, a tree buffer or clock gate left in
  a channel while it drives pins outside moves to the channel's end, in up to four
  rounds (``flow/common/cts.tcl``). The top has no stacked RAMs, so its tree is
  built as before.
- The first ECO round moves each exit latch that the extracted wires put less than
  0.15 ns ahead of the mean to an earlier net of its branch near it, or shares a
  buffer of their own among those that no near net serves
  (``flow/common/eco.tcl``).
- Clock nets join the ECO rounds' fanout split.
- ``top_mbist_ctrl`` reports a run as aborted when it ended, after an accepted
  start, with not every engine done. The ``mbist`` bench run aborts a run 4,000
  cycles in by a software start and by a power fault, and checks that a run is
  still running 10,220 cycles after its start.
- The register arrivals are reported at global route.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - result
   * - S12 (scratch)
     - L24's routed lane: each clock pin's arrival on its routed wires against the
       placement estimate, and each clock net's routed length against its
       half-perimeter
     - analysis
     - late leaves traced to ``clknet_4_0_0_clk_regs`` (above); 37 clock nets
       routed at over 1.5 times their half-perimeter and 200 um beyond it
   * - S13 (scratch)
     - L24's tree, global route with clocks on Metal2 to Metal5 and on Metal2 to
       TopMetal1
     - global route
     - register spread 1.212 ns and 0.413 ns
   * - L25, first and second try
     - lane clocks on Metal2 to TopMetal1 (commit 06c4c17), the router's ceiling
       at TopMetal1
     - detailed route, stopped
     - the global router took the clock range as every net's ceiling and gave 196
       signal nets TopMetal1 guides over the RAMs (215 after repair). First try:
       the detailed router refused them (DRT-0155). Second try: 35,027, 20,197
       and 20,527 faults in three passes, 12,523 of them Metal4 shorts of those
       signals against the RAMs (``inst:u_ram2.u_macro``)
   * - S14 (scratch)
     - the channel clock buffers on L24's stitched lane
     - global route
     - register spread 0.672 ns; the parity entries' gates stood in the channel
       between RAMs 1 and 0 and fed registers north of RAM 0, 11 clock nets
       still crossing the stack
   * - L25, third try
     - the channel clock buffers and the channel-crossing moves (commit 8664c9c)
     - full sign-off
     - tree stage 2.872 to 3.480 ns on placement wires, global route 3.151 to
       3.622 ns (0.471 ns), detailed route extracted 2.898 to 3.426 ns; FAIL on
       ``scan_out`` (-0.064 ns, eight endpoints) and, in the flow, on one clock
       net with four diodes at fanout 9
   * - L25, fourth to seventh try
     - the exit latches' ECO move, judged from each net's driver within 150 um
       (fourth), with the arrival held within 0.1 ns of its aim and 300 um
       (fifth), with a buffer of its own from 400 um as well (sixth), and from
       each net's nearest pin (seventh)
     - first ECO round, stopped
     - fourth: seven latches on the clock port's delay chain, 2.7 ns ahead of
       the mean (flat skew would have failed by that much); fifth and sixth: no
       net found; seventh: two moved, none found for six. The shared buffer for
       the rest followed
   * - L25
     - the shared exit-latch buffer, clock nets in the fanout split (commits
       fc76fc1 and earlier)
     - full sign-off, recorded
     - SIGNOFF PASS (below)
   * - T22
     - the top on L25's views, with the BIST status change (commit fc76fc1)
     - full sign-off, recorded
     - SIGNOFF FAIL on port skew and on one gate-level start state (below)

Flow of L25
-----------

Each stage at the slow corner by the flow's constraints; the extracted figures are
the flow's own extraction (``logs/*_slack.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - clock tree
     - +0.045
     - +0.049
     - 3 channels, 17 channel buffers, 731 sinks moved; 58, 34, 18 and 6 clock
       cells moved to a channel's end in four rounds (the fourth round still moved
       six); 551 early leaves delayed; registers 2.872 to 3.480 ns on placement
       wires (L24: 2.594 to 3.021 ns)
   * - global route
     - +0.102
     - +0.050
     - no overflow; registers 3.151 to 3.622 ns (L24's tree: 1.212 ns of spread)
   * - detailed route, extracted
     - +0.083
     - +0.006
     - 15 minutes, clean after 7 passes; registers 2.898 to 3.426 ns
   * - ECO round 1, extracted
     - +0.030
     - +0.020
     - 33 RAM outputs and 10 ports buffered, three nets split for fanout (one a
       clock net); two exit latches moved to their leaf's parent net and six to a
       buffer from ``clknet_3_6_1_clk_regs``
   * - ECO rounds 2 and 3
     - +0.030
     - +0.020
     - nothing to mend
   * - sign-off
     - +0.008
     - +0.020
     - ``scan_lockup_exit_2`` to ``scan_out[2]``; sign-off's port budget counts
       from its own reference register

The lane's flow took 33 minutes from the floorplan at 8 threads, of which the
detailed route took 15 and the first ECO round 11. The channel buffers put about
0.5 ns more into the lane's insertion delay: the tree builder balanced the
channels' trees against the rest with chains of ``buf_16`` delay cells. The
routed registers spread over 0.572 ns (``destage_lane_slow.latency``: 2.681 to
3.253 ns behind the clock net's inputs, mean 2.880 ns; L24: 0.920 ns).

Flow of T22
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - clock tree
     - -0.145
     - +0.050
     - no RAM channels in the top; 12 buffers at the port (T21: 7) put the top's
       register mean at 4.266 ns against the lanes' 4.291 ns; after the tree the
       registers spread from 2.959 to 3.655 ns (99% at 3.613 ns), and the balance's
       40 late-leaf moves took the last to 3.800 ns; 21 late registers moved
   * - global route
     - +0.124
     - +0.070
     - no overflow; 124 RAM input diodes, 1,951 block diodes; registers 4.243 to
       5.321 ns on globally routed wires
   * - detailed route, extracted
     - +0.125
     - +0.017
     - 13 minutes
   * - ECO rounds 1 to 3, extracted
     - +0.398, +0.398, +0.398
     - +0.044, +0.045, +0.045
     - seven nets split for fanout in the first round

The top's flow took 36 minutes from synthesis at 8 threads, of which the detailed
route took 13 and the three ECO rounds 14.

Sign-off
--------

L25, recorded: **SIGNOFF PASS destage_lane: 28 passed.** Setup +0.008 ns (func and
mbist, ``scan_lockup_exit_2`` to ``scan_out[2]``), hold +0.020 ns, IR 0.342% VDD
and 0.363% VSS (4.35 mV), 61.7 mW, 607,089 um2 of cells (L24: 609,725), DRC 0, LVS
pass, coverage and mutants as in L24 (26 of 30 and 20 of 20; the lane's RTL did
not change).

T22, recorded: **SIGNOFF FAIL destage_top: 27 passed; failed: gatesim, clocks;
open: goals.** Setup +0.435 ns (func and mbist), hold +0.045 ns, IR 0.491% VDD
and 0.327% VSS, 296.6 mW, 520,130 um2 of the top's own cells, clock pin slew
56.3 ps, DRC 0, LVS pass, electrical pass, ``levels`` pass on L25's report,
coverage 99.0% and 98.2%, mutants 29 of 30 and 20 of 20. The two failures:

- ``clocks``, port skew in func and mbist at the slow corner: 0.540 ns against 0.5
  at ``u_sorter.u_merge.a_write_data[20]`` (4.408 ns against a mean of 3.868 ns),
  one of 784 port registers. The top's tree from the new synthesis spreads its
  registers further than T21's (0.725 ns in flat timing against 0.487 ns). On
  placement wires the tree builder left them at 2.959 to 3.655 ns, and the
  balance's late-leaf moves took the last to 3.800 ns.
- ``gatesim``, the final netlist: each of the twelve runs from random start state
  seed 1 stops at the first clock edge on ``lane_request``'s assertion in lane 2,
  "credit returned with none spent". The assertion is enabled outside the lane's
  reset only, so the lane's logic was not yet in reset at that edge, although
  the bench pulls ``rst_n`` low at 1 ns. The runs from seeds 2 and 3 and from all
  ones pass, as every run did on T21's netlist. In these runs the lanes are RTL
  beside the top's flattened netlist, which drives all four lanes' ``rst_n`` pins
  from one net, ``test_mode ? rst_n : held`` of the top's synchronizer. Where
  ``held`` starts at 0 the lanes' reset is low from the start, and their RTL
  registers take it only at the first clock edge, where the assertion sampled the
  random state from before it. A bench that held ``rst_n`` high for two edges
  before the power-on reset made its own port monitors fail on the random state in
  every gate-level run (partial sign-off runs of both levels) and was not kept. The
  bench now holds the design's assertions off for the first two edges of the
  power-on reset; with that, partial sign-off runs (``--only bench,gatesim``) on
  L25's and T22's netlists passed every item (24 of 24 at each level), and the
  pending row for it was removed.

The port skew is a row of ``signoff/pending`` now; it was added after the run had
started, so the run reads FAIL.

The worst setup and hold paths of each mode of L25 and T22 are in ``runs/paths``.

Own checks on L25 and T22
-------------------------

Run on these runs' netlists, layouts and sign-off outputs: ``make
scan-shift-lane``, ``scan-shift``, ``chain-lists``, ``mbist-netlist``,
``strict-antenna``, ``flat-sta``, ``targets``, ``handoff`` and
``handoff-check``. Each passed. ``make bench``, ``bench-fault`` (with the two new
cases), ``xcheck`` and ``mbist-port-b`` passed on the new RTL and bench before the
runs. Not run again on them: the fault cases of the gate-level and layout checks,
``sparse-batches``, ``depth-sweep`` and ``mutant-proofs``, whose inputs did not
change or which CI runs.

- Strict antenna deck: nothing over the allowance; 28 items within it in the top,
  20 in the lane.
- ``make targets``: utilization 56.04% (T21: 56.11%); hold buffers 3.87% of the
  lane's cells and 2.47% of the top's; scan chains of 780 to 782 flops; IR at 1.25
  times sustained power with both levels added 1.041% VDD and 0.863% VSS.
- ``make handoff-check``: 200 port-group rows and 24 insertions within tolerance;
  the largest view less netlist 0.110 ns (lane) and 0.255 ns (top) at slow.
- Flat timing (``make flat-sta``), L25 with T22:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - register skew (ns)
   * - func and mbist, slow
     - +0.301
     - +0.057
     - 0.772
   * - shift and capture, slow
     - +1.536 (reset wire)
     - +0.057
     - 0.772
   * - every mode, fast
     - +2.430
     - +0.006
     - 0.342

The skew runs from 3.635 ns at a register of lane 3 to 4.408 ns at
``u_sorter.u_merge.a_write_data[20]`` in the top. Each lane spreads over 0.545 ns,
the top over 0.725 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - L24 and T21
     - L25 and T22
   * - setup, level sign-off
     - lane +0.074 ns; top +0.308 ns
     - lane +0.008 ns; top +0.435 ns
   * - hold, level sign-off
     - lane +0.023 ns; top +0.066 ns
     - lane +0.020 ns; top +0.045 ns
   * - clocks
     - pass
     - lane pass; top port skew 0.540 ns against 0.5
   * - gate-level runs
     - pass
     - lane pass; top fails from one start state of four (passes in a partial
       run with the bench's power-on fix)
   * - electrical
     - pass
     - pass
   * - DRC, LVS, router markers, antennas (sign-off)
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - strict antenna deck
     - both clean
     - both clean
   * - IR, level shares
     - lane 0.358% VSS, 0.348% VDD; top 0.532% VDD, 0.342% VSS
     - lane 0.363% VSS, 0.342% VDD; top 0.491% VDD, 0.327% VSS
   * - flat timing, slow
     - skew 0.953 ns (fail); setup +0.343 ns; reset wire +1.114 ns
     - skew 0.772 ns; setup +0.301 ns; reset wire +1.536 ns
   * - utilization
     - 56.11%
     - 56.04%
   * - verdicts
     - lane PASS; top OPEN (goals)
     - lane PASS; top FAIL (clocks, gatesim), OPEN (goals)

Not checked or not closed
-------------------------

- The top's port skew (above, ``signoff/pending``). The gate-level fix was shown
  by partial runs only; no full recorded run of the top has been made with it.
- The lane's setup margin is +0.008 ns on an exit latch to ``scan_out[2]``.
- The tree stage's channel moves stop after four rounds with six cells still moved
  in the last; the routed lane's clock nets were not traced for a crossing after
  it.
- The locked die area goal stays 16.57 um2 below the outline (pending row).
- Top mutant 17 survives sign-off's draw (lane 0's march without reads); a
  scratch sign-off run with the bench's own RAM model and a planted port-B fault
  caught it.
