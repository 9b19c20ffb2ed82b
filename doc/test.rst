Production test
===============

The destage engine is tested through an IEEE 1149.1 TAP, 32 scan chains and five
memory BIST engines. The TAP sets scan mode, starts memory BIST and reads its
result. In scan mode the tester clocks the block on ``clk`` at 25 MHz, and each
chain passes through one lane chain before it ends in a segment of the top. Memory
BIST runs March C- on all 19 RAM macros through their BIST ports at 120 MHz.

The boundary register belongs to the chip. The TAP selects it for EXTEST and
SAMPLE/PRELOAD, drives its controls (``bsr_select``, ``bsr_mode``, ``bsr_capture``,
``bsr_shift``, ``bsr_update``) and returns its serial output from ``bsr_tdo``.

The figures in this note come from the routed netlists and chain lists of runs L25
(``destage_lane``) and T22 (``destage_top``). The chain files themselves
(``build/destage_lane/final_chains.txt`` and ``build/destage_top/final_chains.txt``)
do not name their run. They belong to the current runs of the README, on whose
netlists the gate-level results below were also taken.

Test access port
----------------

The instruction register is 4 bits long and captures 0001 in Capture-IR. All
registers shift from ``tdi`` towards ``tdo``, least significant bit first. Codes that
no instruction uses select BYPASS.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length (bits)
     - Capture-DR loads
   * - 0000
     - EXTEST
     - chip boundary register, returned on ``bsr_tdo``
     - set by the chip
     - set by the chip
   * - 0001
     - IDCODE
     - identification
     - 32
     - the IDCODE value
   * - 0010
     - SAMPLE/PRELOAD
     - chip boundary register, returned on ``bsr_tdo``
     - set by the chip
     - set by the chip
   * - 1000
     - SCAN_MODE
     - scan mode
     - 1
     - the present ``test_mode``
   * - 1001
     - MBIST_CTRL
     - BIST start
     - 1
     - 0
   * - 1010
     - MBIST_STATUS
     - BIST status (see Memory BIST)
     - 22
     - the synchronized status
   * - 0011 to 0111, 1011 to 1111
     - BYPASS
     - bypass
     - 1
     - 0

IDCODE is selected after either TAP reset. Its value is the ``IDCODE`` parameter of
``destage_top``, by default 0x10001001.

.. list-table:: IDCODE fields
   :header-rows: 1

   * - bits
     - field
     - default
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0x0001
   * - 11:1
     - manufacturer
     - 0x000
   * - 0
     - fixed
     - 1

The `integration`_ notes leave the manufacturer field to the chip, which can set the
version and part number in the same parameter. The default manufacturer field is
0, which JEDEC does not assign. Note that the routed netlist and GDS carry the
default, and the gate-level benches read 0x10001001 back from them, so another
value needs the top level to be built again with the parameter set.

Resets
~~~~~~

``trst_n`` is present and resets the TAP asynchronously. It must be low for at least
one ``tck`` period, with ``tms`` high while it is released. It returns the controller
to Test-Logic-Reset, the instruction to IDCODE and the data registers, ``test_mode``,
``tdo``, ``tdo_en`` and the BIST start handshake to 0. Without it, five rising edges
of ``tck`` with ``tms`` high reach Test-Logic-Reset from any state. The instruction
becomes IDCODE on the edge that enters that state, and ``test_mode`` is cleared on
the falling edge that follows.

Neither TAP reset stops a BIST run in the core, and the core reset ``rst_n`` leaves
the TAP as it is.

TDO and the falling edge
~~~~~~~~~~~~~~~~~~~~~~~~

``tdo`` and ``tdo_en`` are registers on the falling edge of ``tck``. In Shift-IR
``tdo`` carries the low bit of the instruction shift register, and otherwise the low
bit of the selected data register. ``tdo_en`` rises on the first falling edge in
Shift-IR or Shift-DR and falls on the first falling edge after the state is left.
The block has no three-state output, so the chip's TDO pad takes ``tdo_en`` as its
enable. The tester samples ``tdo`` on the rising edge.

