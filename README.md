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
through a whole sign-off run. Neither is signed off. Figures come from runs of
the flow at commit `10c99e1`; the runs are recorded in `runs/` (lane: run L19,
`runs/lane_outline_run.rst`; top: run T16, `runs/top_outline_run.rst`).
Both recorded runs ended SIGNOFF FAIL: the lane on its antenna nets, which now
have a pending row, and the top on pending rows that nothing failed under any
more and on a latch allowance that matched nothing, both since removed
(`signoff run --only structure` then passes). The full runs were not repeated
after these configuration changes.

| target | specification | lane (L19) | top (T16) |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 (bench run `workload`) | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow corner, all modes | 0 ns or better | -0.115 ns, 1 endpoint (func, mbist) | -0.165 ns, 2 endpoints (func, mbist) |
| hold, fast corner | 0 ns or better | +0.024 ns | +0.025 ns |
| DRC and LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass |
| routing and antennas | clean | 0 router violations; 10 antenna nets | 0 router violations, no antenna fault |
| slew, capacitance, fanout | Liberty's limits | 9 slew misses | fanout 23 at one buffer |
| clock pin slew, typical corner | 150 ps at most | 258 ps, 12 of 5,380 pins | passes |
| static IR drop at sustained power | lane 0.5%, top 1.1% | 0.12% (1.47 mV) | 0.92% (11.1 mV) VDD, 0.75% VSS |
| IR drop per rail at 1.25 times sustained power, five taps | 2% | | 1.31% VDD, 1.06% VSS, lane and top added (`make targets`) |
| utilization, all cells and RAMs over the top's core | 56% | 62.0% of the lane's own core | 56.64% (`make targets`) |
| outline | near 1.6:1, channels 40 um at most | 980.16 x 2,101.68 um | 4,014.24 x 2,525.04 um (1.59:1), channels 24.48 um |
| scan | 32 chains within 2%, no stitch over 150 um but at a lockup latch | 8 chains of 672 and 673 elements | 32 chains of 780 to 782 flops, longest plain stitch 149.6 um |
| memory BIST through the TAP, final netlist | 40,000 cycles at most, 19 fail bits | | 10,314 cycles, all bits clear; planted faults read back |
| clock skew across lanes and top | 0.8 ns | | registers 1.62 ns slow, 0.85 ns fast (`make flat-sta`) |
| hold buffers | under 10% of cell area | 4.99% | 1.85% |
| coverage | 90% of lines and branches | 99.3%, 99.4% | 99.0%, 98.2% |
| mutants | 85% and 70% caught | 26 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| power in the sustained window | | 63.7 mW | 300.6 mW, each lane counted with its own 63.7 mW |

## What is closed and what is open

Closed:
- RTL of both levels, frozen; `EGRESS_DEPTH` 10.
- The twelve-run bench, with coverage and mutants at both levels, the four-state
  Icarus check, and the gate-level scan shift and MBIST runs on the routed
  netlists.
- Layout of both levels to GDS on the 56% outline: scan chains that run through
  each lane first and end on a top flop, clock trees for `clk` and `tck`, global
  route without overflow, detailed route and the ECO stage to no router
  violations, fill, and the hand-off views (`make handoff`).
- At the top: DRC and LVS (the lanes keep their routing out of their margins),
  equivalence (the lanes' scan inputs are no longer rewired), clocks, antennas,
  power, IR and the electrical limits but for one buffer's fanout.
- The lane's DRC, LVS, equivalence, crossings, gate-level runs, power and IR.
- Utilization (56.64%), outline, channels, pin edges, hold buffers and the scan
  targets that `make targets` measures.

Open (each with its figure and cause in `signoff/pending`):
- Setup at both levels: -0.115 ns at one lane endpoint, after the ECO stage's
  second antenna round, and -0.165 ns at two top endpoints in the log stager.
- The lane's 10 antenna nets, 9 slew misses and 12 clock pins over 150 ps,
  which keep the top's `levels` check open too.
- One buffer at the top that drives 23 inputs against the kit's 8.
- Flat timing of the whole die (`make flat-sta`): register skew 1.62 ns at
  the slow corner against 0.8, the reset bypass in the scan modes (-2.47 ns
  against its 8 ns bound, which each level meets alone), and port paths read
  against the whole die's mean clock arrival.
- Five lane mutants change nothing at the ports (`tb/pending`).
- The stricter antenna deck of the kit, for nets that cross the lane's edge,
  was not run.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the bench, coverage and
mutants through the sign-off command, the depth sweep of finding R1 and the
bench's, four-state check's and depth sweep's fault cases, the lane through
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
| `make targets` | utilization, outline, channels, pin edges, hold buffer area, chains, IR at 1.25 times sustained power |
| `make model`, `make bench` | the Murphi models (Debian's `rumur`) and the bench under Verilator |

Stages rerun when the content of their inputs changes: a stamp under
`build/stamps` holds a hash of each stage's inputs.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS signs a level off),
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout's Python
module (`$PYTHON_EXE`, GDS and pictures), the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and `rumur` for `make model`.
