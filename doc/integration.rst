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
floorplan in the `specification`_). The outline is fixed at RTL freeze.

Pins
----

Every signal pin is a 0.2 um wide shape on the block's edge. The tables give the
pins as the LEF abstracts place them, which ``make handoff-check`` reads back.
Each flash stream of the top lies under its own lane, ``flash0_`` under
``u_lane0`` in the west quarter and so on to ``flash3_`` in the east quarter.

.. list-table:: ``destage_top`` pins
   :header-rows: 1

   * - port group
     - side
     - layer
     - pins
   * - ``clk``, ``rd_``, ``cmd_``, ``log_``
     - north
     - Metal4
     - 395
   * - ``flash0_`` to ``flash3_``
     - south
     - Metal4
     - 284
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``bsr_``,
       ``scan_``, ``rst_n``, ``power_fault``
     - west
     - Metal3
     - 79
   * - ``VDD``, ``VSS``
     - north and south margins
     - TopMetal1
     - one bar each

.. list-table:: ``destage_lane`` pins
   :header-rows: 1

   * - port group
     - side
     - layer
     - pins
   * - ``flash_``
     - south
     - Metal4
     - 71
   * - every other signal (``clk``, ``rst_n``, ``rdat_``, ``rdreq_``, ``job_``,
       ``cpl_``, ``lane_ready``, ``mbist_``, ``scan_``, ``test_mode``)
     - north
     - Metal4
     - 397
   * - ``VDD``, ``VSS``
     - straps over the full height
     - TopMetal1
     - 39 and 36 shapes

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
- In the top's LEF and routed database the VDD bar runs from y = 2,507.36 to
  2,519.36 um and the VSS bar from 5.68 to 17.68 um, both from x = 20.16 to
  3,985.44 um, the outer edges of the first and last straps.
- TopMetal2 belongs to the chip. The chip lands five taps per rail on these bars,
  so the five VDD taps are on the north bar and the five VSS taps on the south
  bar. Sign-off assumes them at the positions below, at a tenth, three tenths,
  half, seven tenths and nine tenths of the die's width, and the static drop
  figures hold only for taps there.
- The block draws nothing on TopMetal2. The GDS of run T32 (release 1.2) has no
  shape on GDS layer 134 (TopMetal2) against 50,101 on layer 126 (TopMetal1), and
  the lane's GDS of run L35 none against 5,192. Neither LEF has a TopMetal2 pin or
  obstruction. ``make handoff-check`` counts the shapes again on every run.