The ``bsr_`` controls are also registered on the falling edge, so the boundary cells
sample them on the next rising edge. A new instruction reaches the ``bsr_`` controls
on the falling edge in Update-IR and the data registers on the rising edge
that leaves Update-IR, which is before any following Capture-DR.

Scan
----

Entering scan mode
~~~~~~~~~~~~~~~~~~

SCAN_MODE selects a 1-bit register. The bit shifted in is copied to ``test_mode``
on the falling edge of ``tck`` in Update-DR, so a 1 enters scan mode and a 0 leaves
it. Capture-DR loads the present ``test_mode``, and a second scan reads the setting
back. ``test_mode`` stays set while other instructions are loaded.

While ``test_mode`` is set:

- The reset synchronizers of the top (``u_rst_sync``) and of each lane
  (``u_reset_sync``) are bypassed, and ``rst_n`` reaches the asynchronous reset of
  the scanned registers directly.
- The five BIST engines are held idle, and a run in progress stops.
- The TAP still runs on ``tck``. The TAP and the first stage of each synchronizer
  are not on the chains.

The sequence below starts in Test-Logic-Reset, after ``trst_n`` or five cycles with
``tms`` high. Each row gives one or more rising edges of ``tck``, with ``tms`` and
``tdi`` changed on the falling edge before each.

.. list-table:: Setting ``test_mode`` from Test-Logic-Reset
   :header-rows: 1

   * - edges
     - ``tms``
     - ``tdi``
     - state after the edge
   * - 1
     - 0
     - 0
     - Run-Test/Idle
   * - 2, 3
     - 1, 1
     - 0
     - Select-DR-Scan, Select-IR-Scan
   * - 4, 5
     - 0, 0
     - 0
     - Capture-IR, Shift-IR (0001 loaded on edge 5)
   * - 6 to 9
     - 0, 0, 0, 1
     - 0, 0, 0, 1
     - Shift-IR three times, then Exit1-IR (SCAN_MODE, 1000, shifted in)
   * - 10
     - 1
     - 0
     - Update-IR
   * - 11
     - 1
     - 0
     - Select-DR-Scan (SCAN_MODE is now the instruction)
   * - 12, 13
     - 0, 0
     - 0
     - Capture-DR, Shift-DR
   * - 14
     - 1
     - 1
     - Exit1-DR (1 shifted in)
   * - 15
     - 1
     - 0
     - Update-DR (``test_mode`` rises on the next falling edge)
   * - 16
     - 0
     - 0
     - Run-Test/Idle

During the IR shift ``tdo`` returns 1, 0, 0, 0, the captured 0001. The TAP is then
left in Run-Test/Idle with ``tms`` low, and ``tck`` may stop. ``scan_en`` is raised
and shifting starts on ``clk``.

Chains
~~~~~~

Chain i enters at ``scan_in[i]`` and goes straight into chain (i mod 8) of lane
(i div 8). It passes through that lane chain to the lane's ``scan_out`` pin, then
through top segment i, whose last flop drives ``scan_out[i]`` through a buffer
(``scan_out_buffer_i``). Each lane chain ends on its exit lockup latch, and each top
segment starts and ends on a flop. The scan flops are ``sg13g2_sdfrbpq_1`` and
``sg13g2_sdfrbpq_2`` cells.

In the table, length counts all elements (flops and lockup latches) and flops
counts the shift cycles, since a lockup latch adds none. Whole chains are 782 or
783 elements long, a spread of 0.13% against the 2% allowed. A load of 782 shift
cycles fills all chains. The 32 chains hold 25,001 flops and 40 lockup latches.
Each lane has 5,370 flops and ten latches, and the top segments hold 3,521 flops.

