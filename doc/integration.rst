Integration notes
=================

The destage engine is delivered as one hard macro, ``destage_top``. It contains the
lane hard macro, ``destage_lane``, placed four times (``u_lane0`` to ``u_lane3`` from
west to east), so the chip places ``destage_top`` only.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - ``destage_top`` die
     - 4,014.24 x 2,525.04 (1.59:1, 10.14 mm2)
   * - ``destage_top`` core
     - 3,994.08 x 2,479.68
   * - ``destage_lane`` die
     - 980.16 x 2,101.68
   * - lane pitch (thirteen TopMetal1 strap pitches of 77.28 um)
     - 1,004.64
   * - channel between lanes
     - 24.48

These are the sizes of the flow's floorplan. The core is sized for 56%
utilization once routed, from the area that the first full runs measured (see the
floorplan in the `specification`_). The outline is fixed at RTL freeze. The read
port, ``cmd_``, ``log_`` and ``clk`` are on the north edge, each flash stream on
the south edge under its lane, and the TAP, ``bsr_``, scan, ``power_fault`` and
``rst_n`` on the west edge beside the top band.

Power
-----

- The lane's supply pins are its TopMetal1 straps over its full height, 24 um
  wide at a pitch of 77.28 um, with VDD and VSS 38.64 um apart. The top overlays
  them with its own TopMetal1 straps.
- The block's supply pins are two TopMetal1 bars, 12 um wide, across the width
  of the straps: VDD in the north margin and VSS in the south margin, each 5 um
  from the core. One TopMetal1 layer cannot carry both rails across each other's
  straps, so the VDD straps reach only the north bar and the VSS straps only the
  south bar, and each lane strap is fed from one end.
- TopMetal2 belongs to the chip. The chip lands five taps per rail on these bars,
  so the five VDD taps are on the north bar and the five VSS taps on the south
  bar. Sign-off assumes them at the positions below, at a tenth, three tenths,
  half, seven tenths and nine tenths of the die's width.