- The chip's TopMetal2 must keep 5 um between lines where one is wider than 5 um and
  they run side by side for over 50 um (the kit's TM2.bR), straps and rings
  included. Since the block has no TopMetal2, that spacing is the chip's alone.
- The block's static drop limit of 2% per rail at 1.25 times sustained power is
  counted from the taps and is used up inside the block (1.1% in the top and 0.5% in
  the lane at sustained power). The drop in the chip's grid up to the taps is the
  chip's own budget.

Sustained power
---------------

Sign-off's power check of release 1.2 (runs L35 and T32) reads 266.49 mW for
``destage_top`` in the sustained window of the workload, each lane counted at its
own 58.26 mW. That is the draw that the recorder's hold-up battery must supply while
all four lanes stream. Release 1.1 read 266.46 mW and release 1.0 296.60 mW.

.. list-table:: Sustained power of release 1.2 by sign-off's groups (mW)
   :header-rows: 1

   * - group
     - ``destage_lane`` (L35)
     - ``destage_top`` own (T32)
   * - clock
     - 12.671
     - 9.534
   * - sequential
     - 12.326
     - 9.377
   * - combinational
     - 8.974
     - 14.441
   * - RAMs
     - 24.292
     - 0.087
   * - total
     - 58.263
     - 33.440 (266.490 with the four lanes)

A lane's RAMs are its four parity RAMs (6.07 mW each). The top's own RAM figure
is that of its sort and log RAMs, which sustained destage hardly uses. The battery
is best sized by the sustained window, since the whole workload run averages about
7% less (an estimate). The clock gates that lowered the figure stop a bank's clock
only in the cycles in which it keeps its value (the specification's Clocks section),
so a workload that loads those banks more often draws more in the clock group.

Power feed points
-----------------

Sign-off's static drop check feeds each rail at the five taps, each as a square
on TopMetal1 as wide as the shape under it, so every tap is a 12 um square across
its bar. The table gives each tap against the bars and straps of run T23's routed
database. Every tap lies on its bar's centre line, 6 um from either edge. The
VDD straps run on 5.68 um past the north bar to the die's edge, and the VSS
straps 5.68 um past the south bar, so a square that lies on a strap ends that far
short of the strap's end.

.. list-table:: Supply taps in the block's coordinates (um)
   :header-rows: 1

   * - rail
     - x
     - y
     - layer
     - shape
     - to the bar's west end
     - to the bar's east end
     - strap under the square
     - square
   * - VDD
     - 401.42
     - 2,513.36
     - TopMetal1
     - VDD bar
     - 381.26
     - 3,584.02
     - 0.86 um of the strap at x = 406.56 to 430.56
     - wholly on the bar
   * - VDD
     - 1,204.27
     - 2,513.36
     - TopMetal1
     - VDD bar
     - 1,184.11
     - 2,781.17
     - 5.09 um of the strap at x = 1,179.36 to 1,203.36
     - wholly on the bar
   * - VDD
     - 2,007.12
     - 2,513.36
     - TopMetal1
     - VDD bar
     - 1,986.96
     - 1,978.32
     - none
     - wholly on the bar
   * - VDD
     - 2,809.97
     - 2,513.36
     - TopMetal1
     - VDD bar
     - 2,789.81
     - 1,175.47
     - all of it, on the strap at x = 2,802.24 to 2,826.24, 7.73 and 16.27 from
       its edges
     - wholly on the bar and the strap
   * - VDD
     - 3,612.82
     - 2,513.36
     - TopMetal1
     - VDD bar
     - 3,592.66
     - 372.62
     - none
     - wholly on the bar
   * - VSS
     - 401.42
     - 11.68
     - TopMetal1
     - VSS bar
     - 381.26
     - 3,584.02
     - none
     - wholly on the bar
   * - VSS
     - 1,204.27
     - 11.68
     - TopMetal1
     - VSS bar
     - 1,184.11
     - 2,781.17
     - none
     - wholly on the bar
   * - VSS
     - 2,007.12
     - 11.68
     - TopMetal1
     - VSS bar
     - 1,986.96
     - 1,978.32
     - all of it, on the strap at x = 1,990.80 to 2,014.80, 16.32 and 7.68 from
       its edges
     - wholly on the bar and the strap
   * - VSS
     - 2,809.97
     - 11.68
     - TopMetal1
     - VSS bar
     - 2,789.81
     - 1,175.47
     - none
     - wholly on the bar
   * - VSS
     - 3,612.82
     - 11.68
     - TopMetal1
     - VSS bar
     - 3,592.66
     - 372.62
     - 5.14 um of the strap at x = 3,613.68 to 3,637.68
     - wholly on the bar

No square reaches the end of a bar or a strap, so every tap stays at the chip's
position. In the solver's mesh each strap joins its bar, and no TopMetal1 segment
of either rail is longer than 20 um, so the fault that the lane showed with a
square on a strap's end is absent here. The sign-off ir run at commit ``1398447``
on run T23's layout read 0.490% on VDD and 0.355% on VSS, and release 1.0's run
T24, whose layout is T23's, read the same. Release 1.1 builds the top's floorplan
and grid with the same scripts as release 1.0, and so does release 1.2. ``make
handoff-check`` reads the same two bars from T32's LEF, and sign-off's ir run of
T32 reads 0.440% on VDD and 0.317% on VSS (T29 of release 1.1: 0.461% and
0.311%).

Test access
-----------

- The boundary register belongs to the chip. The TAP selects it for EXTEST and
  SAMPLE/PRELOAD and drives it through the ``bsr_`` controls, which change on the
  falling edge of ``tck``. Its serial output returns on ``bsr_tdo``. The ``bsr_``
  pins are timed against ``tck`` with 16 ns outside (Port budgets), so the
  boundary register samples the controls on the next rising edge of ``tck``.
- ``tdi`` goes to the boundary register directly at chip level, as well as to the
  block.
- ``IDCODE`` reads 0x20001001 in revision 1.3. Its bits 31 to 1 are wired in metal in the
  delivered GDS, so the chip sets its manufacturer field (bits 11:1), and the
  version at each metal revision, with the block's metal-only ECO stage (Metal
  revisions). A new ``IDCODE`` parameter alone changes only the RTL.
- In the scan modes the tester drives ``clk`` at 25 MHz, and the 32 chains are on
  ``scan_in`` and ``scan_out``. Chain i starts in lane i div 8 and ends in the
  top, where a buffer after a flop on the rising edge of ``clk`` drives
  ``scan_out[i]``. The TAP instruction codes are in the `interface`_ document.
  Chain lists and the scan and BIST simulation results go to the test house with
  the views below.

Port budgets
------------

Each budget is the input or output delay outside the block, counted from the
block's own register nearest the mean ``clk`` arrival (``tck`` for the JTAG group),
with a minimum of 0 ns for hold. Uncertainty is 0.25 ns for setup and 0.05 ns for
hold, with 5% OCV. The inputs are driven by ``sg13g2_buf_4`` and the outputs load
10 fF. ``scan_en`` is a constant in every mode.

.. list-table:: ``destage_top`` budgets by mode (ns)
   :header-rows: 1

   * - port group
     - ``func``, ``mbist`` (``clk`` 8.333)
     - ``shift``, ``capture`` (``clk`` 40)
   * - ``rd_``
     - 3.75
     - 16
   * - ``cmd_``, ``log_``
     - 3.3
     - 16
   * - ``flash0_`` to ``flash3_``
     - 4.2
     - 16
   * - ``scan_in``, ``scan_out``
     - 3.33
     - 16
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``bsr_`` (``tck`` 40)
     - 16
     - 16
   * - ``rst_n``, ``power_fault``, ``trst_n``
     - 8 to every register, no hold check
     - 8 to every register, no hold check

.. list-table:: ``destage_lane`` budgets by mode (ns)
   :header-rows: 1

   * - port group
     - ``func``, ``mbist``
     - ``shift``, ``capture``
   * - ``rdat_``, ``rdreq_``, ``job_``, ``cpl_``, ``lane_ready``, ``mbist_``
     - 4.17
     - 20
   * - ``flash_``
     - 4.5
     - 4.5
   * - ``scan_in``, ``scan_out``
     - 3.33
     - 16
   * - ``rst_n``
     - 4.5 to every register, no hold check
     - 4.5 to every register, no hold check

Clock insertion
---------------

The table gives the earliest and the latest ``clk`` and ``tck`` arrival at the
block's sinks (registers, latches and RAM clock pins) behind its clock pin, from the
routed netlists and SPEF of release 1.2 (runs L35 and T32) without derate, as
``make handoff-check`` reads them, the top with its four lanes' netlists. The
inputs are driven by ``sg13g2_buf_4``, whose own delay is included (about 0.2 ns
at slow). The earliest ``clk`` sinks are RAM clock pins: in the lane its parity
RAMs, which hang one buffer after the root, and in the top the parity RAMs of the
lanes, since the top's tree clocks the lanes' pins early. The latest ``clk`` sink of
the top is one of its own registers.

.. list-table:: Insertion delay by corner (ns)
   :header-rows: 1

   * - level and clock
     - slow, earliest
     - slow, latest
     - fast, earliest
     - fast, latest
   * - ``destage_lane`` ``clk`` (L35)
     - 0.977
     - 3.448
     - 0.436
     - 1.436
   * - ``destage_top`` ``clk`` (T32)
     - 1.599
     - 4.414
     - 0.708
     - 1.918
   * - ``destage_top`` ``tck`` (T32)
     - 1.372
     - 1.456
     - 0.613
     - 0.642

The port budgets count from the block's mean register arrival, so the chip's
registers on these ports must be clocked that much later than the block's clock pin.
The lane's ``.latency`` files give that mean for the lane. For the top, flat timing
reads it from the routed die.

.. list-table:: ``clk`` arrival at the lane's 5,379 registers from its clock port, as the ``.latency`` files of L35 give it (ns)
   :header-rows: 1

   * - corner
     - mean
     - earliest
     - latest
   * - slow
     - 3.100
     - 2.803
     - 3.340
   * - typical
     - 1.942
     - 1.760
     - 2.112
   * - fast
     - 1.308
     - 1.182
     - 1.427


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
- ``power_fault`` is asynchronous and needs no timing at the chip. It is synchronized and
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

View check
----------

``make handoff-check`` uses the views as the chip would, for each level:

- An OpenROAD session reads the kit's tech and cell LEF, the RAM LEFs and the
  level's LEF, places the block FIRM in an empty die 100 um larger on every side,
  and checks every pin's side and layer against the tables above, the supply
  pins, and obstructions on Metal1 to Metal5 with nothing on TopMetal2. It then
  times through the block with its Liberty, one session per corner. The GDS is
  searched for TopMetal2 shapes with KLayout.
- An ``sta`` session times the netlist with the SPEF of the corner (the top with
  its four lanes' netlists and SPEF) under each mode's constraints and writes
  them resolved. A second session reads only the kit's cells and the block's
  Liberty, links a wrapper whose ports are the block's, and applies the resolved
  constraints less the commands that name objects inside the block (14 in the
  top, none in the lane).
- The worst setup and hold slack of every port group and the earliest and latest
  insertion at ``clk`` and ``tck`` are compared between the two, in every mode at
  slow and fast.

The port budgets count from the clock edge at the block's pin in both sessions,
because the view has no registers to find a mean arrival on. Input hold slacks
therefore read about one insertion delay negative, and only the difference between
view and netlist is judged. The judged figures are taken without derate, because
``write_timing_model`` writes the views without the derates.

The tolerance is 0.30 ns on slack and 0.15 ns on insertion. The view is written
with an ideal edge at the clock pin, while the constraints drive ``clk`` through
``sg13g2_buf_4``, and the slower edge delays the first clock buffer by about 0.1 ns
at slow. In the top the lane view's error adds to the top's on the flash groups.
The first run of the check, on L24 and views of the top written afresh from T21's
database, differed by at most 0.254 ns at slow. The tolerance leaves 0.05 ns above
that and still catches a single arc 1 ns out, as ``make handoff-check-fault`` shows
on a lane view with ``lane_ready`` 1 ns late (view less netlist -0.892 ns).

.. list-table:: Run of ``make handoff-check`` on L35 and T32, in the release run of release 1.2
   :header-rows: 1

   * - level
     - largest view less netlist on slack, slow / fast (ns)
     - result
   * - ``destage_lane`` (L35)
     - 0.109 / 0.021
     - 72 group rows and 8 insertions pass
   * - ``destage_top`` (T32)
     - 0.252 / 0.091
     - 128 group rows and 16 insertions pass; ``clk`` insertion 1.487 to 4.360 ns
       in the view against 1.599 to 4.414 ns in the netlist at slow

Four limits of the views follow from these runs:

- In the first run the top's views, written afresh from T21 by hand, ended their
  ``max_clock_tree_path`` at the lanes' clock pins and understated the latest
  ``clk`` insertion by 3.07 ns at slow. The views of T24 that ``make top-views``
  writes give it within 0.06 ns. A chip that balances its tree should still take
  the table under Clock insertion.
- ``write_timing_model`` also ends the ``min_clock_tree_path`` at the lanes' clock
  pins, and adds no lane tree. In T28 and T29 the top's tree clocks those pins
  0.82 ns after the port at slow, ahead of every other sink, and the views of T28
  so written gave 0.931 ns of
  earliest ``clk`` insertion against 1.812 ns in the netlist, which the check
  failed. ``make top-views`` therefore times the top with the lanes' netlists and
  SPEF in a second session per corner (``flow/destage_top/tree_paths.tcl``) and
  writes the earliest and latest ``clk`` arrival so found into both clock tree
  paths of the view. Every other arc stays as ``write_timing_model`` wrote it.
- The views carry no OCV. With the 5% derate on both sides the view reads up to
  0.47 ns optimistic on hold at slow in the top (0.30 ns in the lane, T32 and
  L35), because the insertion inside its checks is not derated.
- The views are written in the functional mode. ``rst_n``, ``trst_n`` and
  ``power_fault`` are bounded with ``-ignore_clock_latency``, which a check inside
  the view cannot follow, so their view figures read the insertion higher and are
  shown but not judged. In the scan modes the lane's reset bypass has no arc in
  the view.

The resolved hand-off SDC files name a register inside the block as the reference
of every port budget, so they apply to the netlist only. With the Liberty view the
chip must count the budgets from its own registers, clocked as under Clock
insertion.

Revision 1.3
------------

Revision 1.3 is release 1.2's layout of both levels with new metal and via
masks only. Its base layers (cells, places, fill and every layer below the
first metal) are release 1.2's. It mends eight faults at the ports that a
functional review of release 1.2 found, and raises the ``IDCODE`` version to 2.

.. list-table:: ``IDCODE`` by release
   :header-rows: 1

   * - ``IDCODE``
     - release
     - masks
   * - 0x10001001
     - 1.0, 1.1 and 1.2
     - every layer
   * - 0x20001001
     - revision 1.3
     - metal and via masks over release 1.2's base layers

.. list-table:: What revision 1.3 changes at the ports
   :header-rows: 1

   * - finding
     - release 1.2
     - revision 1.3
   * - F1
     - From the second destage after reset on, a command packet that ended in
       the start cycle was not counted in the final log record (words 3 and 8).
     - Counted, as in the first destage.
   * - F2
     - A BIST start given while ``rst_n`` was asserted was held by the TAP and
       ran in full after the reset.
     - Dropped. The status stays 0.
   * - F3
     - A BIST start with ``test_mode`` set after a finished run read done 1,
       aborted 0, with nothing run.
     - Reads done 0, aborted 1.
   * - F4
     - Descriptor reads could leave while no lane sent P or Q, after a lane had
       ended its last stripe on Q.
     - A lane that holds no stripe has no P or Q phase.
   * - F5
     - A destage start that aborted a BIST run in its first cycles began up to
       15 cycles late, against 8.
     - At most 4 cycles late.
   * - F6
     - A BIST start given up to about 100 ns after the release of ``rst_n`` met
       the acknowledge that the reset left and was dropped, with no run.
     - Runs, or is rejected while a lane is still in reset.
   * - F7
     - A BIST start given during a core reset that began in an earlier start's
       handshake was kept by the TAP and ran in full after the reset.
     - Dropped. The status stays 0.
   * - F8
     - A BIST start that waited for the handshake was lost, with no run, when a
       core reset was asserted in the last ``tck`` cycles of its wait.
     - Sent after the reset. It runs, or is rejected while a lane is still in
       reset.

The text on the order of lane requests against descriptor reads was settled to
the design (`interface`_ document).

.. list-table:: Revision 1.3's mask order
   :header-rows: 1

   * - level
     - GDS layers that differ from release 1.2's
     - spares used and left
   * - ``destage_lane``
     - Metal1 to Metal5 (8/0, 10/0, 30/0, 50/0, 67/0), Via1 to Via4 (19/0, 29/0,
       49/0, 66/0)
     - 1 used, 587 left
   * - ``destage_top``
     - the same nine layers
     - 55 used, 407 left

The base layers are release 1.2's: sign-off's ``frozen`` check passes on base
layers, ports, pins and outline in both levels and finds no cell removed,
resized or moved. In the top its count of cells added reads 1, the number of
spare tie-high cells that the patch joins, while both databases list the same
84,905 instances.

The revision is built by ``make``: release 1.2's RTL is ``rtl/`` with
``eco/revision_1_3.patch`` taken back (``flow/base.mk``), from which both levels
are built to their routed databases in ``build/base/``, and the metal-only ECO
stage then makes the delivered levels in ``build/destage_lane`` and
``build/destage_top`` from ``rtl/`` as it stands.

Metal revisions
---------------

Bits 31 to 1 of IDCODE are metal-set. Each bit is a ``metal_bit``
(``u_tap.g_idcode[N].u_bit``) with one tie-high cell ``u_one`` and one tie-low
cell ``u_zero``. The bit's net runs to the cell that gives its value, and the
other cell's output is open. Bit 0 is fixed at 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - at revision 1.3
   * - 31:28
     - version
     - 2
   * - 27:12
     - part number
     - 0x0001
   * - 11:1
     - manufacturer
     - 0x000, set by the chip

The chip sets its manufacturer field, and raises the version field at every
metal revision, with the metal-only ECO stage of the block (``flow/eco.mk``),
as revision 1.3 did:

- The input is the revision's RTL in ``rtl/``, which gives ``IDCODE`` its new
  value in ``destage_top`` and ``top_tap``, and the base layouts built from the
  release's RTL.
- The stage synthesizes ``rtl/`` with the level's settings and compares that
  netlist with the base database by random simulation. Each changed bit's net
  moves from one tie cell of its ``metal_bit`` to the other. Other changes are
  built from spare cells (groups of 14 named ``spare_NN_KIND``, with a flop and
  nine gates each) near the pins they drive. Patches that only feed base
  registers take spares first, and a patch with registers of its own goes
  last. A spare of another kind may serve a gate with its other inputs held low,
  or a nor2 with one input on a spare tie-high cell. A patch that fits nowhere
  within 300 um is mapped again with two-input AND gates, each on a spare mux2
  with ``A0`` held low. Where a change sits above a
  wide fanout, such as a counter's enable, one base net is given the new
  function and its loads are kept.
- No cell is added, removed, moved or resized, so only metal and via masks
  change. Sign-off's ``frozen`` check holds the base layers, ports, pins and
  outline to the base database.
- The stage stops with ``ECO STOP:`` and its reason, and places nothing, when a
  change needs a cell that no free spare within 300 um provides
  (``make eco-stop-fault``).

Open
----

Release 1.2 (runs L35 and T32) is routed to GDS on the present outline and
released (``runs/release_1_2.rst``). Revision 1.3 of it, by metal only, holds
F1 to F8 in the development runs L42 and T47 (``runs/revision_1_3.rst``). The
last ``make release``, at ``cecb294`` (release runs L41 and T46,
``runs/release_1_3.rst``), holds F1 to F7. These items are open:

- ``make release`` from a fresh clone of the commit that holds F8.
- The chip has to confirm the reset length of its read interconnect and memory, and
  choose the ``IDCODE`` manufacturer field, which it then sets by a metal revision
  (Metal revisions).

.. _specification: specification.rst
.. _interface: interface.rst
