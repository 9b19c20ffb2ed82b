L7 to L9 and T7 to T11: from placement to a routed lane
=======================================================

These runs took the flow past placement. Each was made in a scratch folder
from a saved database of the one before, with 4 threads, and none of them is
the committed result: the full runs that followed are recorded in
``lane_full_run.rst`` and ``top_full_run.rst``.

Lane routing over the RAM stack (L7)
------------------------------------

Run L4 overflowed in 682 vertical tiles over the RAM stack, where the RAMs
block Metal1 to Metal4 and Metal5 runs horizontally. The locked routing limit
lets signals use TopMetal1, which runs vertically between the lane's supply
straps (about 26 tracks in each 72 um pitch). Global route of L4's placed
lane with signals on Metal2 to TopMetal1:

::

  Metal4          226186         53645           23.72%             0 /  0 /  0
  TopMetal1        62694          8666           13.82%             0 /  0 /  0
  Total           913187        193620           21.20%             0 /  0 /  0
  worst slack max -0.466

No overflow, and the worst path with global-route parasitics went from
-1.14 to -0.47 ns before repair, because the nets that crossed the stack no
longer detour. The flow now routes signals on Metal2 to TopMetal1 at both
levels and clocks on Metal2 to Metal5.

Top band density and the south strip (T7, T8)
---------------------------------------------

The top of run T6 overflowed in 65,126 tiles over the lanes. The band's
cells sat at the placer's density of 0.60 in a cluster under the read port,
about 25% of the band's area, and the router detoured band nets across the
lanes. At a density of 0.35 (run T7) global route had no overflow, but the
placer spread cells of the read arbiter into the south strip, 1,900 um from
the read port, and the worst path at placement fell to -1.52 ns
(``rd_arready`` to ``rd_arvalid``, with 0.34 pF nets). Run T8 holds the
strip free during global placement, and later keeps it as a fence for the
flash port buffers alone:

.. list-table::
   :header-rows: 1

   * - run
     - density
     - south strip
     - WNS at placement (ns)
     - global route overflow
     - WNS at global route (ns)
   * - T6
     - 0.60
     - open
     - -0.019
     - 65,126 (earlier floorplan)
     - not read
   * - T7
     - 0.35
     - open
     - -1.523
     - 0
     - -1.285
   * - T8
     - 0.35
     - free during placement
     - -0.005
     - 0
     - -0.705

After scan stitching the top overflowed again in 529 horizontal tiles
between the read port and the command and log pins (run T9), and in 257
vertical tiles of one net. That net ran over lane 2 because a repair buffer
had been legalized into the strip from a Steiner point over the lane. The
strip became an exclusive region for the flash port buffers, and the top's
Metal3 adjustment went from 0.5 to 0.3, which the band's 35% density allows.
Global route then had no overflow (run T10).

Clock tree (L8, T11)
-------------------------

The tree builder put the lane's RAMs on a macro tree of their own, balanced
with delay buffers, and clocked them 1.8 ns after the registers that capture
their 7.0 ns read (run L8, at global route):

::

  3.885 ^ u_ram1.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
  10.916 ^ u_ram1.rd_data[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  10.380 ^ u_ram1.rd_data[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -1.145   slack (VIOLATED)

The RAMs' clock pins now leave the tree before it is built and join a
buffer after its root, so that they are clocked early (0.5 ns against the
registers' 2.1 ns). With that, the lane met setup after the tree
(+0.018 ns) and came within 0.015 ns at global route. In the top, the same
branch carries the four lanes' clock pins. Put on the root net itself, they
and their wire loaded the root with 2.6 pF and pushed the top's registers to
5.5 ns (run T11, first tree); on the branch, the top's registers sit at 2.7 ns and each
lane's at about 0.8 plus its own 2.0 ns (run T11).

The first trial lane (L9) routed to no violations in three detailed-route
passes (the first, then one for each round of antenna diodes), 55 minutes
in all. A sign-off run on it, without function, power, IR and decks, found:

::

  FAIL  slack        setup/func/slow_1p08V_125C: -1.0194 ns, u_parity.read_pointer[2]$_DFFE_PN0P_/Q to u_serializer.parity_word[38]$_DFF_P_/D
  FAIL  slack        hold/func/fast_1p32V_m40C: -0.087113 ns, scan_in[2] to u_ram2.b_data[13]$_DFF_P_/SCD
  FAIL  electrical   slew/func/slow_1p08V_125C: 46 pins over; worst _10087_/A2 3.542 ns (at most 2.507)
  FAIL  electrical   capacitance/func/typ_1p20V_25C: 8 pins over; worst u_ram2.u_macro/A_DOUT[16] 82.89 fF (at most 64)
  FAIL  clocks       slew/func/typ_1p20V_25C: 328.32 ps (at most 150); 27 of 5379 pins over
  FAIL  structure    latch: 8 latches not listed under [[allow]] what = "latch"

The flow's own final report had +0.006 ns for setup. Sign-off times the slow
corner with 12% more capacitance and also checks the typical corner, whose
limits at the RAMs' pins are a fifth tighter, so repair at global route now
keeps 25% of slew and capacitance and 0.2 ns of setup in hand. The RAMs'
BIST clock pins had stayed on the register tree and missed the RAMs' 0.8 ns
hold by 0.86 ns; they join the early branch too. The clock pins over 150 ps
sat on leaf nets whose sinks lay up to 900 um apart, and such leaves are now
split. Fanout trees of ``sg13g2_buf_1`` cost 0.4 ns a level on the
lane's ``flash_tready`` paths, so the resizer no longer uses that cell. The
lockup latches are listed in both configurations.