=====  ===============  ================  ===================  =============  ============  ======  =====
chain  scan-in port     scan-out port     lane chain           lane elements  top elements  length  flops
=====  ===============  ================  ===================  =============  ============  ======  =====
0      ``scan_in[0]``   ``scan_out[0]``   ``u_lane0`` chain 0  673            110           783     782
1      ``scan_in[1]``   ``scan_out[1]``   ``u_lane0`` chain 1  673            110           783     782
2      ``scan_in[2]``   ``scan_out[2]``   ``u_lane0`` chain 2  673            110           783     781
3      ``scan_in[3]``   ``scan_out[3]``   ``u_lane0`` chain 3  672            111           783     782
4      ``scan_in[4]``   ``scan_out[4]``   ``u_lane0`` chain 4  672            111           783     782
5      ``scan_in[5]``   ``scan_out[5]``   ``u_lane0`` chain 5  672            111           783     782
6      ``scan_in[6]``   ``scan_out[6]``   ``u_lane0`` chain 6  673            110           783     781
7      ``scan_in[7]``   ``scan_out[7]``   ``u_lane0`` chain 7  672            111           783     782
8      ``scan_in[8]``   ``scan_out[8]``   ``u_lane1`` chain 0  673            110           783     782
9      ``scan_in[9]``   ``scan_out[9]``   ``u_lane1`` chain 1  673            110           783     782
10     ``scan_in[10]``  ``scan_out[10]``  ``u_lane1`` chain 2  673            110           783     781
11     ``scan_in[11]``  ``scan_out[11]``  ``u_lane1`` chain 3  672            111           783     782
12     ``scan_in[12]``  ``scan_out[12]``  ``u_lane1`` chain 4  672            111           783     782
13     ``scan_in[13]``  ``scan_out[13]``  ``u_lane1`` chain 5  672            111           783     782
14     ``scan_in[14]``  ``scan_out[14]``  ``u_lane1`` chain 6  673            110           783     781
15     ``scan_in[15]``  ``scan_out[15]``  ``u_lane1`` chain 7  672            111           783     782
16     ``scan_in[16]``  ``scan_out[16]``  ``u_lane2`` chain 0  673            110           783     782
17     ``scan_in[17]``  ``scan_out[17]``  ``u_lane2`` chain 1  673            109           782     781
18     ``scan_in[18]``  ``scan_out[18]``  ``u_lane2`` chain 2  673            109           782     780
19     ``scan_in[19]``  ``scan_out[19]``  ``u_lane2`` chain 3  672            110           782     781
20     ``scan_in[20]``  ``scan_out[20]``  ``u_lane2`` chain 4  672            110           782     781
21     ``scan_in[21]``  ``scan_out[21]``  ``u_lane2`` chain 5  672            110           782     781
22     ``scan_in[22]``  ``scan_out[22]``  ``u_lane2`` chain 6  673            109           782     780
23     ``scan_in[23]``  ``scan_out[23]``  ``u_lane2`` chain 7  672            110           782     781
24     ``scan_in[24]``  ``scan_out[24]``  ``u_lane3`` chain 0  673            109           782     781
25     ``scan_in[25]``  ``scan_out[25]``  ``u_lane3`` chain 1  673            109           782     781
26     ``scan_in[26]``  ``scan_out[26]``  ``u_lane3`` chain 2  673            109           782     780
27     ``scan_in[27]``  ``scan_out[27]``  ``u_lane3`` chain 3  672            110           782     781
28     ``scan_in[28]``  ``scan_out[28]``  ``u_lane3`` chain 4  672            110           782     781
29     ``scan_in[29]``  ``scan_out[29]``  ``u_lane3`` chain 5  672            110           782     781
30     ``scan_in[30]``  ``scan_out[30]``  ``u_lane3`` chain 6  673            109           782     780
31     ``scan_in[31]``  ``scan_out[31]``  ``u_lane3`` chain 7  672            110           782     781
=====  ===============  ================  ===================  =============  ============  ======  =====

On the lane alone, which ``make scan-shift-lane`` checks, chain c runs from the
lane's ``scan_in[c]`` pin to its ``scan_out[c]`` pin.

.. list-table:: Lane chains
   :header-rows: 1

   * - lane chain
     - length
     - flops
     - lockup latches
   * - 0, 1
     - 673
     - 672
     - 1
   * - 2, 6
     - 673
     - 671
     - 2
   * - 3, 4, 5, 7
     - 672
     - 671
     - 1

