Power at sustained destage: runs L28 to L31 and T25 to T28
==========================================================

Release 1.0 (runs L27 and T24) draws 296.602 mW in sign-off's power check of
``destage_top``. The check simulates the bench's ``workload`` run on the final
netlist with extracted parasitics, at the typical corner, and averages over the
sustained window that the run prints (52,767 to 378,109 ns), in which all four
lanes stream. Each lane counts at the power of its own sign-off run, 61.718 mW in
L27, so the top's own logic and RAMs drew 49.729 mW. The aim was 266.9 mW or less,
10% below release 1.0, with every other target kept.

The groups are sign-off's: registers and latches are sequential, cells that drive
a clock are clock, RAMs and the hardened lanes are macro, and the rest is
combinational. The tables come from ``scripts/records/power_groups.py`` on each
run's ``report.json`` and ``power/instances.tsv``; a net's switching power is
booked to the cell that drives it.

Where the power went in release 1.0
-----------------------------------

The lane, run L27 (61.718 mW):

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - clock
     - 3,817
     - 9.527
     - 5.319
     - 14.849
     - 24.1%
   * - sequential
     - 5,381
     - 12.792
     - 1.110
     - 13.906
     - 22.5%
   * - combinational
     - 68,976
     - 3.121
     - 5.551
     - 8.675
     - 14.1%
   * - macro (four parity RAMs)
     - 4
     - 24.229
     - 0.058
     - 24.288
     - 39.4%
   * - leakage, all groups
     -
     -
     -
     - 0.011
     - 0.02%

The top's own logic, run T24 (49.729 mW of its 296.602 mW; the four lanes add
246.873 mW, 83.2%):

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share of 296.602 mW
   * - clock
     - 1,288
     - 12.568
     - 8.017
     - 20.586
     - 6.9%
   * - sequential
     - 3,705
     - 13.734
     - 0.937
     - 14.673
     - 4.9%
   * - combinational
     - 79,662
     - 3.835
     - 10.543
     - 14.382
     - 4.8%
   * - macro (sort and log RAMs)
     - 3
     - 0.085
     - 0.002
     - 0.087
     - 0.03%
   * - leakage, all groups
     -
     -
     -
     - 0.009
     - 0.00%

The largest members of each group:

- Lane macro: the four parity RAMs at 6.071 to 6.074 mW each. The specification's
  estimate was about 9 mW. Nearly all of it is the kit's access energy at the
  clock pin (36.0 pJ a read, 42.3 pJ a write at the typical corner), weighted by
  how often the enables are high.
- Lane clock: no single cell over 0.11 mW. By family, the channel trees
  (``clkbuf_*_channel_clock_*``, 154 buf_8, 1.614 mW), the balance buffers
  (551 buf_4, 1.357 mW), the tree builder's delay buffers (64 buf_16, 1.278 mW),
  the register tree's leaves (89 buf_8, 1.254 mW) and the serializer's beat tree
  (87 buf_8, 0.981 mW). The largest single net is the RAMs' branch, driven by
  ``wire9178`` (0.089 mW).
- Lane sequential: ``u_parity`` (950 registers, 4.090 mW), ``u_serializer``
  (487, 3.068 mW), the egress FIFO (2,594, 1.806 mW, all gated already),
  ``u_flash_out`` (140, 1.137 mW) and ``u_ingress`` (258, 0.814 mW). The largest
  single registers are ``flash_tdata`` bits at 0.015 mW.
- Lane combinational: repeaters (``wire*``, 833, 3.232 mW), logic (8,602 cells,
  2.519 mW), fanout buffers (0.959 mW), input buffers (0.940 mW) and hold
  buffers (1,437, 0.695 mW).
- Top clock: 1,227 of its 1,288 clock cells are buf_16. The register tree's
  leaves (309 buf_16, 8.245 mW) and its upper levels (194 buf_16, 6.897 mW) take
  three quarters; the largest nets are the lanes' clock pair
  (``lane_clock_pair_0``, 0.107 mW).
