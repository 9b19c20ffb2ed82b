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

## Revision 1.3

Revision 1.3 mends five faults at the ports that a functional review of release
1.2 found (F1 to F5 in `doc/design_review.rst`) and sets `IDCODE` to 0x20001001,
with new metal and via masks only on release 1.2's layouts. `rtl/` holds the
revision; release 1.2's RTL is `rtl/` with `eco/revision_1_3.patch` taken back,
and `make` builds both levels from it into `build/base/` before the metal-only ECO
stage makes the delivered levels. The figures below come from commits `9d085c5` (lane, run L36) and `2112acd` (top, run T34).

The lane is signed off: run L36 gives SIGNOFF PASS, recorded in
`runs/signoff.csv`. The top is not: its last routed run, T34, is described in
`runs/revision_1_3.rst`, and the two runs after it stop in the ECO stage, and its misses stand in `tb/pending`. No release 1.3
has been made. Release 1.2 is commit `3a4bdf6` (runs L35 and T32), recorded in
`runs/release_1_2.rst`.

| target | specification | lane, L35 (1.2) | lane, L36 (1.3) | top, T32 (1.2) | top, T34 (1.3) |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pass | pass | pass | fail: equiv, rtl, setup |
| setup, slow, func and mbist | 0 ns or better | +0.078 ns | +0.078 ns | +0.248 ns | -1.333 ns |
| hold, fast, every mode | 0 ns or better | +0.021 ns | +0.021 ns | +0.028 ns | +0.028 ns |
| frozen: cells added, removed, resized, moved | 0 | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| nets rerouted | near what the change needs | | 6 | | 154 |
| spare cells used | | | 1 of 588 | | 41 of 462 |
| power, sustained window | 266.9 mW | 58.263 mW | 58.263 mW | 266.490 mW | not run |
| stripe interval, read beat to flash word | 2,560 and 9 cycles | 2,560, 5 | 2,560, 5 | 2,560, 5 | bench on RTL: 2,560, 5 |

Each finding's bench steps fail on release 1.2's RTL with their own message and
pass on `rtl/` (`runs/revision_1_3.rst`). The metal-only ECO stage now keeps the
rerouted nets near the change: the lane's rehearsal on release 1.2 went from 186 to
25, since the router no longer reads the clock tree's tapered wires as spacing
faults.

## Closed and open

Closed:
- F1 to F5 fixed in `rtl/`, W1 and W2 settled in `doc/interface.rst`, each with
  bench steps in sign-off's twelve runs and lane-port checks in `make bench`.
- The lane's revision (F3) on one spare gate, signed off as L36.
- Release 1.2's RTL recovered from the committed patch and checked against its
  file sums (`make base-rtl`).

Open (`tb/pending`):
- Revision 1.3's top. Run T34 misses setup by 1.333 ns on F1's patch and
  0.676 ns on F4's, and `u_tap.mbist_wanted` differs from the RTL (F2 built
  without its new register). The stage now builds F2 with `request_seen` on a
  spare flop, but its runs T35 and T36 stop on the antenna rule. The patches
  need placing and driving for their paths, not near their endpoints' centre.
- `make release` from a clean clone for revision 1.3, and the rebuilt base shown
  equal to release 1.2's by `scripts/records/compare_builds.sh`.
- On the top's revised database: flat timing, power, IR at 1.25 times, `make
  targets`, `make scan-shift`, `make mbist-netlist`, hand-off views.
- For the next full-layer release: lane setup margin (+0.078 ns), flat hold
  (+0.007 ns) and the longest scan stitch (149.0 um against 150) have no margin
  held by any step; a full-layer release would repair timing with a hold and
  setup margin in the ECO rounds and cap stitch length in the stitching stage.
- The chip confirms the reset length of its read interconnect and memory and
  chooses the `IDCODE` manufacturer field (`doc/integration.rst`).

## Weaknesses

- The ECO matcher compares netlists by biased random simulation; sign-off's
  `equiv` is the proof. Two of its errors were found only there (T33, T34).
- The top-port check of F4 has a tolerance of 8 cycles and cannot see a read
  between a batch's fetch and its dispatch; the exact rule is checked only in
  `make bench` by the bound lane monitor.
- F2's fix leaves one case: a start given during a core reset that began inside
  an earlier start's handshake is still taken after the reset
  (`doc/interface.rst`).
- Release 1.2's weaknesses stand: small margins, mutant survivors (lane 6, top 1,
  18 and 30 caught by own checks), and the notes on DRC density, RAM diodes and
  the IR solver in `runs/release_1_2.rst`.

## Building and testing

The test command is `bash .ci/run`, which checks the tools and runs `make ci`:
sign-off's lock, design, bench, coverage and mutants, the sweeps, the bench and
formal checks with their fault cases, the lane through placement with the
floorplan check, and early sign-off of both levels, in four groups side by side.
A CI run at `471e4b9` took 1,353 s (22 min 33 s, beside two layout runs) from a fresh clone with an empty HOME.

`make signoff` builds both levels to GDS, runs `signoff run` on each and then
`make own-checks`, and fails at the end if any step failed. `make release` runs it
from a clean checkout and then `signoff run --release` on both levels. Release
1.2's took 2 h 37 min at 8 threads; revision 1.3 adds the ECO stage of each level
(about 10 minutes each). Stages rerun only when the content of their inputs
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
