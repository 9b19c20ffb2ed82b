T12: first full run of the top
==============================

The top went from synthesis to GDS with the committed flow, on the views of
the routed lane of run L10, and through the whole sign-off. Every stage used
4 threads. Its GDS holds the four lanes' GDS.

.. image:: destage_top_final.png
   :alt: routed top with its four lanes

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - hold (ns)
     - notes
   * - synthesis
     - 12.6
     - 
     - 
     - 
   * - floorplan, scan flops, grid
     - 4.4
     - 
     - 
     - 
   * - placement and repair
     - 61.5
     - -0.105
     - -0.552
     - density 0.35, south strip fenced for 284 flash port buffers
   * - scan stitching
     - 21.4
     - -0.114
     - -0.487
     - 32 segments of 109 to 111 flops, an entry lockup latch each
   * - clock tree and repair
     - 45.8
     - -1.816
     - -0.324
     - lanes and RAMs on the macro branch
   * - global route and repair
     - 186.1
     - see below
     - 
     - no overflow after the router's extra passes, 1,943 block antenna diodes
   * - detailed route
     - 1,310.0
     - 
     - 
     - 0 violations, one round of antenna diodes
   * - final, GDS
     - 21.5
     - -0.539
     - -0.581
     - the flow's own extraction

Sign-off
--------

``signoff run signoff/destage_top.toml``, on the final database and GDS of
that run:

::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  clocks       32 of 32 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  FAIL  slack        setup/func/slow_1p08V_125C: -1.4454 ns, u_log_stager.held[3]$_DFFE_PN0P_/Q to u_log_stager.port_wdata[6]$_DFF_P_/D; 57 of 8804 endpoints miss
  FAIL  slack        output_setup/func/slow_1p08V_125C: -1.8084 ns, u_lane1/scan_out[1] to scan_out[9]; 24 of 395 endpoints miss
  FAIL  slack        hold/func/fast_1p32V_m40C: -0.001731 ns, u_sorter.u_fetch.u_run.ring_low[2][39]$_DFF_P_/Q to rdreq_addr_q[1]$_DFF_P_/SCD
  FAIL  electrical   slew/func/slow_1p08V_125C: 431 pins over; worst output3510/A 3.883 ns (at most 2.507)
  FAIL  electrical   capacitance/func/slow_1p08V_125C: 127 pins over; worst job_addr_q[27]$_DFF_P_/Q 927.7 fF (at most 600)
  FAIL  electrical   fanout/func/slow_1p08V_125C: worst clkbuf_0_tck/X 16 (at most 8)
  FAIL  equiv        macros: 32 of 1830 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...
  FAIL  rtl          macros: 32 of 1830 macro inputs differ from the RTL
  FAIL  lvs          macro/destage_lane: 553 faults at the macro's edge: a wire touches its inner Metal3 at (1713.60, 1926.12), ...
  FAIL  lvs          shorts: 31 shorts

::

  FAIL  drc          rule/M3.b: 11, rule/M4.b: 22, rule/M5.b: 3, rule/M5.e: 2, at the lanes' north and south edges (y near 1,921 to 1,931 and 69 um), 1,533 s
  FAIL  levels       destage_lane: build/signoff/destage_lane/report.json says FAIL

Figures: 23,458 placed cells of its own with 468,981 um2 of cells (fill aside),
191,188 um2 of RAM. Power in the sustained window 287.8 mW, each lane counted with
the 60.1 mW of its own run. All cells of every level and all 19 RAMs fill 65.7% of the core
(``make targets``).

Causes
------

- Electrical and setup. The 1,943 diodes that the flow puts beside the lanes'
  pins before global routing leave those nets unrepaired: the job, completion
  and read-data buses run 3 mm from single registers (928 fF against 600) and
  their output buffers see 3.9 ns of slew. The log stager's worst paths cross
  fanout trees of ``sg13g2_buf_2`` with 120 to 230 fF of wire, since the band's
  cells are spread at a density of 0.35. The next run places the block diodes
  after repair, and repairs at sign-off's corners.
- ``scan_out`` in the functional modes. Each lane's exit lockup latch launches
  on the falling edge, and the 40% output budget that the configurations give
  the scan ports at 120 MHz then leaves about 0.6 ns for the lane's output
  and the wire to the west edge. The scan ports carry nothing in those modes;
  the budget is the configurations' own choice and is open.
- The ``tck`` tree's root drives 16 sinks against the kit's 8.
- Equivalence and RTL. Scan stitching rewires the lanes' scan inputs to the
  top's chain segments. The command's ``[[inserted]]`` list takes ports only,
  so the 32 lane pins count as differences. The gate-level scan shift
  (``make scan-shift``) passes through every chain and stands in.
- LVS and DRC. The lanes' own router uses the margins between their cores and their
  edges on Metal3, and the lane's abstract obstructs the margins on Metal1 and
  Metal2 only, so the top's Metal3 wires meet the lane's there (553 places,
  31 shorts that follow from them, and 38 spacing faults on Metal3 to
  Metal5 at the lanes' edges). Obstructing the margins on every
  layer, or the lane's wires there shape by shape, overflowed the top's global
  route at the lanes' pins. The fix is on the lane's side: keep its routing
  out of its margins except at the pins.

Own checks
----------

::

  PASS scan-shift      32 chains, 783 and 784 flops, SCAN PASS
  PASS mbist-netlist   clean: done 1 running 0 aborted 0 fail 00000, FIGURE mbist_cycles 10314
  PASS mbist-netlist   lane2_ram1: fail 01000; sort_b: fail 00002
  PASS xcheck          XCHECK PASS
  FAIL flat-sta        func slow setup -3.1716 ns (u_lane1/scan_lockup_exit_1/Q -> scan_out[9], 282 endpoints), hold -0.0260 ns
  FAIL flat-sta        skew 3.130 ns slow, 1.600 ns fast, from the RAMs' early clock pins to the lanes' latest registers
  FAIL utilization     65.69% of a 8358015 um2 core (55 to 57%)
  FAIL scan-list       7 flops upsized by repair after stitching keep their first master in the flow's chain list
  PASS ir-VDD          lane 0.095% + top 0.832% at sustained power, 1.159% at 1.25 times (at most 2.0%)
  PASS ir-VSS          lane 0.122% + top 0.732% at sustained power, 1.068% at 1.25 times (at most 2.0%)
  PASS hold-lane       5.96% of the lane's cell area; hold-top 5.06%
  PASS scan-balance    780 to 782 flops, 0.26% apart; scan-stitches longest without a lockup latch 146.0 um

The fault case of flat timing with a 6 ns clock failed the run, as it must,
but by 0.6 ns less than the 2 ns that the fault script demands, because the
worst path is the half-cycle lockup path; ``make flat-sta-fault`` therefore
fails. The flat skew counts the RAMs' clock pins, which the flow clocks early on
purpose; the registers' own spread was not separated in this run.
