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
are in `doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`. The RTL is frozen (see the specification): later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Both levels are routed to GDS and have been through a whole sign-off run.
Neither is signed off. Figures come from commit `712ba8e`; the runs
are recorded in `runs/` (lane: run L10, `runs/lane_full_run.rst`; top: run
T12, `runs/top_full_run.rst`).

| target | specification | lane | top |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 (bench run `workload`) | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow corner, all modes | 0 ns or better | -0.581 ns, 24 endpoints (func, mbist) | -1.445 ns, 57 endpoints; `scan_out` -1.81 ns (func, mbist) |
| hold, fast corner | 0 ns or better | -0.004 ns, 1 endpoint | -0.002 ns, 1 endpoint |
| DRC and LVS | clean | DRC 0, LVS pass | DRC 38 spacing faults, LVS 553 edge faults and 31 shorts at the lanes' margins |
| routing and antennas | clean | 0 router violations, no antenna fault | 0 router violations, no antenna fault |
| slew, capacitance, fanout | Liberty's limits | 17 slew and 13 capacitance misses | 431 slew, 127 capacitance misses; `tck` root fanout 16 |
| clock pin slew, typical corner | 150 ps at most | 300 ps, 18 pins | passes |
| static IR drop at sustained power | lane 0.5%, top 1.1% | 0.12% (1.46 mV) | lane 0.12%, top 0.83%; both added at 1.25 times, 1.16% (`make targets`) |
| utilization, all cells and RAMs over the top's core | 56% | 73.6% of the lane's own core | 65.7% (`make targets`) |
| outline | near 1.6:1, channels 40 um at most | 908.16 x 1,871.10 um | 3,736.32 x 2,294.46 um, channels 27.84 um |
| scan | 32 chains within 2%, no stitch over 150 um but at a lockup latch | 8 chains of 672 to 674 elements | 32 chains of 783 and 784 flops |
| memory BIST through the TAP, final netlist | 40,000 cycles at most, 19 fail bits | | 10,314 cycles, all bits clear; planted faults read back |
| clock skew across lanes and top | 0.8 ns | | 3.13 ns slow, counting the RAMs' early clock pins (`make flat-sta`) |
| coverage | 90% of lines and branches | 99.3%, 99.4% | 99.0%, 98.2% |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 30 of 30, 20 of 20 |

## What is closed and what is open

Closed:
- RTL of both levels, frozen; `EGRESS_DEPTH` 10.
- The twelve-run bench, with coverage and mutants at both levels, the four-state
  Icarus check, and the gate-level scan shift and MBIST runs on the routed
  netlists.
- Layout of both levels to GDS: scan stitching with lockup latches, clock trees
  for `clk` and `tck` with the RAMs and lanes on an early branch, global route
  with no overflow at either level, detailed route to no violations, antenna
  repair, fill, the lane's abstract and timing views one corner a session.
- The lane's DRC, LVS, routing, equivalence, crossings, gate-level runs, power
  and IR pass at sign-off.

Open (each with its figure and cause in `signoff/pending` and `tb/pending`):
- Setup and hold misses at both levels, which sign-off's corners (1.12 and 0.88
  times the extracted capacitance) expose on weak drivers of long wires. The ECO
  stage (`make lane-eco`) repairs them in its estimate, but its detailed route
  has not converged, so it is not yet in the chain to the final database.
- Slew, capacitance and clock-pin slew misses at both levels.
- The top's own misses: unbuffered buses behind the block antenna diodes
  (431 slew and 127 capacitance misses), LVS faults where the top's Metal3
  meets the lanes' own wires in their margins (and 38 DRC spacing faults there), the `tck` root's fanout, and
  equivalence at the 32 rewired lane scan inputs, which the command cannot
  list (`tool:`; `make scan-shift` stands in).
- Flat timing (`make flat-sta`) fails in every mode and corner.
- `scan_out` in the functional modes: the exit lockup latch launches on the
  falling edge, so the 40% output budget that the configurations give the scan
  ports at 120 MHz leaves about 0.6 ns.
- Utilization: repair, the clock trees and hold buffers took the lane from 64%
  of its core at placement to 74%, so the die no longer gives 56%.
- Five lane mutants change nothing at the ports (`tb/pending`).
- The stricter antenna deck of the kit (for nets that cross the lane's edge)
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
| `make lane-gds`, `make top-gds` | one level to GDS; `lane-abstract` writes the lane's LEF and Liberty views |
| `make lane-eco` | the ECO stage on the routed lane (not in the chain yet) |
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