``make chain-lists`` writes the lists for the test house to
``build/gatesim/chains/destage_top_chains.txt`` and ``destage_lane_chains.txt``. Each
chain has a header line (``chain i scan_in[i] scan_out[i] length N flops F clock
clk``), then one line per element from the scan-in end (position, ``flop`` or
``lockup``, instance, cell), and ``end``. Lane cells carry their lane instance and a
slash in front (``u_lane0/u_fifo.g_entry[2].stored[222]$_DFF_P_``). The hand-off copy
of each level's chain file (``LEVEL_chains.txt``) lists a top chain's lane part as one
``block`` element instead, which stands for the lane chain of the lane list,
and keeps the database's escaped brackets in instance names.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain crosses from one clock
branch to another. It is transparent while ``clk`` is low and takes the clock of the
flop before it, ahead of any clock gate, so it passes its bit in the low phase of
the same cycle. The exit latch of each lane chain (``scan_lockup_exit_c``) covers the
crossing from the lane's clock tree into that of the top, so the top has no entry latch.
The stitch from the lane's ``scan_out`` pin to the first flop of the segment
therefore has half a cycle.

Lane chains 2 and 6 have a second latch (``scan_lockup_long_2_158`` and
``scan_lockup_long_6_6``) at a stitch over 150 um, where the order jumps between
regions that the RAMs separate.

Shift and capture
~~~~~~~~~~~~~~~~~

Both shift and capture run on ``clk`` at 25 MHz (40 ns). ``scan_en`` is high in
shift and low in capture. It is also the test enable of the clock gates
(``sg13g2_slgcp_1``), so gated registers shift too. In capture the gates follow
their functional enables. The patterns target stuck-at faults.

Sign-off times both modes at 40 ns with a tester budget of 16 ns on the core
and scan ports. Inputs (``scan_in`` and the functional inputs) must therefore settle
within 16 ns of the rising edge of ``clk`` and hold until the next one.
Outputs are valid from 24 ns after the rising edge until the next rising edge, and
are strobed in that window. Both figures count from the mean arrival of ``clk`` at
the registers. In flat timing of L25 with T22 at the slow corner, the registers'
arrivals run from 3.64 to 4.41 ns after the port.

``scan_en`` is a constant in the timing of each mode, so its change between shift and
capture is not timed. It should be applied like the other inputs, within 16 ns of a
rising edge of ``clk``. The arrival of that change at the flops and clock gates has
not been checked.

.. list-table:: Worst slack in the shift and capture modes (ns)
   :header-rows: 1

   * - level
     - setup, slow corner
     - hold, fast corner
   * - ``destage_lane``, L25
     - +0.879 (``rst_n`` to a register)
     - +0.020
   * - ``destage_top``, T22
     - +1.552 (``u_tap.bsr_shift`` to ``bsr_shift``)
     - +0.045
   * - flat, L25 with T22
     - +1.536 (``rst_n`` wire)
     - +0.006

The RAM macros have no bypass. They are clocked in both modes, and in capture the
flops at their outputs take data that the patterns do not control, so the pattern
generator must treat the macros' outputs as unknown.

.. list-table:: Other inputs in scan mode
   :header-rows: 1

   * - port
     - shift
     - capture
   * - ``rst_n``
     - high
     - high, or a pattern input (see below)
   * - ``trst_n``
     - high
     - high
   * - ``tck``, ``tms``
     - stopped, or running with ``tms`` low
     - stopped, or running with ``tms`` low
   * - ``tdi``, ``bsr_tdo``
     - any
     - any
   * - ``power_fault``
     - low
     - low
   * - ``rd_*``, ``cmd_*``, ``log_tready``, ``flashN_tready``
     - any
     - pattern inputs, within the 16 ns budget

A low ``rst_n`` clears the registers at once in scan mode, so it must stay high
while the chains shift. A pattern that uses it in capture must change it at least
8 ns before the next rising edge of ``clk`` and not at an edge, because its wire is
bounded at 8 ns to the registers in the scan modes and has no hold check. A low
``trst_n``, or Test-Logic-Reset, clears ``test_mode`` and ends scan mode.
``power_fault`` passes a synchronizer whose first stage is not scanned, so it is
held low. The TAP outputs (``tdo``, ``tdo_en`` and the ``bsr_`` controls) stay
constant while ``tck`` is stopped.

