ECO rehearsals
==============

The stage was rehearsed twice: first on the development build (runs L34 and
T31), which this record describes, and then on release 1.2's layouts (runs L35
and T32) in a build folder of its own, whose verdicts and ``frozen`` figures are
in ``runs/release_1_2.rst``. On the release both rehearsals pass the same checks,
with 186 nets rerouted in the lane (its database the same as here, byte for byte)
and 46 in the top.

The metal-only ECO stage (``flow/eco.mk``, ``flow/eco/``,
``scripts/eco/match.py``) was rehearsed by ``make -j2 eco-rehearsal`` on the
development build with spare cells in ``build/`` (runs L34 and T31): 42 groups
of 14 in the lane, and the IDCODE bits of the top on their metal-set tie pairs.
The rehearsals wrote only into ``build/eco_lane``, ``build/eco_top``,
``build/eco_stop`` and ``build/signoff/eco_*``.

Each rehearsal applies its patch of ``tests/cases/eco/`` to a copy of
``rtl/``, synthesizes it with the level's ORFS settings, and compares that
netlist with the base database by random simulation (4,096 patterns, scan_en
held at 0, register outputs, inputs and named tie cells as sources). A named
tie cell that drives logic only in the new netlist takes over its sibling's
net. Every other changed endpoint is rebuilt from base nets of the same
function and from spare gates of the nearest groups within 150 um, mapped by
ABC onto the kinds that the spares hold. The edited database is routed
incrementally and goes through the level's own final stage and GDS script.

Changes
-------

.. list-table::
   :header-rows: 1

   * - rehearsal
     - change
     - what the stage did
   * - lane, ``lane_parity_error.patch``
     - P and Q completions carry ``cpl_error`` when a data segment of their
       stripe had a read error (one new flag register)
     - one changed endpoint (``u_crc.cpl_error`` D); five gates of the new
       netlist mapped onto eight spare gates and one spare flop of groups 30 and
       39, one inverter served by an xnor2 with its other input held low; the
       flop on the result gate's leaf net 38 um away; 29 pins moved
   * - top, ``top_idcode_version.patch``
     - IDCODE version 1 to 2 (0x20001001)
     - bits 28 and 29: each bit's net moved to the other tie cell of its
       ``metal_bit``, the freed cell kept on an open net of its own
   * - stop case, ``lane_error_crc.patch``
     - Q's completion carries the CRC of the stripe's last errored segment
       (32 new registers)
     - stopped, nothing placed

The stop case is ``make eco-stop-fault``, which passes only when the stage
refuses with its reason:

::

  ECO STOP: the change needs 32 sg13g2_sdfrbpq_1 within 150 um of (917.2, 1001.2) um,
  and the free spares there hold 2

Sign-off
--------

Each rehearsal ran ``signoff run`` with ``--only frozen,equiv,structure,timing,
placement,routing,antenna,drc,lvs``. Timing covers the four modes at the slow,
typical and fast corners. The base figures are the development build's own
sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - verdict
     - SIGNOFF PARTIAL, 16 passed, none failed
     - SIGNOFF PARTIAL, 16 passed, none failed
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (frozen)
     - 186
     - 37
   * - nets that the stage gave the router
     - 22
     - 4
   * - setup / hold slack, ns
     - 0.074 / 0.021 (base 0.078 / 0.021)
     - 0.293 / 0.026 (base 0.293 / 0.026)

The router reroutes more nets than the stage gives it. Read back from the
database, the detailed router's first pass found 670 markers in the lane
(481 of them Metal1 spacing) that the base's own route had left clean, and its
repair passes moved the neighbours' wires. No check failed on them.

Antennas
--------

The first lane tries stopped in the stage:

::

  Pin: fanout7440/A (sg13g2_buf_2)
    Layer: Metal3
      Cumulative area ratio:  205.28
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The patch had put a spare nand2 on ``net7447``, a fanout net whose pins lie
about 300 um from the spare. Routed again from its pins, the net broke the
ratio at a pin of its own, with other seeds, with jumpers asked for before the
route (global routing saw no violation), and with the patch's pin moved off it.
Diodes are new cells, so the stage now moves the patch's pins from such a net
to the next base net of the same function, gives the net back its base wire
when its pins are the base's again, asks for jumpers while the routed wires
show the ratio, and routes again, three rounds at most. The lane passed in the
first round (the nand2 on ``net7440``).

The first top run removed two cells in the ``frozen`` figures: each freed tie
cell had been left with no signal net, and a cell with no connection drops out
of the netlist. The freed cell now keeps an open net, named as in the new
netlist.

Not checked
-----------

- The top's LVS takes the lane's inside as clean from the base lane's own
  sign-off report (``lane_report``).
- Sign-off ran only the checks named above. Bench, gate simulation, coverage,
  crossings, power and IR drop were not run on the rehearsals. The top's bench
  still expects IDCODE 0x10001001, and the stage copies only ``rtl/``, so a
  revision's change to the bench is not applied by it.
- The leaf nets of the lane's patch lie up to 300 um from the spares: the
  150 um reach bounds the spares against the changed register, not the wires
  to the base nets that the patch reads.
