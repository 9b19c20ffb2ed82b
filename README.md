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
(`destage_top`) with one hardened lane (`destage_lane`) placed four times. Both
levels carry spare cells, and bits 31 to 1 of `IDCODE` are set in metal, so that
a late fix or a new `IDCODE` needs new metal and via masks only.

![routed top level with its four lanes, run T32](runs/destage_top_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the review
findings in `doc/design_review.rst`. The RTL is frozen, and a later change to it
needs a reason from a report, a review or a failing test.

## Release 1.2

Release 1.2 is commit `3a4bdf6`, built by one `make release` from a clean clone:
lane run L35 and top run T32, both SIGNOFF PASS in `make signoff` and as release
runs. Its record is `runs/release_1_2.rst`; those of releases 1.1 and 1.0 are
`runs/release_1_1.rst` and `runs/release_1_0.rst`.

| target | specification | lane, L35 | top, T32 |
|---|---|---|---|
| stripe interval | 2,560 cycles at most | 2,560 | 2,560 |
| read beat to flash word | 9 cycles at most | 5 | 5 |
| setup, slow, func and mbist | 0 ns or better | +0.078 ns | +0.248 ns |
| setup, slow, shift and capture | 0 ns or better | +0.763 ns | +1.618 ns |
| hold, fast, every mode | 0 ns or better | +0.021 ns | +0.028 ns |
| TNS, every mode and corner | 0 ns | 0 | 0 |
| DRC, LVS, routing, antennas, slew, capacitance, fanout | clean, Liberty's limits | pass | pass |
| strict antenna deck | ratio 220 at most | 20 items within it | 20 items within it |
| clock pin slew, typical | 150 ps at most | 50.4 ps | 78.2 ps |
| port registers' clock spread, slow | 0.5 ns | 0.214 ns | 0.207 ns |
| static IR drop, sustained power, worst rail | lane 0.5%, top 1.1% | 0.349% VSS | 0.440% VDD |
| IR drop at 1.25 times, lane and top added | 2% per rail | | 0.961% VDD, 0.833% VSS |
| hold buffers | under 10% of cell area | 7.12% | 2.63% |
| utilization of the top's core, spares counted | 56% | | 56.87% |
| outline and channels | near 1.6:1, 40 um | 980.16 x 2,101.68 um | 4,014.24 x 2,525.04 um (1.59:1), 24.48 um |
| die area, locked goal | 10,136,117 um2 | | 10,136,116.57 um2 |
| scan chains | 32 within 2% | 8 of 672 and 673 | 32 of 780 to 782 flops (0.26%) |
| longest scan stitch without a lockup latch | 150 um | | 149.0 um |
| memory BIST on the final netlist | 40,000 cycles | | 10,314 cycles, planted faults at their bits |
| flat setup, hold, register skew | 0 ns, 0 ns, 0.8 ns | | +0.156 ns, +0.007 ns, 0.625 ns |
| spare cells | about 2%, a group within 150 um of every register | 588 (2.25%), 130.7 um | 462 (2.15%), 140.4 um |
| ECO rehearsal: frozen, equiv, timing, DRC, LVS | pass, base layers kept | pass; 0 cells changed, 186 nets rerouted | pass; 0 cells changed, 46 nets rerouted |
| coverage, lines and branches | 90% | 99.3%, 99.4% | 99.1%, 98.0% |
| mutants caught | 85% and 70% | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| power, sustained window | 266.9 mW | 58.263 mW | 266.490 mW |

The IR at 1.25 times, hold buffer, utilization, spare and stitch figures come from
`make targets`, flat timing from `make flat-sta`, scan and BIST from
`make scan-shift` and `make mbist-netlist` on L35 and T32. The full tables with
their notes are in the release record. L35 is the development run L34 exactly;
T32 differs from T31 from placement on, since T31 had been placed on an earlier
lane's views (`runs/release_1_2.rst`).

## Worst paths

`runs/paths/` holds the worst setup and hold path of every mode of L35 and T32
over the three corners (`make worst-paths LANE_RUN=L35 TOP_RUN=T32`). Those of
the scan modes are in the release record.

| level | check | slack | start | end | what limits it |
|---|---|---|---|---|---|
| lane, L35 | setup, slow, func and mbist | +0.078 ns | `scan_lockup_exit_1` | `scan_out[1]` | half a period from the exit latch against the scan port budget of 3.33 ns from the registers' mean clock |
| lane, L35 | hold, fast, every mode | +0.021 ns | `u_flash_out.skid_data[63]` | `u_flash_out.flash_tdata[54]` (scan input) | a scan stitch without logic whose capture clock comes 0.16 ns after the launch clock |
| top, T32 | setup, slow, func and mbist | +0.248 ns | `rd_arready` | `u_read_arbiter.queue_count[5]` | the 3.75 ns input budget from the reference register's clock, through an input buffer and a `nor2_2` driving four loads with a slow edge |
| top, T32 | hold, fast, every mode | +0.028 ns | `u_sorter.u_merge.a_write_data[2]` | `u_sorter.u_ram_a.u_macro` (`A_DIN[2]`) | the RAM's 0.40 ns hold time with its clock late, met by a delay cell |

## Closed and open at release 1.2

Closed:
- Both levels signed off, every own check passing with each fault case failing.
- Spare cells in both levels (`flow/common/spares.tcl`, after the clock tree):
  42 groups of 14 in the lane and 33 in the top, every register of the level's
  logic within 150 um of a group. `make targets` reports them by type, share and
  area, their ties, and the distance.
- `IDCODE` bits 31 to 1 from metal-set tie cell pairs (`rtl/metal_bit.sv`,
  review findings M1 to M6), read from the wiring by `make targets`.
- The metal-only ECO stage (`flow/eco.mk`), rehearsed on the release's layouts
  by `make eco-rehearsal`: a parity-error flag in the lane on spare gates and a
  spare flop, and `IDCODE` version 2 in the top. Sign-off's `frozen` (base
  layers kept), `equiv`, timing, DRC and LVS pass on both, and the stage refuses
  a change that needs 32 new registers (`runs/eco_rehearsal.rst`).