Leaving scan mode
~~~~~~~~~~~~~~~~~

``scan_en`` goes low, and ``test_mode`` is cleared by writing 0 through SCAN_MODE,
by five ``tck`` cycles with ``tms`` high, or by ``trst_n``. The registers still hold
the last pattern, so ``rst_n`` must then be held low for at least 8 ``clk`` cycles,
with ``clk`` running, before functional use.

Memory BIST
-----------

There are five March C- engines. Each lane has one for its four two-port parity
RAMs (512x32), and the top has one for the two sort RAMs (256x48) and the log RAM
(256x32). The RAMs of an engine are tested in parallel, and the two ports of a
two-port RAM one after the other, port A first. The engines drive the macros' BIST
ports on ``clk`` at 120 MHz.

Running a test
~~~~~~~~~~~~~~

During the test the tester runs ``clk`` at 120 MHz and holds ``scan_en`` low,
``rst_n`` high, and ``power_fault`` and ``cmd_tvalid`` low, so that no destage can
start.

1. Hold ``rst_n`` low for at least 8 ``clk`` cycles with ``clk`` running, then
   release it. All lanes have left reset when ``rd_rready`` and ``cmd_tready``
   rise, a few cycles later.
2. Reset the TAP with ``trst_n`` or five cycles with ``tms`` high. This also makes
   sure that ``test_mode`` is 0, which BIST needs.
3. Load MBIST_CTRL (1001) and scan a 1 through its register. The start is issued on
   the falling edge of ``tck`` in Update-DR.
4. Load MBIST_STATUS (1010) and scan its 22 bits. Repeat until done or aborted
   reads 1, or wait 40,000 ``clk`` cycles (333 us) and scan once.
5. The test passes when done reads 1, running 0, aborted 0 and all fail bits 0.

The start crosses into ``clk`` through a four-phase handshake with a two-stage
synchronizer on each side. A start made while a handshake is still in progress
waits for it, and one made while a run is in progress is ignored. A start while a
destage runs or is pending, or before all lanes have left reset, is rejected and
reads done 0, running 0, aborted 1 and all fail bits 0. A core reset ends a run
and clears the status to 0.

A destage start or a ``test_mode`` set during a run stops it, and the status then
reads done 0, running 0 and aborted 1, whichever engine was still running. With
the inputs held as above this cannot happen.

Status
~~~~~~

MBIST_STATUS shifts out bit 0 first. Each bit is synchronized into ``tck`` by two
stages of its own, and a value is taken only after two equal samples, so the register
follows the core about 4 ``tck`` cycles late and does not show bits that changed
together half updated. The fail bits are sticky within a run and cleared by the
next accepted start.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - done
     - the last run finished on all five engines
   * - 1
     - running
     - an engine is running
   * - 2
     - aborted
     - the top engine was stopped, or the last start was rejected
   * - 3 to 21
     - fail
     - a read of that macro returned a wrong value (below)

In the final netlists the lane RAMs are named inside the lane, so their path is the
lane instance, a slash and the name inside the lane.

.. list-table:: Fail bits
   :header-rows: 1

   * - bit
     - instance
     - macro
     - level
   * - 3
     - ``u_sorter.u_ram_a.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``destage_top``
   * - 4
     - ``u_sorter.u_ram_b.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``destage_top``
   * - 5
     - ``u_log_stager.u_log_ram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``destage_top``
   * - 6
     - ``u_lane0/u_ram0.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 7
     - ``u_lane0/u_ram1.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 8
     - ``u_lane0/u_ram2.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 9
     - ``u_lane0/u_ram3.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 10
     - ``u_lane1/u_ram0.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 11
     - ``u_lane1/u_ram1.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 12
     - ``u_lane1/u_ram2.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 13
     - ``u_lane1/u_ram3.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 14
     - ``u_lane2/u_ram0.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 15
     - ``u_lane2/u_ram1.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 16
     - ``u_lane2/u_ram2.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 17
     - ``u_lane2/u_ram3.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 18
     - ``u_lane3/u_ram0.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 19
     - ``u_lane3/u_ram1.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 20
     - ``u_lane3/u_ram2.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``
   * - 21
     - ``u_lane3/u_ram3.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``destage_lane``

