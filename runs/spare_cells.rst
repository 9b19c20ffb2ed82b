Spare cells and the metal-set IDCODE
====================================

Release 1.1 had no spare cells, and its ``IDCODE`` was a synthesis parameter, so
no late fix or new ``IDCODE`` could be made in metal alone. We added spare cells
to both levels, took IDCODE bits 31 to 1 from metal-set tie cell pairs, and made
two development runs of the whole flow: L33 and T30 at ``3cb036b`` with the
fixes up to ``8623fe8``, and L34 and T31 at ``eb0b947``.

Spare cells
-----------

The spare stage (``flow/common/spares.tcl``) runs on the clock tree stage's
database and saves ``4_spares.odb``, from which global routing starts. Every cell
of the tree stage keeps its place, so the tree stage of L34 is release 1.1's
exactly (the same database, byte for byte).

- Each group holds one cell of each family that the level's logic uses most,
  counted without the clock tree: ``inv_1``, ``nand2_1``, ``nor2_1``,
  ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xnor2_1``, the two most used buffers
  (``buf_2`` and ``buf_8`` in the lane, ``buf_2`` and ``buf_16`` in the top), a
  reset scan flop ``sdfrbpq_1`` and a spare ``tiehi``. Three ``tielo`` cells
  hold the group's 22 inputs, eight at most each (the kit's fanout limit), and
  every output is open. The flop's clock, reset, data and scan pins are tied
  low, so it is off the clock tree and out of the chains.
- The group centres come from k-means over the level's registers, seeded by
  farthest points, each moved to the nearest point with a group's area free in
  the 30 um around it. Groups are added until every register has a centre within
  140 um. The RAM and block halos, which hold the narrow channels between
  stacked RAMs, and a 30 um band along each edge with pins take no spare.
- The lane's two wide channels between its RAM pairs carry rows of the parity
  path's logic, whose registers lie up to 690 um from any point outside them,
  so spares stand there as that logic does.
- Only the spares move in legalisation, with the keep-out blocked. The stage
  stops if a group spreads over 80 um, a spare stands in the keep-out or a
  register lies over 150 um from every group's centroid.
- The spares and their tie nets are do-not-touch, so no later repair sizes or
  removes them.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of the cells
     - spare area
     - farthest register
   * - lane, L34
     - 42
     - 588
     - 2.50%
     - 8,230 um2
     - 130.7 um
   * - top, T31
     - 33
     - 462
     - 2.27%
     - 7,185 um2
     - 140.4 um

The figures are the spare stage's. ``make targets`` gives the share over the
final cells, fill and antenna cells aside (2.25% and 2.16% on L33 and T30).
The lane needs more groups than 2% would give because its registers lie in
three separated areas.

.. image:: destage_lane_spares.png
   :alt: lane with its spare groups

The lane of run L34 at the spare stage, with the spares in orange.

Metal-set IDCODE
----------------

Each of bits 31 to 1 is a ``metal_bit`` with a tie-high and a tie-low cell
(``u_tap.g_idcode[N].u_bit.u_one`` and ``u_zero``). ``prepare_netlist`` marks
both do-not-touch before tie fanout repair, the placement stage's tie sharing
passes over them, and the top's power grid stage joins them to the supplies,
which ``global_connect`` does not do for do-not-touch cells. The spare stage
places the open cell of each pair beside its partner (31 cells in T31), and
``make targets`` reads the value from the wiring (0x10001001 on T30).

The first form of ``metal_bit`` took a constant under ``ifdef SYNTHESIS`` for
simulation. Sign-off's design check refuses tool switches, so the RTL now
instantiates the cells for every tool, and ``tb/cells/sg13g2_tie.v`` models them
for the project's own simulations. The top's synthesized netlist is the same
byte for byte.

Clock chain of the top
----------------------

Release 1.1's top lost 0.198 ns of setup against release 1.0 on its worst
path, ``flash2_tready`` to ``u_lane2``. The input budget counts from the top
registers' mean clock, which came 0.349 ns later in T29 than in T24. The tree
stage adds buffers at the clock port until the top's registers come within half
a buffer of the lanes' on placement estimates. T29 stopped 0.052 ns before
the lanes there, but on routed wires its registers came 0.104 ns after them,
since the power work's ``buf_8`` tree is slower routed than estimated. The
lane's capture setup in its view grew too (0.059 to 0.232 ns).

The first ECO round now measures both means on the routed wires and takes
buffers off the chain's end while the top stays more than half a buffer after
the lanes. In T31 the top's registers came 0.248 ns after the lanes' routed,
and two buffers came off:

