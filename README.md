# Destage engine

The destage engine empties the write cache of an airborne recorder's storage
controller to flash after a power fault, while the battery holds the cache DRAM
up. It fetches dirty-segment descriptors on a 256-bit AXI4 read port, merge-sorts
each batch of 256 by array stripe in two 256x48 SRAMs, reads the 2 KiB segments
on the same port and deals whole stripes to four lanes. Each lane streams its
8+2 stripe to its flash module on a 64-bit AXI4-Stream, computing P (XOR), Q
(GF(2^8)) and a CRC-32C per segment over four two-port 512x32 SRAMs. For every
stripe the top sends a log record on a 32-bit AXI4-Stream, so that restore can
rebuild consistent stripes. Configuration arrives as packets on a 32-bit
AXI4-Stream, and an IEEE 1149.1 TAP starts memory BIST and scan mode.

The block is built in IHP SG13G2 at 120 MHz as a top level (`destage_top`) with
one hardened partition, the lane (`destage_lane`), placed four times.

![routed top level with its four lanes, run T29 of release 1.1](runs/destage_top_final.png)

The specification is `doc/specification.rst`, the ports, registers and records
are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, and
the review findings with their tests are in `doc/design_review.rst`. The RTL is
frozen (see the specification): later RTL changes need a reason from a report, a
review or a failing test. Release 1.1 adds clock gates for power at sustained
destage, for the reason and with the review that `runs/power_recovery.rst` and
`doc/design_review.rst` give.

## Targets and results

The table is release 1.1's, the last release. Release 1.1 is commit `b9c7561`,
built by one `make release` (`make signoff` and the release runs of both levels)
from a clean clone of that commit: lane run L32 and top run T29, recorded in
`runs/release_1_1.rst`. L32 and T29 repeat attempt 3's runs L31 and T28, whose
figures `runs/signoff.csv` holds. Both levels are signed off: L32 and T29 are
SIGNOFF PASS, in `make signoff` and as release runs, and `tb/pending` was empty.
Flat timing, scan, the netlist MBIST run, the March C- monitors, the strict
antenna deck, the targets script, the hand-off view check, the clock channel
trace and the other own checks pass on that run, and each fault case fails as it
must. Release 1.0's table is in `runs/release_1_0.rst`.

| target | specification | lane (L32) | top (T29) |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 (bench run `workload`) | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow corner, func and mbist | 0 ns or better | +0.084 ns | +0.252 ns |
| setup, slow corner, shift and capture | 0 ns or better | +0.718 ns | +1.664 ns |
| hold, fast corner, every mode | 0 ns or better | +0.033 ns | +0.025 ns |
| DRC and LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass |
| routing and antennas | clean | 0 router violations, no antenna fault | 0 router violations, no antenna fault |
| strict antenna deck | ratio 220 at most | nothing over (8 items within it) | nothing over (16 items within it) |
| slew, capacitance, fanout | Liberty's limits | pass | pass |
| clock pin slew, typical corner | 150 ps at most | 53.7 ps | 75.5 ps |
| port registers' clock spread, slow corner | 0.5 ns from their mean | 0.232 ns | 0.296 ns |
| static IR drop at sustained power | lane 0.5%, top 1.1% | 0.321% VDD, 0.350% VSS | 0.461% VDD, 0.311% VSS |
| IR drop per rail at 1.25 times sustained power, five taps | 2% | | 0.977% VDD, 0.826% VSS, lane and top added (`make targets`) |
| hold buffers | under 10% of cell area | 7.36% | 2.77% (`make targets`) |
| utilization, all cells and RAMs over the top's core | 56% | 61.5% of the lane's own core | 56.51% (`make targets`) |
| outline | near 1.6:1, channels 40 um at most | 980.16 x 2,101.68 um | 4,014.24 x 2,525.04 um (1.59:1), channels 24.48 um |
| die area (locked goal) | 10,136,117 um2 at most | | 10,136,116.57 um2, the outline of RTL freeze |
| scan | 32 chains within 2%, no stitch over 150 um but at a lockup latch | 8 chains of 672 and 673 (`make scan-shift-lane`) | 32 chains of 780 to 782 flops (0.26% apart), through the lanes first (`make scan-shift`) |
| memory BIST through the TAP, final netlist | 40,000 cycles at most, 19 fail bits | | all bits clear, planted faults read back at their bits, 10,314 cycles (`make mbist-netlist`) |
| clock skew across lanes and top | 0.8 ns | | 0.769 ns slow, 0.331 ns fast (`make flat-sta`) |
| flat timing of lanes and top | 0 ns or better | | setup +0.184 ns, hold +0.019 ns (`make flat-sta`) |
| coverage | 90% of lines and branches | 99.3%, 99.4% | 99.1%, 98.0% |
| mutants | 85% and 70% caught | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| power in the sustained window | 266.9 mW at the top (release 1.0 less 10%) | 58.3 mW | 266.5 mW, each lane counted with its own |