- Top sequential: ``u_log_stager`` (668, 3.048 mW), ``u_read_return`` (262,
  2.514 mW, the read data register), ``u_cmd_parser`` (420, 2.191 mW),
  ``u_read_arbiter`` (357, 1.609 mW) and ``u_sorter.u_dispatch`` (266,
  1.281 mW).
- Top combinational: the read data broadcast. Its repeaters from
  ``u_read_return.rdat_data`` (754 buffers, 9.648 mW) and the input buffers of
  ``rd_rdata`` (398, 3.540 mW) take 13.2 mW of the group's 14.4 mW.
- Top macro: the sort RAMs (0.037 and 0.034 mW) and the log RAM (0.016 mW),
  which sustained destage hardly uses.

The activity table of the same run gives, for each register, how often its
output changes. In the lane 3,477 registers change in under 2% of cycles, but
all except about 470 sit behind clock gates already. In the top 3,298 do, and
about 1,900 of those were clocked in every cycle: the command parser's
configuration sets, the log stager's held completions and output buffer, the
read arbiter's request queues, the dispatcher's and fetch's set-up registers,
the lane request registers at the boundary and the BIST engines. An ungated
register costs about 4.5 uW at its own clock pin and a share of the tree's
buffers, whether or not it loads.

Candidates
----------

- Delay chains at the clock roots: confirmed but small. The lane's tree builder
  delay buffers take 1.278 mW a lane (5.1 mW over four lanes) and the top's port
  chain 0.169 mW plus 0.375 mW of delay buffers, 1.9% of the total together.
  They follow from the lane's insertion delay, which the channel buffers set.
  Not changed.
- Parity RAM accesses: ruled out. The walk already reads nothing for a stripe's
  first data segment (``lane_parity``'s read sequence), and the RAMs' enables
  follow their reads and writes (``A_MEN`` with ``A_REN``, ``B_MEN`` with
  ``B_WEN``), so no RAM is enabled while idle. Every remaining read and write
  carries data.
- Register banks that load every cycle but change rarely: confirmed, as above.
  This is the fix below.
- The read data broadcast: confirmed as the top's largest combinational power,
  13.2 mW. The data itself toggles (about half of 256 bits a beat), so only
  fewer wires could cut it, and per-lane copies of the register would add 768
  registers at 56% utilization of a frozen outline. Not changed.
- Hold buffers: ruled out, 0.695 mW a lane and 0.055 mW in the top.
- Found on the way: 15 buffers in the lane's clock tree drive nothing (their
  loads had moved to other nets), and the top's tree is built of buf_16 down to
  its leaves, where the lane's leaves are buf_8.

Fixes
-----