Bit 6 + 4L + r belongs to parity RAM r of lane L. The bench scripts number the
macros from 0 (bit 3 is macro 0), and their logs print bits 21:3 as a 19-bit hex
value.

Algorithm and run time
~~~~~~~~~~~~~~~~~~~~~~

Each engine runs March C- with solid backgrounds (all zeros and all ones) over the
whole address range, one operation per cycle:

- up: write 0
- up: read 0, write 1
- up: read 1, write 0
- down: read 0, write 1
- down: read 1, write 0
- up: read 0

That is 10 operations per word. Read data is checked two cycles after the read,
and each engine waits three cycles after its last read before it switches port or
finishes. The 16 unused bits of the log RAM on the 48-bit BIST bus of the top are masked.

A lane engine takes 2 x (10 x 512 + 3) + 2 = 10,248 cycles from the start at the
lane pins to done, and the top engine 10 x 256 + 3 = 2,563 cycles, so the lanes
set the run time. The start synchronizer and register add 3 to 4 cycles, the
result registers 2 and the status synchronizers in the TAP about 4 ``tck`` cycles.

``make mbist-netlist`` measured 10,248 cycles for the lane engines and 10,314 cycles
from Update-DR of the start to the Capture-DR of the first status scan that read
done, against the limit of 40,000. The second figure also holds part of one
polling scan of the bench.

Make targets
------------

The three simulation targets run Verilator on the final netlists, with the kit's
RAM models and without delays. They check connection and order, and the timing of
the scan and BIST modes rests on sign-off. ``make chain-lists`` is a script on the
same netlists.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - result on L25 and T22
   * - ``make chain-lists``
     - traces each stitch of the routed chain lists through the final netlists,
       compares each listed cell with the netlist and writes the lists for the
       test house
     - 32 chains of 782 to 783 elements, 8 lane chains of 672 to 673, all stitches
       and cells traced
   * - ``make scan-shift-lane``
     - sets ``test_mode`` at the lane's port and shifts a walking one and then a
       pseudo-random stream through the 8 lane chains at 40 ns, compared at
       ``scan_out`` after as many cycles as the chain has flops
     - all chains pass (1,360 bits per chain, 2,032 cycles)
   * - ``make scan-shift``
     - reads IDCODE, sets ``test_mode`` through the TAP and reads it back, then
       shifts all 32 chains, compared at the lanes' ``scan_out`` pins and at the
       ports of the top
     - all chains pass (1,580 bits per chain, 2,362 cycles)
   * - ``make mbist-netlist``
     - runs BIST through the TAP three times: without a fault, with output bit 5
       of RAM 1 in lane 2 stuck at 0, and with output bit 5 of sort RAM B stuck at 1.
       A fault run passes only when the fail bit of the planted fault is the only
       one set, and any run fails above 40,000 cycles
     - all three pass, with fail bits 00000, 01000 and 00002, 10,314 cycles

Each target has a fault case that must fail (``scan-shift-fault``,
``scan-shift-lane-fault``, ``chain-lists-fault``, ``mbist-netlist-fault``), on a lane
netlist in which two flops have their scan inputs swapped, a list with a resized
cell, or a RAM fault that the run does not expect. These fault cases were last run
on earlier netlists, not on L25 and T22.

Not covered by these runs:

- Capture. Only shifting is simulated, and no pattern set has been generated.
- Timing in simulation. The runs use no delays, and timing of shift, capture and
  BIST rests on sign-off.
- Port B of the parity RAMs on the kit's models. The planted faults are on port A
  outputs. ``make mbist-port-b`` covers a port B fault on the bench's RAM model
  at RTL.
- The chip's boundary register, which the block does not contain.

.. _integration: integration.rst
