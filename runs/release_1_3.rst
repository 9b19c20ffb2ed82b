Release 1.3: runs L41 and T46 (F1 to F7), L39 and T43 (F1 to F6), L37 and T39 (F1 to F5)
========================================================================================

Release 1.3 is revision 1.3 of release 1.2: the same base layers (release 1.2's
cells, places, fill and every layer below the first metal), with new metal and
via masks that mend findings of the functional review and set ``IDCODE`` to
0x20001001. The last release made, at ``cecb294`` (L41 and T46), holds F1 to F7.
F8 is in the development runs L42 and T47 and has no release yet. The
development runs are in ``revision_1_3.rst`` (L36, L38, L40, L42, T33 to T47).

With F8: make release at c8587d6, stopped
-----------------------------------------

A fresh clone of commit ``c8587d6`` (F1 to F8 in ``rtl/``, with the matcher of
T45) ran ``make release`` from 15:26 UTC on 2026-12-31 at ``nice`` 10, beside the
development build of L42 and T47. ``lane-flow`` made the lane in 3,628 s and
its release run passed (``release-lane exit 0 after 1209 s``). It was stopped at
17:24 in ``top-flow``: the development build's match of the same top had stopped
with ``ECO STOP`` on the TAP's patch (``revision_1_3.rst``, T47), which this
clone's matcher would meet too. The release with F8 has not been made.
``scripts/records/compare_builds.sh`` compared the clone's delivered lane with
that of the development build of L42 and T47: 19 files are the same, the GDS
among them, and ``synth.v`` differs only in its ``(* src *)`` paths
(``release_1_3_compare_f8_lane.txt``).

With F7: make release at cecb294
--------------------------------

