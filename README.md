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
through a whole, recorded sign-off run. Neither is signed off: each is open on
setup slack alone, at one endpoint. Figures come from runs of the flow at commit
`25d5cc7` (lane: run L21, top: run T17 on L21's views), recorded in
`runs/lane_top_step_run.rst`; the pending rows were last changed after those runs.

| target | specification | lane (L21) | top (T17) |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 (bench run `workload`) | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow corner, all modes | 0 ns or better | -0.417 ns, 1 endpoint (func, mbist) | -0.176 ns, 1 endpoint (func, mbist) |
| hold, fast corner | 0 ns or better | +0.042 ns | +0.072 ns |
| DRC and LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass |
| routing and antennas | clean | 0 router violations, no antenna fault; strict deck: nothing | 0 router violations, no antenna fault; strict deck: 2 gates inside a RAM over its allowance |
| slew, capacitance, fanout | Liberty's limits | pass | pass |
| clock pin slew, typical corner | 150 ps at most | pass (62.5 ps worst) | pass (55.7 ps) |
| static IR drop at sustained power | lane 0.5%, top 1.1% | 0.13% (1.57 mV) | 0.91% (10.9 mV) VDD, 0.73% VSS |
| IR drop per rail at 1.25 times sustained power, five taps | 2% | | 1.30% VDD, 1.06% VSS, lane and top added (`make targets`) |
| utilization, all cells and RAMs over the top's core | 56% | 62.0% of the lane's own core | 56.63% (`make targets`) |
| outline | near 1.6:1, channels 40 um at most | 980.16 x 2,101.68 um | 4,014.24 x 2,525.04 um (1.59:1), channels 24.48 um |
| scan | 32 chains within 2%, no stitch over 150 um but at a lockup latch | 8 chains of 672 and 673 elements | 32 chains of 782 and 783 elements, through the lanes first |
| memory BIST through the TAP, final netlist | 40,000 cycles at most, 19 fail bits | | 10,314 cycles, all bits clear; planted faults read back |
| clock skew across lanes and top | 0.8 ns | | registers 0.674 ns slow, 0.361 ns fast (`make flat-sta`) |
| hold buffers | under 10% of cell area | 4.70% | 1.85% |
| coverage | 90% of lines and branches | 100%, 100% | 99.3%, 98.3% |
| mutants | 85% and 70% caught | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| power in the sustained window | | 63.3 mW | 299.4 mW, each lane counted with its own 63.3 mW |

## What is closed and what is open

Closed:
- RTL of both levels, frozen; `EGRESS_DEPTH` 10.
- The twelve-run bench, with coverage and mutants at both levels, the four-state
  Icarus check, and the gate-level scan shift and MBIST runs on the routed
  netlists. Two lane mutants that used to survive now have tests, and two
  others are proven equivalent (`make mutant-proofs`).
- Layout of both levels to GDS on the 56% outline: scan chains that run through
  each lane first and end on a top flop, clock trees for `clk` and `tck`, global
  route without overflow, detailed route and a two-round ECO stage to no router
  violations, fill, and the hand-off views (`make handoff`).
- The lane passes every sign-off check but setup: DRC, LVS, antennas,
  electrical limits, clocks, equivalence, gate-level runs, power and IR.
- The top passes every sign-off check but setup and the lane's level.
- Flat timing of the whole die: the register skew (0.674 ns), the reset wire
  split between the levels (3.5 ns in the top, 4.5 ns in the lane) and the
  ports pass. The top's register tree starts behind a chain of buffers at the
  clock port that puts its registers in step with the lanes', by the lane's
  `.latency` views.
- The strict antenna deck of the kit finds nothing in the lane's GDS.
- Utilization, outline, channels, pin edges, hold buffers and the scan targets
  that `make targets` measures.

Open (each with its figure and cause in `signoff/pending`):
- Setup in each level at one endpoint: -0.417 ns in the lane's MBIST compare
  and -0.176 ns at a RAM address in the top's sorter. The ECO stage's repair
  estimates the wires of the nets it touches again, so it reports paths mended
  that the extraction then reads short; a scratch third round with a 0.3 ns
  margin took the lane to -0.021 ns. The top's RAMs stay on the clock port's
  branch and are now clocked 2.6 ns ahead of the registers that drive them.
- Flat timing fails on those setup misses alone (func and mbist at the slow
  corner; the other six runs pass).
- The strict antenna deck finds 2 gates over its allowance in the top's GDS,
  ratio 241.7 against 200 (220 allowed), inside a sorter RAM above its address
  pins, most likely their input gates; the net is not yet traced. The flow's
  check and sign-off's pass.
- The top's `levels` check, until the lane passes.
- One lane mutant (a constant flip in Q that cancels over the members) survives
  without a proof; the other two survivors are proven equivalent.
- At the built egress depth of 10 and a 22-cycle memory, one lane's flash
  stream idles for 2 cycles in the four-batch workload, a listed miss of the
  depth sweep (`tests/depth_sweep.misses`). The specification's 16-cycle memory
  holds 2,560.
- The bench simulates the parity RAMs with its own model, which can take a
  planted port-B fault, in place of the kit's.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench, coverage and
mutants through the sign-off command, the depth sweep of finding R1, the
mutant proofs and the fault cases of the bench, the four-state check, the depth
sweep, the strict antenna check and the proofs, the lane through
placement with the floorplan check (also on a faulty case) and early sign-off of
both levels.

`make signoff` rebuilds both levels to GDS from the committed files, runs
`signoff run` on `destage_lane` and then on `destage_top` (every check, mode and
corner), and then the project's own checks (`make own-checks`). It fails at the
end if any step failed, so it fails today.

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
| `make mutant-proofs` | k-induction proofs that two surviving lane mutants change nothing that is read |
| `make targets` | utilization, outline, channels, pin edges, hold buffer area, chains, IR at 1.25 times sustained power |
| `make model`, `make bench` | the Murphi models (Debian's `rumur`) and the bench under Verilator |

Stages rerun when the content of their inputs changes: a stamp under
`build/stamps` holds a hash of each stage's inputs.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD and OpenSTA,
Yosys with `read_slang`, SBY with Yices, Verilator, Icarus Verilog 13, KLayout and
its Python module (`$PYTHON_EXE`, GDS, pictures and the strict antenna deck), the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and `rumur` for `make model`.
