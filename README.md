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

![routed top level with its four lanes](runs/destage_top_final.png)

The specification is `doc/specification.rst`, the ports, registers and records
are in `doc/interface.rst`, the integration notes in `doc/integration.rst`, and
the review findings with their tests are in `doc/design_review.rst`. The RTL is
frozen (see the specification): later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Both levels are routed to GDS on the outline for 56% utilization and have been
through a whole, recorded sign-off run. The lane is signed off: run L24 is
SIGNOFF PASS. The top, run T21, is SIGNOFF OPEN on a locked area goal alone,
which is 16.57 um2 below the outline it names; every other check passes, the
lane's level included. Flat timing of the two is open on clock skew alone.
Figures come from the flow at commit `f228f09` (lane: run L24) and `e805c56`
(top: run T21 on L24's views), recorded in `runs/closure_run_2.rst`.

| target | specification | lane (L24) | top (T21) |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 (bench run `workload`) | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow corner, all modes | 0 ns or better | +0.074 ns | +0.308 ns |
| hold, fast corner | 0 ns or better | +0.023 ns | +0.066 ns |
| DRC and LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass |
| routing and antennas | clean | 0 router violations, no antenna fault; strict deck: nothing over | 0 router violations, no antenna fault; strict deck: nothing over |
| slew, capacitance, fanout | Liberty's limits | pass | pass |
| clock pin slew, typical corner | 150 ps at most | pass (80.3 ps) | pass (54.4 ps) |
| static IR drop at sustained power | lane 0.5%, top 1.1% | 0.358% VSS, 0.348% VDD, each strap fed where the top feeds it | 0.532% VDD, 0.342% VSS |
| IR drop per rail at 1.25 times sustained power, five taps | 2% | | 1.099% VDD, 0.875% VSS, lane and top added (`make targets`) |
| utilization, all cells and RAMs over the top's core | 56% | 60.7% of the lane's own core | 56.11% (`make targets`) |
| outline | near 1.6:1, channels 40 um at most | 980.16 x 2,101.68 um | 4,014.24 x 2,525.04 um (1.59:1), channels 24.48 um |
| die area (locked goal) | 10,136,100 um2 at most | | 10,136,116.57 um2, the outline of RTL freeze |
| scan | 32 chains within 2%, no stitch over 150 um but at a lockup latch | 8 chains | 32 chains, through the lanes first (`make scan-shift`) |
| memory BIST through the TAP, final netlist | 40,000 cycles at most, 19 fail bits | | all bits clear, planted faults read back (`make mbist-netlist`) |
| clock skew across lanes and top | 0.8 ns | | 0.953 ns slow, 0.476 ns fast (`make flat-sta`) |
| coverage | 90% of lines and branches | 99.3%, 99.4% | 99.0%, 98.2% |
| mutants | 85% and 70% caught | 26 of 30, 20 of 20 | 100% and 100% caught |
| power in the sustained window | | 60.7 mW | 291.8 mW, each lane counted with its own 60.7 mW |

## What is closed and what is open

Closed:
- RTL of both levels, frozen; `EGRESS_DEPTH` 10.
- The twelve-run bench on the kit's RAM models, with coverage and mutants at
  both levels, the four-state Icarus check, and the gate-level scan shift and
  MBIST runs on the routed netlists. Lane mutants 16, 28 and 32 are proven
  equivalent (`make mutant-proofs`). Mutant 6 (an inverted port-B BIST write
  enable) survives sign-off's draw, and the planted port-B fault of
  `make mbist-port-b`, on the bench's own RAM model, catches it.
- The lane: SIGNOFF PASS in run L24, with every check of the command passing.
  Its VSS drop, open in L22 at 0.67%, was for the most part the solver's: with
  each feed square on a strap's very end, its mesh left the first segment of
  three straps unjoined. The feed points now lie 36 um inside the ends (0.358%
  VSS, 0.348% VDD).
- Setup and hold of both levels in every mode at the slow and fast corners. The
  top's read port miss of T19 is gone (+0.308 ns): the flow bounds transition at
  1.0 ns in the lane and 1.5 ns in the top, so that repair no longer leaves a
  minimum-size gate on a long wire. Hold passes in flat timing at both corners.
- The reset wire in the scan modes in flat timing (+1.114 ns, against -0.223 ns
  in L22 and T19): the top's flow bounds its wire to the lanes' pins without the
  lane view's credit of its clock insertion.
- The strict antenna deck finds nothing over its allowance in either GDS (L24 and
  T21): each lane input has a diode of its own.
- Layout of both levels to GDS: scan chains through each lane first, clock trees
  for `clk` and `tck`, global route without overflow, detailed route and ECO to
  no router violations, fill, and the hand-off views (`make handoff`, not rerun
  on L24 and T21).
- IR: the lane's share, the top's, and the 2% limit per rail at 1.25 times
  sustained power with both levels added (`make targets`).
- Utilization 56.11% of the top's core (`make targets`): the lane's tree is
  built of `buf_8` below its root, which took its tree buffers from 127,800 um2
  to 71,700 um2 and paid for the repairs above.
- Read latency at depth 10: 2,560 cycles hold up to a 21-cycle memory
  (`make depth-sweep`). Stripes per batch: 11 in a destage's first batch, 6 in
  one small batch among full ones, 8 in later batches in a row
  (`make sparse-batches`).

Open (each with its figure and cause in `signoff/pending`):
- The locked die area goal is 16.57 um2 below the 4,014.24 x 2,525.04 um
  outline that it names. The die has not grown. It is the top's only open
  sign-off item.
- Flat timing: the register skew is 0.953 ns at the slow corner against 0.8
  (0.476 ns fast). The lane's routed registers spread over 0.92 ns by
  themselves: the clock leaves in the RAM channel between RAMs 2 and 3 come
  0.74 ns after the lane's mean once routed, which the tree stage's balance, on
  placement wires, does not see.
- At the built egress depth of 10, a 22-cycle memory makes one lane's flash
  stream idle for 2 cycles, a listed miss of the depth sweep.

Weaknesses written down:
- The scan exit latch to `scan_out` path of the lane has little margin: +0.074 ns
  at sign-off, where the flow's constraints read -0.028 ns against their own
  reference for the port budget. No exit latch could move up the tree in L24.
- OpenROAD's IR solver, as sign-off runs it, builds a wrong mesh when a feed
  square sits on a strap's end; the lane's feed points avoid that, and the top's
  feed points, on its bars, were not examined for it.
- Before run T21 the top's tree stage read the lane's `.latency` view without its
  stamp listing it: a changed latency reran the top's floorplan, whose output was
  then the same, so the tree stage did not run again (L24's latency moved by
  0.0002 ns between its two tries, and T20's tree was built on the first). The
  stamp now lists it (`flow/destage_top.mk`), so the next make of the top runs
  its tree stage again.
- Run T20 failed sign-off on one clock leaf of fanout 9: the tree stage's choice
  of a RAM's clock tap did not count the limit, which it now does (T21).
- The RAM input diodes are placed in the top only: in the lane's RAM stack they
  left shorts that the router could not clear.
- Sign-off's DRC does not check density.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench, coverage and
mutants through the sign-off command, the depth sweep, the sparse-batch runs, the
planted port-B fault of the mbist run, the four-state check, the mutant proofs,
the fault cases of the bench and of those checks, the strict antenna check's
fault case, the lane through placement with the floorplan check (also on a
faulty case) and early sign-off of both levels.

`make signoff` rebuilds both levels to GDS from the committed files, runs
`signoff run` on `destage_lane` beside the top's flow and then on `destage_top`
(every check, mode and corner), and then the project's own checks
(`make own-checks`). It fails at the end if any step failed, so it fails today.
At 8 threads the lane's flow takes about 55 minutes from the floorplan and the top's
about 30 (runs L24 and T21).

| target | what it does |
|---|---|
| `make lane-gds`, `make top-gds` | one level to GDS, through the ECO stage; `lane-abstract` writes the lane's LEF and Liberty views |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode and chain lists of both levels, in `build/handoff/` |
| `make own-checks` | the checks that sign-off does not make, each with its fault case |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset |
| `make scan-shift`, `scan-shift-lane` | scan shift through every chain on the final netlists |
| `make chain-lists` | chain lists for the test house, in `build/gatesim/chains/` |
| `make mbist-netlist` | MBIST through the TAP on the final netlists, with planted RAM faults |
| `make flat-sta` | flat timing of the top with the four lanes, every mode, slow and fast |
| `make strict-antenna` | the kit's antenna deck with diodes counted only from the layer that joins them, on both GDS |
| `make mutant-proofs` | k-induction proofs that lane mutants 16, 28 and 32 change nothing that is read |
| `make mbist-port-b` | the mbist run on the bench's own parity RAM model with a port-B address fault planted in lane 0 |
| `make sparse-batches` | the workload with few stripes in a batch, with listed misses |
| `make targets` | utilization, outline, channels, pin edges, hold buffer area, chains, IR at 1.25 times sustained power |
| `make model`, `make bench` | the Murphi models (Debian's `rumur`) and the bench under Verilator |

The flow's wire capacitance per layer comes from `scripts/rc_fit/fit.py`, a fit of
a routed level's extracted nets to their routed length (runs L21 and T17); its
figures are written into `flow/common/procs.tcl`. `scripts/records/worst_paths.py`
writes the worst path of each mode of a sign-off run into `runs/paths/`.

Stages rerun when the content of their inputs changes: a stamp under
`build/stamps` holds a hash of each stage's inputs.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD and OpenSTA,
Yosys with `read_slang`, SBY with Yices, Verilator, Icarus Verilog 13, KLayout and
its Python module (`$PYTHON_EXE`, GDS, pictures and the strict antenna deck), the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and `rumur` for `make model`.
