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

![routed top level with its four lanes, run T47 (revision 1.3 with F8)](runs/destage_top_T47.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the review
findings in `doc/design_review.rst`. The RTL is frozen, and a later change to it
needs a reason from a report, a review or a failing test.

## Release 1.3

Release 1.3 is revision 1.3 of release 1.2. It mends eight faults at the ports
(F1 to F8 in `doc/design_review.rst`) and sets `IDCODE` to 0x20001001, with new
metal and via masks only on release 1.2's layouts. `rtl/` holds the revision;
release 1.2's RTL is `rtl/` with `eco/revision_1_3.patch` taken back, and `make`
builds both levels from it into `build/base/` before the metal-only ECO stage
makes the delivered levels. The record is `runs/release_1_3.rst`, the
development runs are in `runs/revision_1_3.rst`.

Figures come from the development build of `1e71033` (F1 to F8): lane L42
and top T47, both full sign-off runs, T47 with `--record`
(`runs/revision_1_3.rst`). The build was made anew from the committed files,
release 1.2's base of both levels included; its lane was made and signed off at
`c8587d6`, whose lane files and flow are those of `1e71033`. L42 and T47 give SIGNOFF PASS (30
and 31 checks), and the project's own checks pass on the build, each with its
fault case.

The last `make release` is that of `cecb294`, whose layouts hold F1 to F7 and not
F8: a fresh clone passed in full (`failed: none`, 5 h 55 min), with the release
runs L41 and T46 SIGNOFF PASS and `make signoff` passing every own check
(`runs/release_1_3.rst`). The release with F8 has not been made. A fresh clone
of `c8587d6` was stopped in the top's flow, since its matcher stops on the TAP's
patch with F8.

| target | specification | lane, L35 (1.2) | lane, L42 (1.3) | top, T32 (1.2) | top, T47 (1.3) |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pass | pass | pass | pass |
| setup, slow, func and mbist | 0 ns or better | +0.078 ns | +0.078 ns | +0.248 ns | +0.126 ns |
| setup, slow, shift and capture | 0 ns or better | +0.763 ns | +0.763 ns | +1.618 ns | +1.623 ns |
| hold, fast, every mode | 0 ns or better | +0.021 ns | +0.021 ns | +0.028 ns | +0.028 ns |
| flat setup and hold (`make flat-sta`) | 0 ns or better | | | +0.156, +0.007 ns | +0.126, +0.007 ns |
| frozen: cells added, removed, resized, moved | 0 | | 0, 0, 0, 0 | | 1, 0, 0, 0 (see below) |
| nets rerouted (sign-off's count) | near what the change needs | | 6 | | 159 |
| spare cells used, left | | | 1, 587 | | 55, 407 |
| clock-pin slew, typical corner | 150 ps | | 50.4 ps | | 106.89 ps |
| power, sustained window | 266.9 mW | 58.263 mW | 58.263 mW | 266.490 mW | 266.520 mW |
| IR drop at 1.25 times, VDD and VSS (`make targets`) | 2.0% | | | 0.961%, 0.833% | 0.962%, 0.833% |
| stripe interval, read beat to flash word | 2,560 and 9 cycles | 2,560, 5 | 2,560, 5 | 2,560, 5 | 2,560, 5 |

Each finding's bench steps fail on release 1.2's RTL with their own message and
pass on `rtl/` (`runs/revision_1_3.rst`). The rebuilt base equals release 1.2's
release build in every stage database and final netlist
(`scripts/records/compare_builds.sh`, `runs/release_1_3_compare.txt`). Both
levels' new masks are Metal1 to Metal5 and Via1 to Via4.

T47's worst setup path is F1's applied-counter patch (`applied_pulse` to
`packets_applied[31]`, +0.126 ns), whose new pin an antenna round moved behind
its 1.45 ns hold buffer. `frozen` passes on base layers, ports, pins and
outline; its count of cells added equals the spare tie-high cells that the
patch joins (1 in T47), while the start and final databases list the same
84,905 instances. The own checks on the build of L42 and T47 pass, each with its
fault case (`make own-checks`, the full list, with `flat-sta` and `targets`
after T47): among them `scan-shift`, `chain-lists`, `mbist-netlist`,
`strict-antenna`, `handoff-check`, `clock-channels`, `eco-stop-fault`,
`flat-sta` (+0.126 ns setup, +0.007 ns hold) and `targets` (23 checks; IR as
above, `metal-bits-top` reads 0x20001001, 55 spares used and 407 left in the
top, 16 of 16 faults caught). `make handoff` rebuilt the hand-off views from L42
and T47 in the build; they are not committed. `make bench` passes its 18 runs,
and `make bench-base` (not in CI) runs the bench on release 1.2's RTL and passes
only if each of its twelve runs fails there (`runs/bench_base.txt`).

## Closed and open

Closed:
- F1 to F5 fixed in `rtl/` and in both levels' layouts by metal only; W1 and W2
  settled in `doc/interface.rst`; each with bench steps in sign-off's twelve runs
  and lane-port checks in `make bench`.
- F6 fixed in `rtl/` (the TAP samples `rst_n` on the falling `tck` edge), with a
  13-start sweep in the `resets` run and the full sweeps `reset_release` at
  `tck` 40 and 200 ns in `make bench`.
- F7 fixed in `rtl/` (a start given during a core reset is dropped even when an
  earlier start's request is still in the handshake), with `reset_handshake` at
  `tck` 40 and 200 ns in `make bench`, which fails at every point on the RTL
  before the fix; `bench_reset_handshake_kept.sed` is its fault case.
- F8 fixed in `rtl/` (the TAP sends a start only with `reset_clear` set, so a
  waiting start survives a core reset asserted while it waits), with
  `reset_wait` at `tck` 40 and 200 ns in `make bench`, which loses 240 of 364
  and 70 of 204 starts on the RTL before the fix, and a request monitor that
  fails any rise of `mbist_request` with `rst_n` low;
  `bench_reset_wait_sent.sed` is its fault case. The interface gives one outcome
  to each case of a start against the resets.
- F6 to F8 are in the top's layout by metal only (T47: SIGNOFF PASS, recorded,
  and every own check passing on its build; L42: SIGNOFF PASS).
- Release of F1 to F7 made: `make release` from a fresh clone of `cecb294` passed in
  full, with release runs L41 and T46 SIGNOFF PASS and `make signoff` passing
  every own check with its fault case (`runs/release_1_3.rst`).
- The interface and production-test note give the ports' behaviour in seven
  more places (no lane enabled, a second `SW_START`, the flash latency's empty
  FIFO, the counting window of final record words 3 and 8, when a lane counts as
  sending P or Q, reading MBIST_STATUS after a wait, and the aborted bit).
- The top's revision: F4 by four two-input gates, F1 by one patch per packet
  counter with its own driver, and the TAP's start handshake (F2 and F6 to F8) as
  one patch of 20 cells, six of them and2 on spare mux2, and four registers on
  spare flops off the chains; `equiv` and `rtl` pass against `rtl/`.
- Release 1.2's base rebuilt from the committed patch and shown equal to release
  1.2's build; `tb/pending` is empty; `make targets` knows the spares that an ECO
  used.

Open:
- `make release` from a fresh clone of a commit with F8. The last release,
  `cecb294`, holds F1 to F7 and not F8.
- For the next full-layer release: lane setup margin (+0.078 ns), flat hold
  (+0.007 ns) and the longest scan stitch (149.0 um against 150) have no margin
  held by any step; a full-layer release would repair timing with a hold and
  setup margin in the ECO rounds, cap stitch length in the stitching stage, and
  place spare groups closer than 160 um in the top's band.
- The chip confirms the reset length of its read interconnect and memory and
  chooses the `IDCODE` manufacturer field (`doc/integration.rst`).

## Weaknesses

- The ECO matcher compares netlists by biased random simulation; sign-off's
  `equiv` is the proof. Two of its errors were found only there (T33, T34).
- The top-port check of F4 has a tolerance of 8 cycles and cannot see a read
  between a batch's fetch and its dispatch; the exact rule is checked only in
  `make bench` by the bound lane monitor.
- F6's exactness rests on sampling `rst_n` at the falling `tck` edge: a start
  within the flop's setup and hold window of the release may go either way. In
  RTL no start after the release was rejected, so the rejection branch of the
  new check was seen only on the RTL before the fix.
- The matcher weighs a new register's clock by its distance to the nearest
  clock net of its edge and that net's drive strength, not by a computed slew;
  sign-off's `clocks` check is what judges it. The TAP patch of T47 spans spare
  groups 25 to 29, and its worst clock-pin slew is 106.89 ps (`reset_meta` on
  `spare_28_flop`) against 150.
- The spares near the TAP are used up: with F8 the TAP's patch fitted within
  300 um only with six and2 on spare mux2, and a later change there would reach
  further.
- `reset_wait` needs the request monitor of `make bench` to tell a start sent
  before the second reset, so sign-off's bench cannot run it. In its 4 `clk`
  phases the kept start was always sent at the same `tck` edge, and at `tck`
  200 ns the start five periods behind an earlier one never waits, so that case
  there checks only starts sent before the reset. The monitor does not judge an
  `rst_n` change in the same time step as a `tck` edge.
- The matcher maps a patch without regard to its timing, and an antenna round
  may move a new pin behind a hold buffer (T47's worst path, +0.126 ns).
- `frozen` counts a cell added for each spare tie-high cell joined (1 in T47)
  where the databases list the same instances; this was inferred from T42, T45
  and T47 and not read in the command.
- Release 1.2's weaknesses stand: small margins, mutant survivors (lane 6, top 1,
  18 and 30 caught by own checks), and the notes on DRC density, RAM diodes and
  the IR solver in `runs/release_1_2.rst`.

## Building and testing

The test command is `bash .ci/run`, which checks the tools and runs `make ci`:
sign-off's lock, design, bench, coverage and mutants, the sweeps, the bench and
formal checks with their fault cases, the lane through placement with the
floorplan check, and early sign-off of both levels, in four groups side by side.
`bash .ci/run` from a fresh clone of `358ec79` with an empty HOME passed in
2,353 s (39 min), with nothing else running. A CI run at `ed43eaf` passed in
3,591 s, and one at `f8eeb53` took 3,962 s beside the top's ECO stage and
sign-off runs of T45. All three are over the 20-minute aim; which of the four
groups sets the time was not measured.

`make signoff` builds both levels to GDS, runs `signoff run` on the lane and
then the top, with the own checks that read no sign-off report beside them, then
flat timing and the targets, and fails at the end if any step failed. `make
release` runs it from a clean checkout together with `signoff run --release` on
both levels. The release of `cecb294` took 5 h 55 min, 1 h 58 min of it in
`make signoff` with the own checks beside the sign-off runs; that of `6e78d7e`,
with them one after another, took 6 h 8 min, 2 h 49 min in `make signoff`.
Stages rerun only when the content of their inputs
changes (`build/stamps`).

| target | what it does |
|---|---|
| `make lane-gds`, `top-gds`, `handoff` | each delivered level to GDS (base stages, then the ECO stage), and the hand-off views in `build/handoff/` |
| `make base-rtl`, `base-files` | release 1.2's RTL from `eco/revision_1_3.patch`, and that patch and its sums written again from git |
| `make own-checks` | every check that sign-off does not make, with its fault case |
| `make scan-shift`, `mbist-netlist`, `chain-lists` | scan and BIST on the final netlists, and the chain lists |
| `make flat-sta`, `targets`, `handoff-check` | flat timing, the physical targets and spares, the views against the netlists |
| `make eco-rehearsal`, `eco-stop-fault` | the ECO stage's rehearsals on release 1.2 (they read release 1.2's lane sign-off report, `ECO_LANE_REPORT`), and its stop case |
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
