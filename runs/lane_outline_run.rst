L11 to L19: the lane on the 56% outline
=======================================

These runs took the lane from the new floorplan to a routed GDS with the ECO
stage in the chain. Every run used 4 threads. Runs L11 to L16 stopped at the
stage given, L17 and L19 are full runs of the committed flow, and L18 was an
ECO on a scratch copy of L17's routed database.

What changed before them
------------------------

- Outline. The lane's core grew from 888.00 x 1,848.42 um to 960.00 x
  2,079.00 um (strap pitch 77.28 um), so that the top's core of 3,994 x
  2,480 um holds the first full runs' 5.49 mm2 at 56%.
- Margins. The lane keeps its routing out of its north and south margins but
  for a corridor at each pin, and its abstract obstructs all four margins
  (run T12's LVS and DRC faults at the lanes' edges).
- Parasitics. The flow estimates and extracts with sign-off's corners: 1.12
  and 0.88 times the capacitance and 20 ohms per cut on Via1 to Via4. Run
  L10's flow had read +0.03 ns where sign-off read -0.58 ns.
- Views. The lane's Liberty views are written with its clock tree
  propagated. Run L10's views had ideal clocks, so the setup arc at
  ``flash_tready`` read 2.75 ns where the tree makes it 0.96 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - result
   * - L11
     - margin obstructions made in the floorplan
     - placement (failed)
     - PSM-0069: the top row's cells lost VSS once the grid met the
       obstructions; they now come after the grid
   * - L12
     - obstructions on all four margins
     - global route (failed)
     - 163 overflows (Metal2 31, Metal4 124, Metal5 8) in the west margin
       beside the RAM stack; the west and east margins now stay open to the
       lane's router
   * - L13
     - a buffer of its own for each clock sink over 100 um from its driver
       (338 buffers)
     - global route, stopped in detailed route
     - setup -0.860 ns (exit lockup latches clocked 1.0 ns after the mean),
       hold -0.401 ns at the slow corner (a capture clock 1.3 ns late)
   * - L14
     - far sinks moved to the nearest leaf of their branch (372 moved, 115
       left)
     - clock tree (stopped)
     - setup -1.565 ns, hold -1.662 ns before repair
   * - L15
     - no sink moves; trunk buffers every 100 um instead of 200 um; lockup
       latches clocked ahead of any clock gate
     - detailed route (stopped)
     - setup +0.044 ns and hold +0.034 ns at global route, no overflow;
       detailed route held 29 shorts from the 3rd pass on, where wires down
       the pin corridors met the grid's via stacks on the outer rows' VSS
       rails
   * - L16
     - L15 with registers on trunk nets moved to leaves (305 moved,
       scratch)
     - global route
     - setup -0.394 ns, hold -0.373 ns; rejected
   * - L17
     - margin obstructions 2 um off the core; the serializer's parity gate
       moved up the tree
     - full sign-off
     - 0 router violations after 17 passes and one antenna round (1,654 s);
       sign-off setup -0.077 ns at 3 endpoints, 17 slew and 3 capacitance
       misses, 8 clock pins over 150 ps; DRC and LVS pass
   * - L18
     - ECO stage on L17's routed database (scratch)
     - final
     - first try took the RAMs' 759 nets for changed; with fixed cells kept,
       17 nets rerouted to 0 violations in 5 passes, setup +0.106 ns, hold
       +0.026 ns by the flow's extraction
   * - L19
     - ECO stage in the chain: port buffers, buffers for clock pins over
       0.22 ns at the slow corner, repair with 20% margins, resized cells free
       to move, up to two antenna rounds
     - full sign-off
     - see below
   * - L20
     - L19's ECO with one antenna round of one iteration (scratch)
     - final
     - setup +0.009 ns, hold +0.026 ns, no slew or capacitance miss by the
       flow's extraction; one antenna violation by the flow's check

Clock tree
----------