A fresh clone of commit ``cecb294`` (F1 to F7; its design, bench, scripts and
matcher equal ``f8eeb53``'s), with no ``build/``, ran ``make release``
(``scripts/release/run.sh``) from 22:22 UTC on 2026-12-30 with an empty HOME, at
4 threads a layout stage. For its first 35 minutes two builds of the bench ran
beside it (``make bench-base``); nothing else ran with it but a build comparison
at the end of ``top-flow``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result at ``cecb294``
   * - ``lane-flow`` (base lane, lane ECO, lane views)
     - 7,604 s
     - made; the base lane's detailed routing took 3,094 s and its two ECO rounds
       969 and 1,205 s
   * - ``release-lane`` (L41)
     - 737 s
     - SIGNOFF PASS, release, 29 checks; setup +0.078 ns, hold +0.021 ns,
       58.263 mW
   * - ``top-flow`` (base top, top ECO, top views)
     - 6,573 s
     - made; the top's metal-only ECO stage took 1,215 s
   * - ``release-top`` (T46)
     - 1,378 s
     - SIGNOFF PASS, release, 31 checks; setup +0.167 ns, hold +0.028 ns,
       266.52 mW
   * - ``make signoff`` (the lane's sign-off beside the own checks that read no
       report, then the top's sign-off, then ``flat-sta`` and ``targets``)
     - 7,100 s
     - SIGNOFF PASS on both levels (29 and 31 checks); OWN CHECKS PASSED, each
       fault case failing as it must; ``flat-sta`` +0.156 ns setup and +0.007 ns
       hold, ``targets`` 23 checks (IR at 1.25 times 0.962% and 0.833%,
       ``metal-bits-top`` 0x20001001, 55 spares used in the top and 1 in the
       lane), 16 of 16 target faults caught; SIGN-OFF STEPS PASSED

The run ended at 04:17 UTC on 2026-12-31 with ``failed: none`` in
``build/release/steps.txt``, 5 h 55 min after it began. ``make signoff``, with
the own checks beside the sign-off runs, took 1 h 58 min where the run of
``6e78d7e``, one step after another, took 2 h 49 min. This is the release of
revision 1.3.

``scripts/records/compare_builds.sh`` compared the clone's delivered levels
(``build/destage_lane`` and ``build/destage_top``) with the development build of
L40 and T45 (``runs/release_1_3_compare_f7.txt``): 44 files are the same, the
GDS of both levels by KLayout's comparison among them. The top's ``synth.v``
differs only in its ``(* src *)`` attributes, which hold each build's own path
to its copy of the RTL; without them the files are equal. T46's figures are
T45's, and L41's are L39's and L40's.

With F7: make release at f8eeb53, stopped
-----------------------------------------

A fresh clone of commit ``f8eeb53`` (F1 to F7, the matcher of T45) ran ``make
release`` from 18:42 UTC on 2026-12-30, beside T45's sign-off runs and own
checks. It was stopped at 19:32 in the lane's base routing
(``lane-flow exit 2 after 2972 s`` in ``build/release/steps.txt``): the
release of ``6e78d7e`` took 6 h 8 min, and this one could not have ended in the
time left. The release of the layout with F7 is the run at ``cecb294`` above.

With F6: make release at 6e78d7e
--------------------------------

A fresh clone of commit ``6e78d7e``, with no ``build/``, ran ``make release``
(``scripts/release/run.sh``) from 02:43 UTC on 2026-12-30, at 4 threads a layout
stage, beside a CI run (``.ci/run``) of the same commit for its first 54
minutes.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result at ``6e78d7e``
   * - ``lane-flow`` (base lane, lane ECO, lane views)
     - 6,510 s
     - made; the lane's final netlist and ECO operations equal T42's build's
       (L38's layout); the GDS files differ in bytes and were not compared by
       shape
   * - ``release-lane`` (L39)
     - 623 s
     - SIGNOFF PASS, release, 29 checks; setup +0.078 ns, hold +0.021 ns,
       58.263 mW
   * - ``top-flow`` (base top, top ECO, top views)
     - 5,440 s
     - made; the top's final netlist and ECO operations equal T42's build's
   * - ``release-top`` (T43)
     - 1,318 s
     - SIGNOFF PASS, release, 31 checks; setup +0.247 ns, hold +0.028 ns,
       266.52 mW
   * - ``make signoff`` (both levels' sign-off runs, then every own check)
     - 10,145 s
     - SIGNOFF PASS on both levels (29 and 31 checks); OWN CHECKS PASSED, each
       fault case failing as it must; SIGN-OFF STEPS PASSED

The run ended at 08:51 UTC with ``failed: none`` in ``build/release/steps.txt``,
6 h 8 min after it began. ``make signoff`` ran its sign-off runs and own checks
one after another, 2 h 49 min of the total. Release 1.3 was then changed again
(F7 in the design review), so this run is the record of the layout with F6
only, and the release itself is the run at the head of this record.

Before F6: make release at ecd08f9, release runs at 4f1f445
-----------------------------------------------------------

A clean clone of commit ``ecd08f9``, with no ``build/``, ran ``make release``
(``scripts/release/run.sh``) from 22:16 to 01:22 UTC, at 4 threads a layout
stage. It built release 1.2's RTL from ``eco/revision_1_3.patch`` and both
levels' base layouts from it, made the delivered levels with the metal-only ECO
stage, ran ``signoff run --release`` on each level and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result at ``ecd08f9``
   * - ``lane-flow`` (base lane, lane ECO, lane views)
     - 2,978 s
     - made
   * - ``release-lane`` (L37)
     - 294 s
     - SIGNOFF PASS, release
   * - ``top-flow`` (base top, top ECO, top views)
     - 2,825 s
     - made
   * - ``release-top`` (T39)
     - 408 s
     - SIGNOFF FAIL: ``power``, ``ir``, ``drc``, ``lvs`` and ``levels`` found no
       lane report, and ``record`` failed
   * - ``make signoff``
     - 5,346 s
     - lane SIGNOFF PASS; top SIGNOFF FAIL on ``record`` alone; own checks
       passed but ``make targets``

The run at ``ecd08f9`` therefore did not release. It had three faults, all in the
project's scripts and records, none in a layout:

- ``scripts/release/run.sh`` started the top's release run beside ``make
  signoff``, whose lane run empties ``build/signoff/destage_lane`` as it starts.
  The top's run then read no lane report for the lane's power, DRC and LVS
  (``error run: macro.report: there is no file
  build/signoff/destage_lane/report.json``). Release 1.2's run had not met this
  race. The script now waits for the lane's release run and points the top's at
  its report (``-D lane_report``).
- ``runs/signoff.csv`` still held T32's row for the top, and the revision has
  5,864 excepted endpoints where T32 had 5,856: the spare flop that holds
  ``request_seen`` is a new register on ``tck`` under the crossing exceptions.
  ``signoff run --record`` on T38, the development build of the same commit's
  layout, wrote the top's row (run ``record_top2``).
- ``make targets`` required every spare to be tied and open, as on release 1.2,
  so the 1 spare used in the lane and the 36 in the top failed
  ``spare-ties``. A spare that the level's ECO operations name is now exempt
  from the tie rules and kept off the chains; a wired spare not named there, or a
  named one the level lacks, is a fault (new fault case
  ``tests/cases/targets_eco_operations.tcl``).

These three changes are commit ``4f1f445``. It touches no input of any stage,
so in the clone's build folder ``make -n`` of both levels' GDS and views had
nothing to do (``make lane-gds lane-abstract top-gds top-views`` ran nothing and
ended in 2 s). There, at ``4f1f445``, from 03:55 UTC:

- ``signoff run signoff/destage_lane.toml --release``: SIGNOFF PASS, 29 checks
  (L37 again).
- ``signoff run signoff/destage_top.toml --release -D
  lane_report=build/signoff/release_lane/report.json``: SIGNOFF PASS, 31 checks
  (T39 again).
- ``make targets``: 23 passed, 1 not applicable; ``make targets-fault``: 16 of 16
  caught.

Both levels of the clean build are therefore signed off as releases. What is
not met is the letter of the release procedure: the one ``make release`` from a
clean clone ran at ``ecd08f9`` and failed; the release runs passed at
``4f1f445`` on that clone's build, and ``make release`` was not repeated in a
fresh clone at ``4f1f445``.

Base rebuilt against release 1.2 (at ecd08f9)
---------------------------------------------

``scripts/records/compare_builds.sh`` compared the clean clone's
``build/base/`` with release 1.2's own release build (``3a4bdf6``, L35 and T32),
file by file (``release_1_3_compare.txt``):

- 68 files the same: every stage database of both levels written out as DEF (30),
  and 38 text files (final netlists, SPEF at every corner, chain lists, latency
  files).
- ``synth.v`` of each level differs only in the source paths of its ``src``
  attributes (``build/base/rtl/`` against ``rtl/``); without those lines the
  two are equal.
- The base does not write the views and GDS that only a delivered level needs
  (lane typical Liberty and latency, the top's views and LEF, both GDS). The
  delivered GDS is the ECO stage's, and ``frozen`` holds it to the base
  database.

Verdicts and figures before F6
------------------------------

Figures of the clean build at ``ecd08f9``: the lane from L37 (release run,
SIGNOFF PASS), the top from its ``make signoff`` run (SIGNOFF FAIL on ``record``
only) and T38. Setup and hold in ns, each slow / typical / fast; TNS is 0 in every
mode and corner of both levels.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup WNS
     - hold WNS
   * - lane, func and mbist
     - +0.078 / +0.232 / +0.347
     - +0.050 / +0.045 / +0.021
   * - lane, shift and capture
     - +0.763 / +2.200 / +3.026
     - +0.050 / +0.045 / +0.021
   * - top, func and mbist
     - +0.091 / +1.730 / +2.531
     - +0.062 / +0.049 / +0.028
   * - top, shift and capture
     - +1.619 / +2.322 / +2.727
     - +0.062 / +0.049 / +0.028

- Flat timing (``make flat-sta``, both netlists): setup +0.091 ns, hold +0.007
  ns, register skew 0.625 ns slow and 0.313 ns fast against 0.8; its three fault
  cases caught. Release 1.2: +0.156, +0.007, 0.625 and 0.313.
- Power in the sustained window: top 266.507 mW (at most 266.9; release 1.2
  266.490), lane 58.263 mW. IR drop: lane 0.329% VDD and 0.349% VSS, top 0.440%
  and 0.318%; at 1.25 times sustained power 0.962% VDD and 0.833% VSS (at most
  2.0%).
- ``make targets`` on the clean build: 21 of 23 passed, ``spare-ties`` failed on
  both levels (above); at ``4f1f445`` on T38 all 23 pass and the 16 fault cases
  are caught. Hold buffers 7.12% (lane) and 2.63% (top), longest stitch 149.0 um,
  ``IDCODE`` wiring 0x20001001.
- ``make scan-shift-lane`` and ``scan-shift``: every chain passes (8 lane chains,
  32 top chains). ``make chain-lists``: 8 lane chains of 672 and 673 elements, 32
  top chains of 782 and 783. ``make mbist-netlist``: clean, lane 2 RAM 1 and
  sorter B runs pass, each also reading done 0, aborted 1 after a start in test
  mode (F3); the unexpected RAM fault fails. ``make handoff-check``: 200 group
  rows and 24 insertions within tolerance. Strict antenna, clock channels,
  xcheck, random start, sparse batches, BIST monitors and survivor tests pass,
  each fault case failing.
- Run time: 3 h 6 min for the clean ``make release`` (steps above).

Spares, ``frozen`` and mask layers before F6
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - spares used
     - spares left
     - ``frozen``: cells added, removed, resized, moved
     - nets rerouted
     - GDS layers that differ from release 1.2's
   * - ``destage_lane``
     - 1 (a21oi)
     - 587 of 588
     - 0, 0, 0, 0
     - 6
     - Metal1 to Metal5 (8/0, 10/0, 30/0, 50/0, 67/0), Via1 to Via4 (19/0, 29/0,
       49/0, 66/0)
   * - ``destage_top``
     - 36: 8 buf_16, 8 inv, 7 o21ai, 5 a21oi, 4 nand2, 2 nor2, 1 xnor2, 1 flop
     - 426 of 462
     - 0, 0, 0, 0
     - 117
     - Metal1 to Metal5 (8/0, 10/0, 30/0, 50/0, 67/0), Via1 to Via4 (19/0, 29/0,
       49/0, 66/0)

The top's layers are from ``scripts/records/gds_layers.py`` on T38's GDS against
release 1.2's (the top cell flattened, lanes included). ``frozen`` is
sign-off's judge of the base layers; the list is for the mask order.

Not run or not checked
----------------------

- The ECO matcher finds the patch by random simulation on two sets of 4,096
  patterns; sign-off's ``equiv`` and ``rtl`` are its proof.
- Flat hold stays +0.007 ns and the longest scan stitch 149.0 um against 150, as
  in release 1.2. The lane's setup margin stays +0.078 ns. Before F6 the top's
  setup margin had fallen from +0.248 to +0.091 ns on F1's patch; with F6 (T42)
  the top reads +0.247 ns and F1's paths +0.474 ns (``revision_1_3.rst``).
- The mask-layer list above was made on T38's GDS; with F6 it was not made
  again, since release 1.2's GDS was not at hand in the build. ``frozen`` holds
  T42's base layers to release 1.2's database.
- Three mutants survive each level's draw, as in release 1.2, and are caught by
  own checks.