.. code-block:: text

   clock chain: lanes' registers 4.165 ns, top's 4.413 ns
   clock chain: lanes' registers 4.165 ns, top's 4.250 ns
   clock chain: lanes' registers 4.165 ns, top's 4.150 ns
   clock chain: 2 buffers removed

Scan stitch in the lane's ECO
-----------------------------

``make targets`` failed on L33 (``scan-stitches``): the first ECO round upsized
``u_serializer.beat[56]``, and legalisation moved it 60 um, past a spare group
that held the room beside it, so its stitch to
``u_parity.g_entry[3].stored[25]`` grew from 146.2 to 169.6 um against 150.
Release 1.1 made the same upsize in place. The ECO rounds now return a resized
register that legalisation moves over 10 um to its old size and place. In L34
each of the first two rounds returned one register, and the third found
nothing to mend.

Results
-------

Figures are sign-off's, at the slow corner for setup and the fast corner for
hold, over every mode.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, L32
     - lane, L34
     - top, T29
     - top, T31
   * - verdict
     - PASS
     - PASS (recorded)
     - PASS
     - PASS (recorded)
   * - setup WNS, ns
     - +0.084
     - +0.078
     - +0.252
     - +0.293
   * - hold WNS, ns
     - +0.033
     - +0.021
     - +0.025
     - +0.026
   * - port register spread, slow, ns
     - 0.232
     - 0.214
     - 0.296
     - 0.231
   * - clock pin slew, typical, ps
     - 53.7
     - 50.4
     - 75.5
     - 82.2
   * - power, mW (top with four lanes)
     - 58.281
     - 58.263
     - 266.464
     - 266.423
   * - IR drop VDD, VSS
     - 0.321%, 0.350%
     - 0.329%, 0.349%
     - 0.461%, 0.311%
     - 0.473%, 0.317%
   * - cell area, um2
     - 625,030
     - 632,349
     - 494,791
     - 499,903
   * - hold buffers, share of cell area
     - 7.36%
     - 7.12%
     - 2.77%
     - 2.46%

With both levels (``make flat-sta``, ``make targets`` and the strict antenna deck
on L32 and T29, then on L34 and T31):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - L34 and T31
   * - flat setup, slow, func
     - +0.184 ns
     - +0.147 ns
   * - flat hold, fast, every mode
     - +0.019 ns
     - +0.002 ns
   * - flat register skew, slow and fast
     - 0.769 and 0.331 ns
     - 0.656 and 0.334 ns
   * - IR drop at 1.25 times sustained power, VDD and VSS
     - 0.977% and 0.826%
     - 1.003% and 0.833%
   * - utilization of the top's core
     - 56.51%
     - 56.85%
   * - strict antenna items within the allowance, lane and top
     - 8 and 16
     - 20 and 30
   * - longest scan stitch without a lockup latch
     - not recorded
     - 149.0 um

The global route figures show the insertion before detailed routing: the lane's
setup after repair was +0.213 ns against -0.001 in L32, and the top's +0.110
against +0.022 in T29, with hold +0.053 and +0.062 ns.

Runs L33 and T30
----------------

L33 gave SIGNOFF PASS (recorded) with setup +0.076 ns, hold +0.025 ns and
58.273 mW. T30 failed sign-off's design check on the ``ifdef SYNTHESIS`` and its
levels check, since ``metal_bit.sv`` had changed after the lane's run; the other
28 checks passed, with setup +0.285 ns, hold +0.024 ns and 266.429 mW. Its
``make targets`` failed on the lane's stitch above.

Own checks on L34 and T31
-------------------------

``make own-checks`` in the checkout of ``eb0b947`` ended with OWN CHECKS PASSED,
every fault case failing as it must: scan shift on both final netlists, the chain
lists, MBIST through the TAP on the final netlists (10,314 cycles), the port-B
and March C- runs, flat timing, the targets with their 13 fault cases, the strict
antenna deck, the hand-off views and their check, the clock channels, the
survivor tests and the random starts. The share of spares in the final cells
is 2.25% in the lane and 2.16% in the top there.

The flat hold margin fell to +0.002 ns, on a scan stitch inside lane 1 at the
fast corner (``u_flash_out.skid_data[63]`` to ``flash_tdata[54]``), where the lane
alone reads +0.021 ns. The longest scan stitch is 1 um under its limit. Both
are thin, and no step of the flow holds a margin on either.