- The cause of release 1.1's top setup loss (+0.450 to +0.252 ns) is named and
  mended: the port clock chain was sized on placement estimates, and is now
  trimmed on routed wires. T32's margin, +0.248 ns, is set by another path.
- Every target of release 1.1 is met, the power aim among them; `tb/pending` is
  empty and the bench is as locked at release 1.0.

Open:
- At the built egress depth of 10 the stripe interval holds up to a 21-cycle
  memory, and a 22-cycle memory idles one lane's flash stream for 2 cycles, a
  listed miss of `make depth-sweep`.
- The chip has to confirm the reset length of its read interconnect and memory,
  and choose the `IDCODE` manufacturer field, which it then sets by a metal
  revision (`doc/integration.rst`).

## Weaknesses

- The margins are small, and some fell with the spares: T32 reads 0.41 mW under
  the power aim (0.44 in release 1.1), L35's setup margin is +0.078 ns (+0.084)
  and its hold margin +0.021 ns (+0.033). Flat timing gives +0.007 ns
  of hold at the fast corner and 0.625 ns of register skew against 0.8.
- The longest scan stitch is 149.0 um against 150. No step of the flow holds a
  margin on it.
- The ECO rehearsals were judged by sign-off's frozen, equivalence, structure,
  timing, placement, routing, antenna, DRC and LVS checks. Bench, gate
  simulation, power and IR were not run on them.
- Sign-off's mutant draws leave three survivors a level. Own checks catch lane 6
  and top 1, 18 and 30, and lane 16 and 28 are proven equivalent.
- `make random-start` seeds were chosen with Verilator 5.046.
- The top's clock tree paths in its Liberty views come from a second timing
  session (`flow/destage_top/tree_paths.tcl`), within 0.06 ns of the netlist.
- Sign-off's DRC does not check density, and its release runs leave out the
  kit's extra rules at this size, which `make signoff` runs.
- RAM input diodes are placed in the top only, since in the lane's RAM stack they
  left shorts.
- Sign-off's IR solver builds a wrong mesh for a feed square on a strap's end, so
  every feed point sits clear of the ends (`doc/integration.rst`).

## Building and testing

The test command is `bash .ci/run`, which checks the tools and runs `make ci`:
sign-off's lock, design, bench, coverage and mutants, the sweeps, the bench and
formal checks with their fault cases, the lane through placement with the
floorplan check, and early sign-off of both levels, in four groups side by side.
A CI run at `8743024` took 565 s from a fresh clone with an empty HOME.

`make signoff` builds both levels to GDS, runs `signoff run` on each and then
`make own-checks`, and fails at the end if any step failed. `make release` runs it
from a clean checkout and then `signoff run --release` on both levels. Release
1.2's took 2 h 37 min at 8 threads. Stages rerun only when the content of their
inputs changes (`build/stamps`).

| target | what it does |
|---|---|
| `make lane-gds`, `top-gds`, `handoff` | each level to GDS, and the hand-off views in `build/handoff/` |
| `make own-checks` | every check that sign-off does not make, with its fault case |
| `make scan-shift`, `mbist-netlist`, `chain-lists` | scan and BIST on the final netlists, and the chain lists |
| `make flat-sta`, `targets`, `handoff-check` | flat timing, the physical targets and spares, the views against the netlists |
| `make eco-rehearsal` | the metal-only ECO stage's two rehearsals and its stop case, with sign-off (`LANE=`, `TOP=` name the base) |
| `make xcheck`, `mbist-march`, `random-start` | four-state check, March C- monitors, random power-up states |
| `make worst-paths` | worst paths of a release's sign-off runs into `runs/paths/` |
| `make model`, `bench` | the Murphi models and the bench under Verilator |

`scripts/records/` writes the release tables, power by group, chain tables,
worst paths and build comparisons for the run records.

## Tools

- The `signoff` command, the project's sign-off. Only SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts in `$FLOW_HOME` for synthesis, OpenROAD and OpenSTA.
- Yosys with `read_slang`, SBY with Yices, Verilator, Icarus Verilog 13.
- KLayout and its Python module (`$PYTHON_EXE`) for GDS, pictures and the strict
  antenna deck.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and `rumur` for `make model`.
