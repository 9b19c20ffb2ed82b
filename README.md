# Destage engine

The destage engine empties the write cache of an airborne recorder's storage
controller to flash after a power fault, while the battery holds the cache DRAM
up. It fetches dirty-segment descriptors on a 256-bit AXI4 read port, sorts each
batch of 256 by stripe in two 256x48 SRAMs, reads the segments on the same port
and deals whole stripes to four lanes. Each lane streams its 8+2 stripe to flash
on a 64-bit AXI4-Stream and computes P, Q and a CRC-32C per segment over four
two-port 512x32 SRAMs. The top sends a log record per stripe on a 32-bit
AXI4-Stream, takes configuration packets on another, and has an IEEE 1149.1 TAP
for memory BIST and scan. It is built in IHP SG13G2 at 120 MHz as a top level
(`destage_top`) with one hardened lane (`destage_lane`) placed four times.

![routed top level with its four lanes, run T29](runs/destage_top_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the review
findings in `doc/design_review.rst`. The RTL is frozen, and a later change to it
needs a reason from a report, a review or a failing test.

## Release 1.1

Release 1.1 is commit `b9c7561`, built by one `make release` from a clean clone:
lane run L32 and top run T29, both SIGNOFF PASS in `make signoff` and as release
runs. Its record is `runs/release_1_1.rst`, and release 1.0's is
`runs/release_1_0.rst`.

| target | specification | lane, L32 | top, T29 |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow, func and mbist | 0 ns or better | +0.084 ns | +0.252 ns |
| setup, slow, shift and capture | 0 ns or better | +0.718 ns | +1.664 ns |
| hold, fast, every mode | 0 ns or better | +0.033 ns | +0.025 ns |
| DRC, LVS, routing, antennas, slew, capacitance, fanout | clean, Liberty's limits | pass | pass |
| strict antenna deck | ratio 220 at most | 8 items within it | 16 items within it |
| clock pin slew, typical | 150 ps at most | 53.7 ps | 75.5 ps |
| port registers' clock spread, slow | 0.5 ns | 0.232 ns | 0.296 ns |
| static IR drop, sustained power, worst rail | lane 0.5%, top 1.1% | 0.350% VSS | 0.461% VDD |
| IR drop at 1.25 times, lane and top added | 2% per rail | | 0.977% VDD, 0.826% VSS |
| hold buffers | under 10% of cell area | 7.36% | 2.77% |
| utilization of the top's core | 56% | | 56.51% |
| outline and channels | near 1.6:1, 40 um | 980.16 x 2,101.68 um | 4,014.24 x 2,525.04 um (1.59:1), 24.48 um |
| die area, locked goal | 10,136,117 um2 | | 10,136,116.57 um2 |
| scan chains | 32 within 2% | 8 of 672 and 673 | 32 of 780 to 782 flops (0.26%) |
| memory BIST on the final netlist | 40,000 cycles | | 10,314 cycles, planted faults at their bits |
| flat setup, hold, register skew | 0 ns, 0 ns, 0.8 ns | | +0.184 ns, +0.019 ns, 0.769 ns |
| coverage, lines and branches | 90% | 99.3%, 99.4% | 99.1%, 98.0% |
| mutants caught | 85% and 70% | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| power, sustained window | 266.9 mW | 58.281 mW | 266.464 mW |

The IR at 1.25 times, hold buffer, utilization and flat timing figures come from
`make targets` and `make flat-sta` on L32 and T29, scan and BIST from
`make scan-shift` and `make mbist-netlist` on their netlists. The full table
with its notes is in the release record. Release 1.0's power was 296.602 mW
(T24), so T29 reads 10.16% less against the 10% asked.

## Worst paths

`runs/paths/` holds the worst setup and hold path of every mode of L32 and T29
over the three corners (`make worst-paths LANE_RUN=L32 TOP_RUN=T29`). Those of
the scan modes are in the release record.

| level | check | slack | start | end | what limits it |
|---|---|---|---|---|---|
| lane, L32 | setup, slow, func and mbist | +0.084 ns | `scan_lockup_exit_5` | `scan_out[5]` | half a period from the exit latch against the scan port budget of 3.33 ns from the registers' mean clock |
| lane, L32 | hold, fast, every mode | +0.033 ns | `u_parity.g_entry[1].stored[87]` | `u_parity.arrival_data[87]` (scan input) | a scan stitch without logic whose capture clock comes 0.15 ns after the launch clock |
| top, T29 | setup, slow, func and mbist | +0.252 ns | `flash2_tready` | `u_lane2` (`flash_tready`) | the 4.2 ns input budget from the top registers' mean clock (4.41 ns) into a lane clocked at 1.04 ns, through a 0.35 ns hold delay cell |
| top, T29 | hold, fast, every mode | +0.025 ns | `u_sorter.u_merge.a_write_data[4]` | `u_sorter.u_ram_a.u_macro` (`A_DIN[4]`) | the RAM's 0.40 ns hold time with its clock 0.17 ns late, met by a 0.32 ns delay cell |

## Closed and open at release 1.1

Closed:
- Both levels signed off, every own check passing with each fault case failing.
- The power aim, with every target of release 1.0 kept. Clock gates were added
  for it (`runs/power_recovery.rst`, the specification's Clocks section, review
  findings G1 and G2).
- The lane's clock nets stay out of the RAM channels (`make clock-channels` on L32).
- The top's Liberty views give the clock insertion through the lanes
  (`make handoff-check` on T29).
- The bench is locked as at release 1.0, and `tb/pending` is empty.

Open:
- At the built egress depth of 10 the stripe interval holds up to a 21-cycle
  memory, and a 22-cycle memory idles one lane's flash stream for 2 cycles, a
  listed miss of `make depth-sweep`.
- The chip has to confirm the reset length of its read interconnect and memory,
  and choose the `IDCODE` manufacturer field (`doc/integration.rst`).

## Weaknesses

- The margins are small. T29 reads 0.44 mW under the power aim, L32's setup
  margin is +0.084 ns, and flat timing of both gives +0.019 ns of hold and 0.769 ns
  of register skew against 0.8.
- Sign-off's mutant draws leave three survivors a level. Own checks catch lane 6
  and top 1, 18 and 30, and lane 16 and 28 are proven equivalent.
- `make random-start` seeds were chosen with Verilator 5.046.
- The top's clock tree paths in its Liberty views come from a second timing
  session (`flow/destage_top/tree_paths.tcl`). On T29 they are within 0.064 ns of
  the netlist (`make handoff-check`).
- Sign-off's DRC does not check density, and its release runs leave out the
  kit's extra rules at this size, which `make signoff` runs.
- RAM input diodes are placed in the top only, since in the lane's RAM stack they
  left shorts.
- Sign-off's IR solver builds a wrong mesh for a feed square on a strap's end, so
  every feed point sits clear of the ends (`doc/integration.rst`).

## After release 1.1

Release 1.2 is being prepared and is not made yet. The figures in this section
come from the development runs L34 and T31 at `eb0b947` (`runs/spare_cells.rst`),
and the release table above stays release 1.1's.

- Spare cells in both levels (`flow/common/spares.tcl`, after the clock tree): 42
  groups of 14 cells in the lane (588 cells, 2.25% of its cells) and 33 in the
  top (462, 2.16%), every register within 150 um of a group (130.7 and 140.4 um).
  `make targets` checks them, their ties and their distance.
- `IDCODE` bits 31 to 1 come from metal-set tie cell pairs (`rtl/metal_bit.sv`,
  review findings M1 to M6), and `make targets` reads 0x10001001 from the wiring.
- The top's port clock chain is trimmed on routed wires, which took the top's
  setup margin from +0.252 ns (T29) to +0.293 ns and the flat register skew
  from 0.769 to 0.656 ns.
- L34 and T31 give SIGNOFF PASS (recorded), and `make own-checks` passes with
  every fault case failing: setup +0.078 and +0.293 ns, hold +0.021 and +0.026
  ns, 266.423 mW against the 266.9 mW aim.
- Weaknesses of these runs: flat hold is +0.002 ns at the fast corner, on a scan
  stitch inside a lane, and the longest scan stitch is 149.0 um against 150.

- The metal-only ECO stage (`flow/eco.mk`, `make eco-rehearsal`) was rehearsed
  on the development build (`runs/eco_rehearsal.rst`): a parity-error flag in
  the lane on spare gates and a spare flop, and `IDCODE` version 2 in the top.
  Sign-off's `frozen` (base layers kept, no cell added, removed, resized or
  moved), `equiv`, timing, DRC and LVS pass on both, and the stage refuses a
  change of 32 new registers (`make eco-stop-fault`).