Clock gates. Register banks that sustained destage leaves unchanged moved behind
``clock_gate`` cells whose enable is the bank's own load condition, with
``scan_en`` as test enable as for the earlier gates. The specification lists them
(Clocks): nine a lane over 349 bits (the parity RAMs' port B capture, the flash
skid entry, the request address, the completion CRC, the stripe queue's job
fields and the lane's BIST engine) and 28 in the top over 1,224 bits (the read
arbiter's queues and address, the lane request registers, the command parser's
staging, shadow, active and count registers, the dispatcher's and fetch's set-up
registers and the top's BIST engine). The change was reviewed (findings G1 and
G2 in ``doc/design_review.rst``). The locked bench passes unchanged, with
coverage and mutants at their bars, and two new checks cover what the bench
cannot: ``make random-start`` (the bench from random power-up states, finding
G1) and ``make survivor-tests`` (survivors 1 and 30 of the top's draw).

Clock tree. Buffers that drive nothing are removed at the end of the tree stage
and in each ECO round (15 in L27's lane, 19 in L29's tree stage, 37 in the top's).
The top's leaves are buf_8, as the lane's are. The RAM channel moves also take
the reset synchronizer's registers and any clock cell in a channel that is fed
from beside a RAM, and run again before repair, so that no clock cell of the lane
crosses a channel.

What the runs showed
--------------------

- L28, the first gated lane, stopped at global route with 3,741 overflow, 3,290
  of it on Metal4 over the RAM stack, where L27 routed with none. The gate of the
  parity read data register (``returning[1]``, open in about 80% of sustained
  cycles, so worth 0.19 mW a lane) gave its 128 registers, which lie in every RAM
  channel, a gated tree of their own, and the tree stage took 24 clock nets into
  the channels against 17. That gate came out. The next try still left 620
  overflow, all over the stack (``GRT-0116``); the lane's global route adjustment
  above Metal3 went from 0.15 to 0.05, which routed with none in a scratch global
  route of the same tree, as did 0.10.
- T25, the first gated top (on L27's views), spread its registers from 4.070 to
  5.282 ns at the tree stage, against 4.026 to 4.780 ns in T24. Branch balance had
  moved late leaves up onto clock gate outputs, and ``g_request[1]``'s
  ``sg13g2_slgcp_1`` then drove eight buf_16 at 0.93 ns::

      g_request\[1\].u_gate.u_cell   sg13g2_slgcp_1   fanout 8   arrival 4.763
      delaybuf_46_clk               sg13g2_buf_16               arrival 3.835

  A leaf now never moves onto a gate's output; the same tree then spread from
  4.065 to 4.552 ns.
- T25's tree stage also read -1.390 ns on the log stager's held-completion path
  (``u_log_stager.held[1]`` to ``port_addr[1]``), against -0.145 ns for T24's
  worst path there, with a chain of 20 ``rebuffer*`` buf_2 (2.3 ns) that repair
  had strung into it. Chains of three or more are now removed after every setup
  repair, not only at placement, which gave -1.348 ns. The same netlist without
  the log stager's 12 gates (run T25b) read -0.338 ns (on ``rst_n`` to lane 0, as T24) and
  -1.186 ns of TNS against -27.6 ns, so those gates came out, and with them about
  3 mW of the top's estimated saving. T25 itself stopped in its second ECO round
  (``RSZ-0074`` on a net of that path).
- L28's ECO rounds left the lane's scan exit latches late: the moves placed them
  by their rising clock edge 0.03 ns before the registers' mean, but a latch
  opens on the falling edge, which came 0.11 ns later (-0.223 ns at
  ``scan_out[0]`` on the extracted wires of the third round). The ECO now places
  them by the falling edge, counted from half a period; the first try counted it
  from the clock's own edge, read a lag of 4.2 ns and moved six latches onto the
  clock port's net, and was stopped in its first round. L28's third round had
  stopped when its script changed under it. L29 is L28's layout up to the
  detailed route, with the ECO rounds run again.

Results
-------

All three attempts were run through sign-off. Attempt 1 is the clock gates and
the tree fixes above, at commit ``5b6b17c`` (runs L29 and T26).
Attempt 2 adds smaller cells where the tree only delays: the builder's delay
buffers as buf_8, the balance delays as buf_2, the long leaves' split buffers as
buf_8, and the top's tree of buf_8 below the root, at commit ``46bdc3f`` (lane run
L30, built at ``1b0107a``, whose lane is the same, and top run T27). Attempt 3 adds
a delay in front of each clock gate whose registers come early, at commit
``02aa534`` (runs L31 and T28). The commit after it (``f6a893c``) puts the two
kinds of delay insertion into one proc; run again from L31's stitched lane, the
tree stage writes the same DEF, and the top's tree stage was not run again.

Power at sustained destage by group (mW):

.. list-table::
   :header-rows: 1

   * - level, group
     - L27 / T24
     - L29 / T26
     - L30 / T27
     - L31 / T28
   * - lane, clock
     - 14.849
     - 15.596
     - 13.121
     - 12.657
   * - lane, sequential
     - 13.906
     - 12.353
     - 12.355
     - 12.328
   * - lane, combinational
     - 8.675
     - 9.104
     - 9.101
     - 9.005
   * - lane, macro (parity RAMs)
     - 24.288
     - 24.291
     - 24.292
     - 24.291
   * - lane, total
     - 61.718
     - 61.344
     - 58.870
     - 58.281
   * - top's own, clock
     - 20.586
     - 12.645
     - 9.765
     - 9.742
   * - top's own, sequential
     - 14.673
     - 9.403
     - 9.406
     - 9.409
   * - top's own, combinational
     - 14.382
     - 14.162
     - 14.129
     - 14.100
   * - top's own, RAMs
     - 0.087
     - 0.087
     - 0.087
     - 0.087
   * - top's own, total
     - 49.729
     - 36.297
     - 33.386
     - 33.338
   * - ``destage_top`` with four lanes
     - 296.602
     - 281.674
     - 268.866
     - 266.464

Other figures of the sign-off runs (setup at the slow corner, hold at the fast one;
TNS was 0 in every mode of every run):

.. list-table::
   :header-rows: 1

   * - figure
     - L27 / T24
     - L29 / T26
     - L30 / T27
   * - lane setup, hold (ns)
     - +0.008, +0.020
     - +0.205, +0.023
     - +0.112, +0.020
   * - top setup, hold (ns)
     - +0.450, +0.032
     - +0.390, +0.057
     - +0.493, +0.035
   * - lane, top register spread at sign-off (ns)
     - 0.545, 0.675
     - 0.659, 0.701
     - 0.915, 0.493
   * - lane, top port register skew (ns, limit 0.5)
     - 0.177, 0.161
     - 0.420, 0.395
     - 0.519 (fails), 0.245
   * - flat register skew, slow (ns, limit 0.8)
     - 0.739
     - 1.067 (fails)
     - 1.127 (fails)
   * - flat hold, fast (ns)
     - +0.007
     - +0.007
     - -0.0002 (two endpoints)
   * - lane, top clock pin slew, typical (ps)
     - 128.3, 65.4
     - 48.2, 76.1
     - 61.8, 80.4
   * - lane, top static IR drop (%)
     - 0.363, 0.490
     - 0.401, 0.486
     - 0.361, 0.471
   * - lane, top cell area (um2)
     - 607,089, 519,753
     - 634,692, 520,205
     - 627,819, 496,385
   * - sign-off
     - PASS, PASS
     - FAIL on record; FAIL on levels and record
     - FAIL on clocks and record; FAIL on levels and record

``record`` fails because ``runs/signoff.csv`` holds release 1.0's figures, which
the next release records again, and ``levels`` because the lane's run failed.
The smaller power lowered the top's IR drop from 0.490% to 0.471% in T27. The
lane's rose to 0.401% in L29 and came back to 0.361% in L30. Its cells grew by
20,000 to 28,000 um2, mostly hold buffers (1.23 mW of them in L29 and L30 against
0.70 mW in L27) and the tree's delay and balance cells.

Clock spread
------------

The lane's registers spread further than in L27, and flat timing failed on the
register skew in both attempts. In L30 the lane's gated BIST engine came 0.52 ns
before the lane's mean, over the port skew limit at ``u_mbist.done`` (0.519 ns
against 0.5), and in flat timing of T26 the same registers were the die's first
(3.494 ns) and the top's sorter RAM capture registers its last (4.562 ns)::

    level         pins  earliest    latest    spread
    top           3526     3.861     4.562     0.701
    u_lane3       5380     3.494     4.153     0.659
    all          25046     3.494     4.562     1.067

A gate with few registers gets a shallow branch, which the tree builder's balancing
left early. Attempt 3 puts a buf_2 in front of each gate whose registers come over
0.15 ns before the block's mean, one a round: at L31's tree stage the lane's
registers spread over 0.39 ns, against 0.81 ns in L30's and 0.66 ns in L29's, and
branch balance added 445 delays against 829.

``make clock-channels`` passes on L29 with no listed miss: 4,186 clock nets and
28,291 wire segments, none across a channel.

Attempt 3
---------

Attempt 3 meets the aim: ``destage_top`` reads 266.464 mW, 10.16% below release
1.0, with each lane at 58.281 mW and the top's own logic at 33.338 mW. Both levels
give SIGNOFF PASS, run with ``--record``, so ``runs/signoff.csv`` now holds L31's
and T28's figures::

    SIGNOFF PASS destage_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS destage_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - L31
     - T28
   * - setup, slow; hold, fast (ns)
     - +0.084, +0.033
     - +0.252, +0.025
   * - register spread at sign-off (ns)
     - 0.584
     - 0.543
   * - port register skew (ns, limit 0.5)
     - 0.232
     - 0.296
   * - clock pin slew, typical (ps)
     - 53.7
     - 75.5
   * - static IR drop (%)
     - 0.350
     - 0.461
   * - cell area (um2)
     - 625,030
     - 494,791

The early gated branches' delays take 0.138 mW a lane and cut the balance delays
from 1.52 to 0.92 mW. The lane's hold buffers stay at 1.18 mW against 0.70 mW in
L27. The margin under the aim is 0.44 mW.

Flat timing of T28 with its four lanes passes in every mode at both corners
(``make flat-sta``): setup +0.184 ns, hold +0.019 ns, and register skew 0.769 ns
against 0.8 at the slow corner::

    level         pins  earliest    latest    spread
    top           3526     3.951     4.494     0.543
    u_lane3       5380     3.725     4.309     0.584
    all          25046     3.725     4.494     0.769

Own checks on L31 and T28
-------------------------

The own checks that read the layout were run on L31 and T28 at ``02aa534``, each
as its make target, before the release run:

- ``make scan-shift-lane`` and ``make scan-shift``: every chain passes, 8 lane
  chains of 672 and 673 elements and 32 top chains of 782 and 783.
- ``make chain-lists`` passes; ``make mbist-netlist`` passes its three runs (fail
  bits 00000, 01000 and 00002) in 10,314 cycles.
- ``make targets``: 16 pass and 1 not applicable; utilization 56.51%, IR at 1.25
  times sustained power 0.977% on VDD and 0.826% on VSS, hold buffers 7.36% of the
  lane's cell area and 2.77% of the top's.
- ``make strict-antenna``: both levels pass, with 16 items (top) and 8 (lane)
  standing within the allowance of 220.
- ``make clock-channels`` passes on L31: 3,884 clock nets, none across a channel.
- ``make handoff-check`` failed. The lanes' views passed, but the top's views gave
  0.931 ns of earliest ``clk`` insertion at slow against 1.812 ns in the netlist
  (0.463 against 0.881 ns at fast), over the tolerance of 0.15 ns, in every mode.
  ``write_timing_model`` ends the top's ``min_clock_tree_path`` at the lanes' clock
  pins, which T28's tree clocks 0.82 ns after the port, ahead of every other sink,
  and adds no lane tree. In T24, whose earliest sinks were RAM clock pins at
  1.423 ns, the view's figure was within the tolerance. Since ``b9c7561`` a second session per corner
  (``flow/destage_top/tree_paths.tcl``) times the top with the lanes' netlists and
  writes the earliest and latest ``clk`` arrival into the view's clock tree paths:
  1.644 ns (was 0.816) at slow. ``make handoff-check`` on T28 with those views
  passes: 200 port group rows and 24 insertions, ``clk`` within 0.064 ns. Its
  fault case fails as it must.
- The fault cases of scan shift (both), chain lists, the netlist MBIST run,
  targets (10 of 10 caught), flat timing (3 of 3) and the clock channel trace
  fail as they must on these layouts.

The first release run, at ``8ee469b``, was stopped during the lane's detailed
routing once the hand-off check was seen to fail; the release was made again at
``b9c7561`` (``runs/release_1_1.rst``).
