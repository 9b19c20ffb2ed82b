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
through a whole, recorded sign-off run. The lane is signed off: run L25 is
SIGNOFF PASS. The top, run T22 on L25's views, is SIGNOFF FAIL on two items: the
port skew of one register (0.540 ns against 0.5), now a row in
`signoff/pending`, and the gate-level runs from one of the four random start
states, which a bench fix has since passed in a partial run; it is also open on
the locked area goal. Flat timing of the two passes: 0.772 ns of register skew
at the slow corner against 0.8 (0.953 ns with L24 and T21). The figures come
from the flow at commit `fc76fc1` (lane: run L25; top: run T22), recorded in
`runs/closure_run_3.rst`; the sign-off figures are in `runs/signoff.csv`.

| target | specification | lane (L25) | top (T22) |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 (bench run `workload`) | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow corner, all modes | 0 ns or better | +0.008 ns | +0.435 ns |
| hold, fast corner | 0 ns or better | +0.020 ns | +0.045 ns |
| DRC and LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass |
| routing and antennas | clean | 0 router violations, no antenna fault | 0 router violations, no antenna fault |
| strict antenna deck | ratio 220 at most | nothing over (20 items within it) | nothing over (28 items within it) |
| slew, capacitance, fanout | Liberty's limits | pass | pass |
| clock pin slew, typical corner | 150 ps at most | 128.3 ps (an exit latch on a trunk net) | 56.3 ps |
| static IR drop at sustained power | lane 0.5%, top 1.1% | 0.342% VDD, 0.363% VSS, each strap fed where the top feeds it | 0.491% VDD, 0.327% VSS |
| IR drop per rail at 1.25 times sustained power, five taps | 2% | | 1.041% VDD, 0.863% VSS, lane and top added (`make targets`) |
| utilization, all cells and RAMs over the top's core | 56% | 61% of the lane's own core | 56.04% (`make targets`) |
| outline | near 1.6:1, channels 40 um at most | 980.16 x 2,101.68 um | 4,014.24 x 2,525.04 um (1.59:1), channels 24.48 um |
| die area (locked goal) | 10,136,100 um2 at most | | 10,136,116.57 um2, the outline of RTL freeze |
| scan | 32 chains within 2%, no stitch over 150 um but at a lockup latch | 8 chains of 672 and 673 (`make scan-shift-lane`) | 32 chains of 780 to 782 flops (0.26% apart), through the lanes first (`make scan-shift`) |
| memory BIST through the TAP, final netlist | 40,000 cycles at most, 19 fail bits | | all bits clear, planted faults read back, 10,314 cycles (`make mbist-netlist`) |
| clock skew across lanes and top | 0.8 ns | | 0.772 ns slow, 0.342 ns fast (`make flat-sta`) |
| coverage | 90% of lines and branches | 99.3%, 99.4% | 99.0%, 98.2% |
| mutants | 85% and 70% caught | 26 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| power in the sustained window | | 61.7 mW | 296.6 mW, each lane counted with its own |

## What is closed and what is open

Closed:
- RTL of both levels, frozen; `EGRESS_DEPTH` 10. One change since the freeze, for
  finding T1 of the design review: the BIST status now reads aborted for a run
  stopped after the top's engine has finished (`rtl/top_mbist_ctrl.sv`).
- The twelve-run bench on the kit's RAM models, with coverage and mutants at
  both levels, the four-state Icarus check, and the gate-level scan shift and
  MBIST runs on the routed netlists. Lane mutants 16, 28 and 32 are proven
  equivalent (`make mutant-proofs`).
- The lane: SIGNOFF PASS in run L25, with every check of the command passing.
- The lane's clock around its RAM stack. The stacked RAMs leave no upright layer
  free over them, and in L24 the router took 37 clock nets around the stack's end,
  at up to three times their half-perimeter, which the tree stage's estimate did
  not see. The registers and gates of each channel now hang on a buffer at the
  channel's open end, and the routed lane's registers spread over 0.572 ns
  (L24: 0.92 ns).
- The lane's scan exit latches: the first ECO round holds them 0.15 ns ahead of the
  registers' mean on the routed wires, where the tree stage's estimate left them
  0.088 ns after it in a first try of L25.
- Flat timing of the four lanes and the top: register skew 0.772 ns at the slow
  corner against 0.8 (0.953 ns with L24 and T21) and 0.342 ns at the fast one;
  setup +0.301 ns, hold +0.006 ns, the reset wire in the scan modes +1.536 ns
  (`make flat-sta`).
- Setup and hold of both levels in every mode at the slow and fast corners, at
  each level's sign-off and in flat timing.