## Power at sustained destage

Sign-off's power check of release 1.0 read 296.6 mW for `destage_top`, each lane
counted at its own 61.7 mW. Release 1.1 aimed at 10% less, 266.9 mW or below, with
every other target kept, and reads 266.464 mW (-10.16%). The breakdown by group and
the runs are in `runs/power_recovery.rst`. Three attempts went through sign-off;
release 1.1 is attempt 3 made again from a clean clone.

| | release 1.0 (L27, T24) | attempt 1 (L29, T26, `5b6b17c`) | attempt 2 (L30, T27, `46bdc3f`) | attempt 3 (L31, T28, `02aa534`) and release 1.1 (L32, T29, `b9c7561`) |
|---|---|---|---|---|
| what changed | | clock gates on 349 lane and 1,224 top register bits; idle and channel-crossing clock buffers; top leaves of buf_8 | and delay, balance and leaf-split cells made smaller; top tree of buf_8 | and a delay in front of each clock gate whose registers come early |
| lane power | 61.718 mW | 61.344 mW | 58.870 mW | 58.281 mW |
| top's own power | 49.729 mW | 36.297 mW | 33.386 mW | 33.338 mW |
| `destage_top` power | 296.602 mW | 281.674 mW (-5.0%) | 268.866 mW (-9.35%) | 266.464 mW (-10.16%) |
| lane setup / hold, slow / fast | +0.008 / +0.020 ns | +0.205 / +0.023 ns | +0.112 / +0.020 ns | +0.084 / +0.033 ns |
| top setup / hold, slow / fast | +0.450 / +0.032 ns | +0.390 / +0.057 ns | +0.493 / +0.035 ns | +0.252 / +0.025 ns |
| lane port skew, slow | 0.177 ns | 0.420 ns | 0.519 ns, over 0.5 | 0.232 ns |
| flat register skew, slow | 0.739 ns | 1.067 ns, over 0.8 | 1.127 ns, over 0.8; flat hold -0.0002 ns at the fast corner | 0.769 ns; flat setup +0.184 ns, hold +0.019 ns |
| lane and top IR drop, worst rail | 0.363%, 0.490% | 0.401%, 0.486% | 0.361%, 0.471% | 0.350%, 0.461% |
| sign-off verdicts | PASS, PASS | lane FAIL on `record` only; top FAIL on `levels` and `record` | lane FAIL on `clocks` (port skew) and `record`; top FAIL on `levels` and `record` | PASS, PASS, and PASS as release runs |

In attempts 1 and 2, `record` failed because `runs/signoff.csv` then held release
1.0's figures, and `levels` on the lane's run.
The routed lane of run L30 and top of run T27 are `runs/destage_lane_L30.png`
and `runs/destage_top_T27.png`.

## What is closed and what is open

At release 1.1 (`b9c7561`), closed:
- Release 1.1 itself: one `make release` from a clean clone, L32 and T29 SIGNOFF
  PASS in `make signoff` and as release runs, every own check passing and each
  fault case failing as it must, in 2 h 42 min (`runs/release_1_1.rst`). Its
  layouts are attempt 3's (L31, T28) file for file.
- The bench is locked as it stood at release 1.0 (every file under `tb/` and
  `model/destage_ref_pkg.sv`). Open items now stand in `tb/pending`, which is
  empty; `signoff/pending` is gone. `signoff run --only lock` passes on both
  levels.
- Where the power goes: release 1.0's sustained power by sign-off's groups, with
  the largest units, in `runs/power_recovery.rst` (`scripts/records/power_groups.py`).
  The parity RAMs take 6.07 mW each, not the 9 mW once estimated.