- The chip's TopMetal2 must keep 5 um between lines where one is wider than 5 um and
  they run side by side for over 50 um (the kit's TM2.bR), straps and rings
  included.
- The block's static drop limit of 2% per rail at 1.25 times sustained power is
  counted from the taps and is used up inside the block (1.1% in the top and 0.5% in
  the lane at sustained power). The drop in the chip's grid up to the taps is the
  chip's own budget.

.. list-table:: Supply taps in the block's coordinates
   :header-rows: 1

   * - rail
     - bar centre y (um)
     - tap x (um)
   * - VDD
     - 2,513.36
     - 401.42, 1,204.27, 2,007.12, 2,809.97, 3,612.82
   * - VSS
     - 11.68
     - 401.42, 1,204.27, 2,007.12, 2,809.97, 3,612.82

Test access
-----------

- The boundary register belongs to the chip. The TAP selects it for EXTEST and
  SAMPLE/PRELOAD and drives it through the ``bsr_`` controls, which change on the
  falling edge of ``tck``. Its serial output returns on ``bsr_tdo``.
- ``tdi`` goes to the boundary register directly at chip level, as well as to the
  block.
- The ``IDCODE`` parameter (default 0x10001001) carries a manufacturer field in bits
  11:1 that the chip sets to its own code. Version and part number can be set in the
  same parameter.
- In the scan modes the tester drives ``clk`` at 25 MHz, and the 32 chains are on
  ``scan_in`` and ``scan_out``. Chain i starts in lane i div 8 and ends in the
  top, where a buffer after a flop on the rising edge of ``clk`` drives
  ``scan_out[i]``. The TAP instruction codes are in the `interface`_ document.
  Chain lists and the scan and BIST simulation results go to the test house with
  the views below.

Read port latency
-----------------

A lane completes a stripe every 2,560 cycles only if its flash stream never idles,
and at the built egress depth of 10 that holds only while the memory answers fast
enough. We count the read latency from the cycle in which a burst's address is
accepted on ``rd_ar`` to the cycle in which its first beat is valid on ``rd_r``. The
specification's workload assumes 16 cycles.

At depth 10 the 2,560-cycle stripe holds with no flash idle up to a read latency
of 21 cycles. At 22 cycles lane 2's flash stream idles for 2 cycles with ``tready``
high once in the four-batch workload, although ``stripe_cycles`` stays 2,560. The
chip's interconnect and memory must therefore return the first beat of a burst
within 21 cycles. The run at 22 cycles is a listed miss in
``tests/depth_sweep.misses``, and ``make depth-sweep`` runs 21 and 22 cycles at
every depth.

The figures come from the workload with four batches, seed 1, ``rd_arready`` high
and bursts returned in order, run with
``SWEEP_DEPTHS=10 SWEEP_LATENCY="16 17 18 19 20 21 22" tests/depth_sweep.sh``.

.. list-table:: Depth 10 against read latency
   :header-rows: 1

   * - read latency (cycles)
     - ``stripe_cycles``
     - flash idle with ``tready`` high
     - bench
   * - 16 to 21
     - 2,560
     - none
     - passes
   * - 22
     - 2,560
     - 2 cycles on lane 2
     - fails (listed miss)

Descriptor table
----------------

The controller that writes the descriptor table must keep it dense. Every batch of
256 descriptors that another batch follows must contain at least 11 whole stripes
once invalid and duplicate descriptors are left out. Only the last batch may hold
fewer, so invalid entries are best moved to the end of the table or left out of
``DESC_COUNT``. The `specification`_ derives this bound under Throughput. A sparser
table loses no data, but the lanes idle until the next batch arrives, which
lengthens the destage that the battery must hold up.

Resets and the power-fault input
--------------------------------

The rules are those of the `interface`_ document. For the chip they mean:

- ``rst_n`` must be low for at least 8 ``clk`` cycles, and ``clk`` must run during
  that time. Its assertion may be asynchronous, and its release is synchronized
  inside.
- ``rst_n`` must also reset the read port's interconnect and memory, so that bursts
  outstanding at the reset are discarded outside the engine. The chip must confirm
  that 8 cycles are enough for them.
- A core reset stops the flash and log streams where they are, without ``tlast``.
  The flash controllers and the log receiver must be reset with the engine or drop
  a partial segment or record.
- After a core reset every register is 0 and the engine is disarmed. The controller
  must send ``ARM`` again before a power fault can start a destage.
- ``trst_n`` must be low for at least one ``tck`` period, with ``tms`` high while it
  is released. It resets the TAP only.
- ``power_fault`` is asynchronous and needs no timing. It is synchronized and
  filtered inside, so a level that lasts less than 16 ``clk`` cycles is ignored.

Hand-off views
--------------

``make handoff`` builds the views of each level from its routed database into its
own folder, ``build/handoff/destage_lane/`` and ``build/handoff/destage_top/``. The
SDC files are each mode's constraints as the timer resolves them on the routed level
at the slow corner, so the port budgets hold numbers. The source constraints are in
``constraints/``. The chain lists (``LEVEL_chains.txt``) go with them.

.. list-table::
   :header-rows: 1

   * - view
     - file (LEVEL is the level's name)
     - source
   * - GDS
     - ``LEVEL.gds``
     - routed and filled layout
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the routed block at each corner, with its clock tree
       propagated
   * - netlist
     - ``LEVEL.v``
     - final netlist with scan and lockup latches
   * - SPEF
     - ``LEVEL.spef``, ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - extracted parasitics of the routed block, nominal and with sign-off's
       capacitance scale of each corner (1.12 and 0.88)
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.capture.sdc``,
       ``LEVEL.mbist.sdc``
     - constraints by mode, with the port budgets of the specification
   * - clock latency (lane only)
     - ``destage_lane_slow.latency``, ``destage_lane_typ.latency``,
       ``destage_lane_fast.latency``
     - mean, earliest and latest ``clk`` arrival at the lane's registers behind
       its clock pin, from the same sessions as the Liberty views

The top's tree clocks the lanes' pins early by the lane's own latency. It builds the
top's registers behind a chain of buffers at the clock port until their mean arrival
at the slow corner comes within 0.06 ns of the lanes' registers, which are the lanes'
pins plus the mean of ``destage_lane_slow.latency``. A chip that places the lanes
itself must do the same, since the skew across lanes and top is held to 0.8 ns.

The reset wire has 8 ns from the top's ``rst_n`` port to every register. The top's
constraints give 3.5 ns of it to the lanes' ``rst_n`` pins and the lane's give
4.5 ns from its pin. The lane's views are written in the functional mode, where
``rst_n`` ends at the lane's synchronizer, so their check at that pin credits the
lane's clock insertion (a setup time of about -1.35 ns at the slow corner). A chip
that times the 3.5 ns against the views must take that credit off, as the top's
flow constraints do, or the scan modes' reset wire runs over its 8 ns.

The lane's LEF obstructs its core and all four margins on Metal1 to Metal5. In the
north and south margins, which the lane's own routing keeps clear, it leaves a
corridor 1.2 um wide on Metal4 from each pin to the core and a 1 um strip along the
edge on the other layers. The west and east margins carry the lane's own wires.
The lane routes no signals on TopMetal1, where only its straps stand, as pins.

Open
----

Both levels are routed to GDS on the present outline (run L24 for the lane, T21
for the top) and have been through a whole sign-off run. The lane is signed off;
the top is open on the locked die area goal alone. These items are open, each with
its figure and cause in ``signoff/pending``:

- Flat timing of the whole die has 0.953 ns of register skew at the slow corner,
  against 0.8, set by the lanes' RAM channel leaves. Setup, hold and the reset wire
  in the scan modes pass.
- The chip has to confirm the reset length of its read interconnect and memory, and
  choose the ``IDCODE`` manufacturer field.

.. _specification: specification.rst
.. _interface: interface.rst