The tree builder balances gated branches coarsely. At the clock tree stage of
L15 the lane's 5,370 flops had their clock between 2.315 and 3.464 ns at the
slow corner (placement parasitics), and the last 130 were the serializer's
parity word behind one clock gate, 0.63 ns later than the mean. Moving that
gate's clock pin to the tree's first net brought the range to 2.315 to
3.081 ns, with 1% and 99% points at 2.456 and 2.961 ns. Giving far sinks a
buffer or another leaf instead (L13, L14, L16) upset the tree's balance by
far more than it gained in slew.

Eight clock pins of the parity entries' gated branches still see
over 150 ps at the typical corner in L17. The ECO stage buffers the clock
pins that exceed 0.22 ns at the slow corner.

ECO
---

The ECO stage repairs at sign-off's corners on the extracted wires and routes
again only the nets whose pins moved or changed. In L17's sign-off it took
a21oi and o21ai gates whose routed wires came out longer than global routing
had them (an ``o21ai_1`` at 2.1 ns on the worst path). Its earlier version
counted every fixed cell as changed, so it unrouted the RAMs' 759 nets, and
its detailed route never converged. It also locked resized cells in place,
which overlapped their neighbours, and left the scan ports without buffers.

The ECO of run L19 buffered 11 ports whose nets met logic directly (the scan
ports, which stitching puts on the chains' end cells) and 4 clock pins, added
24 buffers and resized 7 cells, and rerouted 64 nets to no violations. Its
first antenna round left one violation, and its second legalized every cell
again (the diamond search counted all 23,542) and needed 30 detailed-route
passes from 4,318 violations. The flow's extraction read setup +0.091 ns
before that round and -0.115 ns after it. Run L20, a scratch copy of the ECO
with a single antenna round of one iteration, as the router's warning
GRT-0121 asks for on routed wires, came out at +0.009 ns with one antenna
violation. The committed stage is L19's, since the top was built on its
views.

Sign-off of L19
---------------

``signoff run signoff/destage_lane.toml --record`` on the final database and
GDS of L19 (24 checks pass; antenna fails; slack, clocks and electrical are
open):

::

  PASS  drc          3 of 3 items passed, 738 s
  PASS  lvs          10 of 10 items passed, 254 s
  PASS  equiv, rtl, gatesim, bench, coverage, mutants, crossings, power, ir, routing, placement
  FAIL  antenna      10 nets break an antenna rule: _02583_ on Metal3 at fanout6106/A (ratio 243.83,
                     at most 200.00), _06759_ on Metal3 at _10729_/A_N (ratio 337.25) and 8 more
  OPEN  slack        setup/func/slow_1p08V_125C: -0.11485 ns, u_parity.read_pointer[0]$_DFFE_PN0P_/Q
                     to u_serializer.parity_word[4]$_DFF_P_/D; 1 of 11353 endpoints miss
  OPEN  electrical   slew/func/slow_1p08V_125C: 9 pins over; worst _11087_/A_N 3.232 ns (at most 2.507)
  OPEN  clocks       slew/func/typ_1p20V_25C: 258.38 ps (at most 150),
                     u_parity.g_entry[3].stored[105]$_DFF_P_/CLK; 12 of 5380 pins over

The sign-off of L17, before the ECO stage, read setup -0.077 ns at 3
endpoints, 17 slew and 3 capacitance misses and 8 clock pins over 150 ps,
with antenna, DRC and LVS clean.

.. list-table::
   :header-rows: 1

   * - figure
     - L10 (first full run)
     - L17
     - L19
   * - setup, slow corner
     - -0.581 ns, 24 endpoints
     - -0.077 ns, 3 endpoints
     - -0.115 ns, 1 endpoint
   * - hold, fast corner
     - -0.004 ns
     - passes
     - passes
   * - slew and capacitance misses
     - 17 and 13
     - 17 and 3
     - 9 and 0
   * - clock pins over 150 ps (typical)
     - 18
     - 8
     - 12
   * - antenna
     - clean
     - clean
     - 10 nets
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - cells and RAMs over the lane's core
     - 73.6% of 1.641 mm2
     - 62% of 1.996 mm2 (flow's report)
     - 62% of 1.996 mm2 (flow's report)

Not run on L17 and L19: the stricter antenna deck that the kit's notes give
for nets that cross a block's edge.