- The strict antenna deck finds nothing over its allowance in either GDS (L25 and
  T22).
- IR: the lane's share, the top's, and the 2% limit per rail at 1.25 times
  sustained power with both levels added (`make targets`).
- Utilization 56.04% of the top's core (`make targets`).
- Layout of both levels to GDS: scan chains through each lane first, clock trees
  for `clk` and `tck`, global route without overflow, detailed route and ECO to
  no router violations, fill, and the hand-off views (`make handoff`, with the
  view check `make handoff-check`).
- Read latency at depth 10: 2,560 cycles hold up to a 21-cycle memory
  (`make depth-sweep`). Stripes per batch: 11 in a destage's first batch, 6 in
  one small batch among full ones, 8 in later batches in a row
  (`make sparse-batches`).
- The test document for the test house (`doc/test.rst`).

Open (each with its figure and cause in `signoff/pending`):
- The locked die area goal is 16.57 um2 below the 4,014.24 x 2,525.04 um
  outline that it names. The die has not grown. It is the top's only open
  sign-off item.
- The top's port skew (T22): 0.540 ns against 0.5 at
  `u_sorter.u_merge.a_write_data[20]`, 4.408 ns against a mean of 3.868 ns. The
  top's tree from the new synthesis spreads its registers over 0.725 ns in flat
  timing (T21: 0.487 ns), and the balance's late-leaf moves made its last register
  later on placement wires (3.686 to 3.800 ns).
- The top's gate-level runs (T22) from random start state seed 1 stopped at the
  first clock edge on `lane_request`'s assertion in lane 2 ("credit returned with
  none spent"). Where the top's synchronizer starts at 0 the lanes' reset is low
  from the start, and their registers, RTL in that run, take it only at the first
  edge, where the assertion sampled the state from before it. The bench now holds
  the design's assertions off for the first two edges of the power-on reset, and
  a partial sign-off run (`--only bench,gatesim`) on T22's netlist then passed all
  24 gate-level items; a full recorded run has not been made since.
- The port skew row was added after run T22 had started, so that run reads FAIL,
  not OPEN.
- At the built egress depth of 10, a 22-cycle memory makes one lane's flash
  stream idle for 2 cycles, a listed miss of the depth sweep.

Weaknesses written down:
- The lane's setup margin is +0.008 ns, on the exit latch of chain 2 to
  `scan_out[2]`; the flow's constraints read +0.030 ns. Six of the eight exit
  latches share one clock buffer that the first ECO round adds.
- The tree stage's moves of clock cells out of the RAM channels stop after four
  rounds, and the fourth still moved six cells; none of the routed lane's clock
  nets was traced for a crossing after it.
- The channel buffers put about 0.5 ns more into the lane's insertion delay: the
  tree builder balanced the channels' trees against the rest with chains of
  `buf_16` delay cells.
- Mutant 17 of the top's draw (lane 0's march without reads) survives sign-off's
  bench, whose kit RAM model cannot fail a read. The same change in every engine
  is caught by the bench's run-length check (fault case
  `bench_mbist_reads_skipped`), and lane 0 alone by the planted port-B fault on
  the bench's own RAM model (a scratch sign-off run with that model caught 30 of
  30). Lane mutant 6 (an inverted port-B BIST write enable) is caught the same
  way, by `make mbist-port-b`.
- OpenROAD's IR solver, as sign-off runs it, builds a wrong mesh when a feed
  square sits on a strap's end; the lane's feed points avoid that, and the top's
  feed points, on its bars, were not examined for it.
- The RAM input diodes are placed in the top only: in the lane's RAM stack they
  left shorts that the router could not clear.
- Sign-off's DRC does not check density.
- Sign-off's electrical check does not count antenna diodes against the fanout
  limit; the flow's ECO rounds split such nets anyway.
- `duplicates --change --base 69bc940` lists 12 pairs in the changes of runs L25
  and T22: among them `branch_nets` in both `cts.tcl` and `eco.tcl` (moving it to
  `procs.tcl` reruns both levels from their floorplan), the bench's two late-abort
  cases, and the loading code of the hand-off check's scripts. None was merged.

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
At 8 threads the lane's flow takes about 35 minutes from the floorplan and the top's
about 36 from synthesis (runs L25 and T22).

| target | what it does |
|---|---|
| `make lane-gds`, `make top-gds` | one level to GDS, through the ECO stage; `lane-abstract` writes the lane's LEF and Liberty views |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode and chain lists of both levels, in `build/handoff/` |
| `make handoff-check` | each level's LEF placed in a chip-sized die and its Liberty timed against its netlist and SPEF, by port group and corner |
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