Still open for release 1.2: the release run from a clean clone, the rehearsals
on its layouts, and its record.

## Building and testing

The test command is `bash .ci/run`, which checks the tools and runs `make ci`:
sign-off's lock, design, bench, coverage and mutants, the sweeps, the bench and
formal checks with their fault cases, the lane through placement with the
floorplan check, and early sign-off of both levels, in four groups side by side.
A CI run at `fc7909a` took 560 s from a fresh clone.

`make signoff` builds both levels to GDS, runs `signoff run` on each and then
`make own-checks`, and fails at the end if any step failed. `make release` runs it
from a clean checkout and then `signoff run --release` on both levels. Release
1.1's (L32 and T29) took 2 h 42 min at 8 threads. Stages rerun only when the
content of their inputs changes (`build/stamps`).

| target | what it does |
|---|---|
| `make lane-gds`, `top-gds`, `handoff` | each level to GDS, and the hand-off views in `build/handoff/` |
| `make own-checks` | every check that sign-off does not make, with its fault case |
| `make scan-shift`, `mbist-netlist`, `chain-lists` | scan and BIST on the final netlists, and the chain lists |
| `make flat-sta`, `targets`, `handoff-check` | flat timing, the physical targets, the views against the netlists |
| `make xcheck`, `mbist-march`, `random-start` | four-state check, March C- monitors, random power-up states |
| `make worst-paths` | worst paths of a release's sign-off runs into `runs/paths/` (`WORST_PATHS_LANE_DIR`, `WORST_PATHS_TOP_DIR`) |
| `make model`, `bench` | the Murphi models and the bench under Verilator |

`scripts/records/` writes the release tables, power by group, chain tables and
build comparisons for the run records.

## Tools

- The `signoff` command, the project's sign-off. Only SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD and OpenSTA.
- Yosys with `read_slang`, SBY with Yices, Verilator, Icarus Verilog 13.
- KLayout and its Python module (`$PYTHON_EXE`) for GDS, pictures and the strict
  antenna deck.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and `rumur` for `make model`.
