L10: first full run of the lane
===============================

The lane went from synthesis to GDS with the committed flow (commit
``88e955e`` and later; the flow's stages have not changed for the lane
since) and through the whole sign-off. Every stage used 4 threads.

.. image:: destage_lane_final.png
   :alt: routed lane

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
     - 9.5
     - 
     - 
     - 15,030 cells as sign-off counts them
   * - floorplan, scan flops, grid
     - 4.8
     - 
     - 
     - 
   * - placement and repair
     - 37.4
     - 
     - 
     - 
   * - scan stitching
     - 22.4
     - -0.092
     - -0.587
     - 8 chains of 671 and 672 flops, two long-stitch latches
   * - clock tree and repair
     - 53.0
     - +0.196
     - +0.047
     - 99 leaf buffers, 1,754 hold buffers
   * - global route and repair
     - 77.9
     - +0.227
     - +0.079
     - no overflow, 454 hold buffers
   * - detailed route
     - 2,290.8
     - 
     - 
     - 0 violations after 17 passes, no antenna fault
   * - final, GDS, views
     - 38.4
     - -0.113
     - -0.066
     - the flow's own extraction, nominal capacitance

Sign-off
--------

``signoff run signoff/destage_lane.toml --record``, on the final database and
GDS of that run, with the bench's twelve runs (25 checks pass; slack, clocks
and electrical fail):

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed (99.3% of lines, 99.4% of branches)
  PASS  mutants      2 of 2 items passed (26 of 30, 19 of 20)
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          6 of 6 items passed
  PASS  power        3 of 3 items passed (60.1 mW in the sustained window)
  PASS  ir           2 of 2 items passed (0.12%, 1.46 mV)
  PASS  placement    3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed, 698 s
  PASS  lvs          10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    9 of 9 items passed
  FAIL  slack        setup/func/slow_1p08V_125C: -0.58071 ns, u_parity.read_pointer[2]$_DFFE_PN0P_/Q to u_serializer.parity_word[39]$_DFF_P_/D; 24 of 11354 endpoints miss
  FAIL  slack        hold/func/fast_1p32V_m40C: -0.003745 ns, u_parity.wr_data_q[11]$_DFF_P_/Q to u_serializer.word_parity[72]$_SDFF_PN0_/SCD; 1 of 11353 endpoints miss
  FAIL  electrical   slew/func/slow_1p08V_125C: 17 pins over; worst wire6374/A 2.989 ns (at most 2.507)
  FAIL  electrical   capacitance/func/slow_1p08V_125C: 13 pins over; worst u_parity.wr_addr[0]$_DFF_P_/Q 467.6 fF (at most 300)
  FAIL  clocks       slew/func/typ_1p20V_25C: 299.88 ps (at most 150), u_mbist.bist_addr[6]$_DFFE_PN0P_/CLK; 18 of 5381 pins over

Figures: 22,932 placed cells with 604,890 um2 of cells and 602,601 um2 of RAM,
73.6% of the lane's own core (64.1% at placement). Wire 1.94 m, of which
71 mm on TopMetal1. Mean clock arrival 1.97 ns at the slow corner, 0.86 ns at
the fast one.

Causes
------

- Setup. The worst paths run from the parity read pointer through fanout
  trees of ``sg13g2_buf_2`` and an ``a21oi_1`` and ``o21ai_1`` that drive
  100 to 350 fF of wire. With the flow's own extraction the same path has
  +0.03 ns; sign-off's slow corner takes 1.12 times that capacitance, and
  on these weak drivers the 12% costs 0.6 ns.
- Slew and capacitance. The parity write address registers drive the four
  RAMs' address pins across the stack, 420 to 470 fF, and the resizer left
  them unbuffered within the flow's margin.
- Clock slew. 18 clock pins of the BIST engine and the parity entries sit on
  leaves whose sinks lie far apart but under the 200 um at which the flow
  splits a leaf.
- Hold. One scan input of the parity word register misses by 4 ps at the
  fast corner with 0.88 times the capacitance.

ECO
---

The ECO stage (``make lane-eco``) reads the routed database's own
extraction scaled to sign-off's corners. Its repair reached +0.181 ns
against a 0.3 ns margin by its own estimate (8 cells upsized, 69 buffers,
6 hold buffers), but its detailed route of the 913 touched nets stayed at 4
to 6 violations from the 3rd pass on, and was stopped after more than two
hours, past its 57th pass, with 5 left. The stage is not in
the chain to the final database until it converges, so the figures above are
those of the routed database before it.