- Clock gates on register banks that sustained destage leaves unchanged (the
  specification's Clocks section), reviewed (findings G1 and G2), with the locked
  bench passing unchanged, coverage and mutants at their bars, and two new checks:
  `make random-start` (the bench from random power-up states) and
  `make survivor-tests` (survivors 1 and 30 of the top's mutant draw).
- The power aim: release 1.1 reads 266.464 mW against 266.9, with every target of
  release 1.0 kept (the table above). The IR drop fell with the power: at 1.25 times
  sustained power, from 1.039% to 0.977% on VDD and from 0.897% to 0.826% on VSS.
- The lane's clock nets no longer cross a RAM channel: `make clock-channels`
  passes on L32 with `tests/clock_channels.misses` empty.
- The top's Liberty views give the clock insertion through the lanes
  (`flow/destage_top/tree_paths.tcl`). Written by `write_timing_model` alone, T28's
  views gave 0.931 ns of earliest `clk` insertion at slow against 1.812 ns in the
  netlist, and `make handoff-check` failed on them.

At release 1.1, open:
- At the built egress depth of 10, a 22-cycle memory makes one lane's flash
  stream idle for 2 cycles, a listed miss of the depth sweep, as in release 1.0.
- The chip has to confirm the reset length of its read interconnect and memory,
  and choose the `IDCODE` manufacturer field (`doc/integration.rst`).

At release 1.0 (`e7ee737`), closed:
- RTL of both levels, frozen; `EGRESS_DEPTH` 10. One change since the freeze, for
  finding T1 of the design review: the BIST status now reads aborted for a run
  stopped after the top's engine has finished (`rtl/top_mbist_ctrl.sv`).
- The twelve-run bench on the kit's RAM models, with coverage and mutants at
  both levels, the four-state Icarus check, and the gate-level scan shift and
  MBIST runs on the routed netlists. Lane mutants 16, 28 and 32 are proven
  equivalent (`make mutant-proofs`).
- The lane: SIGNOFF PASS in L27, and in its release run.
- The top: SIGNOFF PASS in T24, and in its release run, the gate-level runs from
  all four start states among them. The lock's die area goal now reads the outline
  that it names (10,136,117 um2).
- The top's port skew. In T22 the last register of one top chain hung on a delay
  buffer that the tree stage's balance had put ahead of an early leaf, 514 um from
  the net that fed it, and came 0.540 ns after the port registers' mean. Each ECO
  round now moves a port register over 0.4 ns after that mean, on the extracted
  wires, to a net of its branch near the mean. T23 and T24: 0.161 ns.
- The lane's clock around its RAM stack: the routed lane's registers spread over
  0.545 ns at sign-off.
- Flat timing of the four lanes and the top in every mode, with register skew
  0.739 ns at the slow corner against 0.8 (`make flat-sta`).
- Setup and hold of both levels in every mode at every corner, at each level's
  sign-off and in flat timing.
- IR: the lane's share, the top's, and the 2% limit per rail at 1.25 times
  sustained power with both levels added (`make targets`).
- Utilization 56.03% of the top's core (`make targets`).
- Layout of both levels to GDS, the hand-off views (`make handoff`) and their
  check (`make handoff-check`), the test document (`doc/test.rst`) and the chain
  lists of the release (`doc/chains/`).
- Mutant 17 of the top's draw is caught by `make mbist-march` (see the weaknesses
  below for sign-off's count).
- The top's IR feed points: all ten lie wholly on their bars, clear of every end
  (`doc/integration.rst`).
- Code that the flow, the bench and the hand-off check repeated is shared:
  `new_clock_buffer`, `clock_driver`, `branch_nets` and `register_arrivals` in
  `flow/common/procs.tcl`, the RAM channels of the tree stage and of the clock
  channel trace in `flow/common/channels.tcl`, the bench's MBIST abort tasks, the
  bench's pass rule and the fault cases' edited RTL copy in `tb/bench.mk`, and the
  hand-off check's session ending and constraint loading in
  `scripts/handoff/ports.tcl`. Each changed stage was run again from the release's
  databases of L26 and T23 (tree, global route, the three ECO rounds, the lane's
  latency files) and wrote the same DEF and files; the bench, the hand-off check,
  sign-off's bench and mutants and every changed fault case gave the same results.
- Read latency at depth 10: 2,560 cycles hold up to a 21-cycle memory
  (`make depth-sweep`). Stripes per batch: 11 in a destage's first batch, 6 in
  one small batch among full ones, 8 in later batches in a row
  (`make sparse-batches`).

At release 1.0, open:
- At the built egress depth of 10, a 22-cycle memory makes one lane's flash
  stream idle for 2 cycles, a listed miss of the depth sweep.
- Four clock nets of the routed lane crossed a RAM channel (fixed since, above).

Weaknesses written down at release 1.1:
- `make random-start` reaches a reset that stays low from power-up only from
  seeds whose random state starts a reset synchronizer and `test_mode` at 0; the
  five seeds were chosen for that with Verilator 5.046 and may need choosing again
  with another version or RTL.
- `tests/survivors.mk` and `tests/random_start.mk` repeat the shape of the bench's
  build recipes in `tb/bench.mk`, which is locked and so cannot take a shared
  macro; `tests/survivors.mk` repeats the proof loop of the mutant proofs.
- The clock gate instances in the RTL repeat one four-line pattern, as the
  wrapper requires.
- The margin under the power aim is 0.44 mW, and the lane's setup margin at the
  slow corner is +0.084 ns (top +0.252 ns, flat +0.184 ns); flat hold is +0.019 ns
  at the fast corner, and the register skew 0.769 ns against 0.8.
- Sign-off's mutant draws of release 1.1 leave three survivors at each level. In
  the lane, mutant 6 is caught by `make mbist-port-b`, and 16 and 28 are proven
  equivalent by `make mutant-proofs`, as in release 1.0. In the top, survivors 1
  and 30 are caught by `make survivor-tests`, and survivor 18, lane 0's march
  without reads (release 1.0's mutant 17), by `make mbist-march`.
- The top's clock tree paths in its Liberty views come from a second timing
  session, not from `write_timing_model`; `make handoff-check` compares them with
  the netlist and passes within 0.064 ns at slow.

At release 1.0, weaknesses written down:
- The lane's setup margin is +0.008 ns, on the exit latch of chain 2 to
  `scan_out[2]`. Six of the eight exit latches share one clock buffer that the
  first ECO round adds. Flat timing's hold margin is +0.007 ns, inside lane 1.
- The port register set of the ECO step (1,538 registers at the top) is wider
  than sign-off's (784), and its mean reads about 0.17 ns later than sign-off's
  on T22's route; the step acts only 0.4 ns after its own mean.
- The tree stage's moves of clock cells out of the RAM channels stop after four
  rounds, and the fourth still moved six cells.
- The channel buffers put about 0.5 ns more into the lane's insertion delay.
- Mutant 17 of the top's draw (lane 0's march without reads) survives sign-off's
  bench, whose kit RAM model cannot fail a read, and sign-off's bench may not bind
  into the design, so sign-off's draw still counts it as a survivor. `make
  mbist-march`, which checks every BIST operation of the 19 RAMs against March C-
  with monitors bound to the kit's models, catches it: its exact change in lane 0
  is one of that check's two fault cases, and fails it as it must.
- OpenROAD's IR solver, as sign-off runs it, builds a wrong mesh when a feed
  square sits on a strap's end. The lane's feed points sit clear of the ends. The
  top's ten lie on the middle of their TopMetal1 bars, none on an end
  (`doc/integration.rst`, Power feed points), and none was moved. Two of them sit
  where a strap crosses its bar, and sign-off takes the bar's 12 um square there.
- The RAM input diodes are placed in the top only: in the lane's RAM stack they
  left shorts that the router could not clear.
- Sign-off's DRC does not check density, and its release runs leave out the kit's
  extra rules at this size (the `make signoff` runs include them).
- Sign-off's electrical check does not count antenna diodes against the fanout
  limit; the flow's ECO rounds split such nets anyway.
- Of the pairs that `duplicates --change --base 69bc940` listed, those left
  unmerged are alike in shape only or are wiring: the March C- monitor's `bind`
  lists, the ending of `flat_sta.tcl` against the hand-off scripts, `mutants.mk`
  against the bench's recipes, the clock-buffer insertions of `cts.tcl` and
  `eco.tcl` that join their loads before the buffer (a merge would change the
  order of pins on the new nets), and the two fault cases of `make mbist-march`.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench, coverage and
mutants through the sign-off command, the depth sweep, the sparse-batch runs, the
planted port-B fault of the mbist run, the March C- monitors of `make mbist-march`,
the four-state check, the mutant proofs,
the fault cases of the bench and of those checks (lane 0's and lane 3's march
without reads for `make mbist-march`), the strict antenna check's
fault case, the random-start bench runs and the survivor tests with their fault
cases, the lane through placement with the floorplan check (also on a
faulty case) and early sign-off of both levels. These run in four groups side by
side (sign-off and the flow, the sweeps, the bench checks, the mutant proofs),
and took 560 s from a fresh clone with an empty HOME at commit `fc7909a`, the
release record's commit (601 s at `ff75f5a`, with release 1.1's `make signoff`
sharing the machine).

`make signoff` rebuilds both levels to GDS from the committed files, runs
`signoff run` on `destage_lane` beside the top's flow and then on `destage_top`
(every check, mode and corner), and then the project's own checks
(`make own-checks`, the hand-off views and their check among them). It fails at
the end if any step failed. A SIGNOFF OPEN verdict does not fail it. `make
release` runs it and then `signoff run --release` on both levels, in which nothing
may be open, and writes each step's time to `build/release/steps.txt`. At 8
threads the lane's flow took 35 minutes and the top's 40 from synthesis, and the
whole release run 2 h 36 min (runs L26 and T23, the machine to itself); release
1.0's run took 2 h 59 min, with CI runs beside its lane flow (runs L27 and T24).
Release 1.1's took 2 h 42 min (runs L32 and T29): the lane's flow 45 minutes, the
top's 38, and `make signoff` after the top's flow 79, with one CI run beside it.

| target | what it does |
|---|---|
| `make lane-gds`, `make top-gds` | one level to GDS, through the ECO stage; `lane-abstract` writes the lane's LEF and Liberty views |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode and chain lists of both levels, in `build/handoff/` |
| `make handoff-check` | each level's LEF placed in a chip-sized die and its Liberty timed against its netlist and SPEF, by port group and corner |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset |
| `make scan-shift`, `scan-shift-lane` | scan shift through every chain on the final netlists |
| `make chain-lists` | chain lists for the test house, in `build/gatesim/chains/`; the release's copies are in `doc/chains/` |
| `make mbist-netlist` | MBIST through the TAP on the final netlists, with planted RAM faults |
| `make flat-sta` | flat timing of the top with the four lanes, every mode, slow and fast |
| `make strict-antenna` | the kit's antenna deck with diodes counted only from the layer that joins them, on both GDS |
| `make mutant-proofs` | k-induction proofs that lane mutants 16, 28 and 32 change nothing that is read |
| `make mbist-march` | the mbist, crossing and tap runs with a March C- monitor bound to each BIST port of the 19 RAMs |
| `make clock-channels` | every clock net of the routed lane traced for a cell or wire in a RAM channel, against the listed misses |
| `make mbist-port-b` | the mbist run on the bench's own parity RAM model with a port-B address fault planted in lane 0 |
| `make sparse-batches` | the workload with few stripes in a batch, with listed misses |
| `make random-start` | the bench's twelve runs from five random power-up states |
| `make survivor-tests` | a proof that the top BIST engine's clock gate closes when idle, and the workload with four log records queued |
| `make release` | `make signoff` and the release runs of both levels, from a clean checkout |
| `make targets` | utilization, outline, channels, pin edges, hold buffer area, chains, IR at 1.25 times sustained power |
| `make model`, `make bench` | the Murphi models (Debian's `rumur`) and the bench under Verilator |

The flow's wire capacitance per layer comes from `scripts/rc_fit/fit.py`, a fit of
a routed level's extracted nets to their routed length (runs L21 and T17); its
figures are written into `flow/common/procs.tcl`. `scripts/records/worst_paths.py`
writes the worst path of each mode of a sign-off run into `runs/paths/`, and
`scripts/records/release_tables.py` the tables of a release run's record.
`scripts/records/power_groups.py` writes a sign-off run's power by group, with
the largest units, instances and nets of each, `scripts/records/chain_table.py`
the chain tables of `doc/test.rst` from the chain lists, and
`scripts/records/compare_builds.sh` compares two build folders stage by stage
(DEF of every database, netlists, views, SPEF and GDS).

Stages rerun when the content of their inputs changes: a stamp under
`build/stamps` holds a hash of each stage's inputs.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD and OpenSTA,
Yosys with `read_slang`, SBY with Yices, Verilator, Icarus Verilog 13, KLayout and
its Python module (`$PYTHON_EXE`, GDS, pictures and the strict antenna deck), the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and `rumur` for `make model`.
