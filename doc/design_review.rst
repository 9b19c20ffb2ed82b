Design review
=============

The plan behind the specification was reviewed twice, and the architecture was
reviewed once more after it had changed. The first review worked concrete cases
through the requirements and the plan (R1 to R10). The second was a reading of the
plan and the requirements, with nothing run (S1 to S5). Every finding of these two
comes with a failing case, and every fix is now part of the `specification`_ or the
`interface`_ document. The third review and its findings (C1 to C9) follow the first
table, then the findings of writing the test document (T1), of the review of the
clock gates for sustained power (G1 and G2) and of the review of the metal-set
IDCODE (M1 to M6), and the functional review of release 1.2 (F1 to F8, W1 and
W2).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Descriptor reads take beats in the 128-cycle windows in which all four lanes
       need the whole port. With the real request loop of 23 to 29 cycles, a lane at
       depth 8 idles a few cycles per window, and after a 640-cycle ``tready`` stall
       depth 16 fails too.
     - high
     - Descriptor reads only while some enabled lane is in P or Q, or none streams,
       and below the lanes in the arbiter. Sizing restated with the 29-cycle loop.
     - ``tests/depth_sweep.sh`` (``stripe_cycles`` 2,560 at each depth),
       ``workload``
     - ``tests/depth_sweep.sh`` passes: ``stripe_cycles`` 2,560 at depths 8, 16
       and 24, and after the stall at 16, at memory latencies of 16 and 22
       cycles. ``workload`` and ``stall`` pass at depth 10.
   * - R2
     - A ``tready`` registered at the lane boundary arrives two cycles late, so words
       are repeated or lost. Registered in the top instead, Q can be reported
       complete while its last word waits there, and the record leaves first.
     - high
     - Two-entry skid buffer in the lane, ``tready`` to its control only, completion
       taken from the handshake at its output.
     - ``backpressure``
     - ``backpressure`` passes
   * - R3
     - Lanes 0 and 2 (and 1 and 3) finish segments in the same cycle, and the
       single-port log RAM loses one of the two CRC writes.
     - medium
     - One held completion per lane, fixed priority on the log RAM, record queued
       only after its Q CRC is written.
     - ``workload``, ``stall``, log RAM wrapper assertion
     - ``workload`` and ``stall`` pass. The log stager model passes. The
       assertion was not checked on its own.
   * - R4
     - At the D7 to P boundary the last read-modify-write reads and the first P
       read-out meet on port A, so P words 0 and 1 are wrong or the stripe grows to
       2,562 cycles.
     - medium
     - Read-modify-write reads lead the serializer. One access per port per cycle,
       no word read and written in one cycle.
     - ``workload``, parity RAM wrapper assertions
     - ``workload`` passes. The parity pipeline model passes. The assertions
       were not checked on their own.
   * - R5
     - With two descriptors for one {stripe, member}, the segment sent and the CRC
       logged depend on compare order, which the model cannot predict.
     - medium
     - Compare on all 48 bits. The lower segment index is kept, the other dropped
       and flagged.
     - ``descriptors``
     - ``descriptors`` passes
   * - R6
     - An edge-triggered start misses a fault that is already high at arming, at the
       end of reset or during a software destage, and the cache is lost.
     - high
     - Level start with a served mark that clears when the filtered fault falls.
     - ``fault``
     - ``fault`` passes
   * - R7
     - A short dip starts a destage that runs to the end, packets sent meanwhile are
       dropped, and the next real fault destages with the old base and count.
     - medium
     - Shadow registers that load into the active set when no destage runs, and a
       count of such packets in the final record.
     - ``config``, ``fault``
     - ``config`` and ``fault`` pass
   * - R8
     - The 48-bit entry has no valid bit, and skipping invalid descriptors breaks the
       runs of eight, so a stale entry becomes a phantom member.
     - medium
     - Stripe 0xFFFFF reserved. Invalid and past-end entries are all ones, sort last
       and end dispatch.
     - ``descriptors``
     - ``descriptors`` passes
   * - R9
     - An 80 um pin channel between facing parity RAMs has no rows once the 40 um
       halos are taken. The capture flops land far from the pins, ``DOUT`` breaks
       its 64 fF limit and the read path its 0.8 ns, and the channel lacks tracks.
     - high
     - Pin channels with 22 rows (83.2 um) between the halos, 164.2 and
       166.8 um wide. The RAM stack is 1,250 um tall.
     - floorplan check in CI, ``signoff run --early`` and the placed timing report
       of the lane
     - Floorplan check passes on the placed lane with 83.2 um of rows in each
       channel, and fails as it must on the faulty lane case. With signals on
       TopMetal1 the lane routes with no overflow and to no violations (runs
       L7 and L10). At sign-off the RAMs' outputs stay within capacitance but
       one (73 fF against 64 at the fast corner), and the read path meets
       timing with the RAMs clocked early; the lane still misses setup by
       0.58 ns on the parity read pointer's paths (run L10): open.
   * - R10
     - IR drop is judged at the whole run's power, about 7% below sustained
       destage, so a design at 1.6% there is at 2.15% at 1.25 times sustained power.
     - medium
     - The ``workload`` run prints the window in which all lanes stream, and both
       levels take their power from it.
     - power and ``ir`` at both levels
     - ``workload`` prints the window, 52,767 to 378,109 ns, and both levels'
       power and IR take their activity from it. The lane's IR passes at
       sign-off (run L10); the drop at 1.25 times sustained power, both levels
       added, is in ``make targets`` (run T12).
   * - S1
     - A power fault in the middle of a configuration packet starts a destage with
       part of the packet in force, such as a new base with the old count.
     - high
     - A packet's writes apply together at its ``tlast``. An incomplete packet does
       not affect a starting destage, and at the end of a destage pending packets
       load before a new start is tested.
     - ``config``
     - ``config`` passes
   * - S2
     - Read bursts outstanding at a core reset arrive afterwards and enter the lanes
       as valid segment data.
     - high
     - ``rst_n`` also resets the read port's interconnect, which discards them, and
       ``rd_rready`` stays low until every lane has left reset.
     - ``resets``
     - ``resets`` passes
   * - S3
     - Memory BIST can start during a destage and overwrite its RAMs, and a software
       start during BIST has no defined outcome.
     - high
     - A BIST start while a destage runs or is pending is rejected and reported as
       aborted. A destage start aborts BIST and waits until the engines release the
       RAMs.
     - ``mbist``
     - ``mbist`` passes
   * - S4
     - Copies of one member in different batches complete in an order set by flash
       stalls, so restore can replay the older copy last.
     - high
     - Dispatch number in word 14 of each record. Restore replays present members in
       dispatch order.
     - ``descriptors``, ``backpressure``
     - ``descriptors`` and ``backpressure`` pass
   * - S5
     - At ``EGRESS_DEPTH`` 8, two-beat bursts give 8 beats per 33-cycle loop, which
       is 0.242 beat per cycle against the lane's 0.25.
     - medium
     - Single-beat requests at depth 8, which give 8 / 29 = 0.276.
     - ``tests/depth_sweep.sh`` at depth 8
     - passes at depth 8: ``stripe_cycles`` 2,560 at latencies 16 and 22. With
       two-beat bursts at depth 8 and latency 22 it gives 2,630 and fails
       (``make depth-sweep-fault``), as the case predicts.

The bench runs named in the status column are those of ``signoff run --only
bench``, in which all twelve runs pass. The Murphi models run with ``make model``,
and the floorplan check and early sign-off run on the lane and top placed at
``EGRESS_DEPTH`` 10. The first full runs of both levels (L10, T12) are in
``runs/``.

The changes made to the architecture after those reviews were reviewed in the
same way: the ring that sorts the runs of eight, the merge from both ends of each
pair of runs, ``EGRESS_DEPTH`` 10 with two-beat read requests, the supply bars on
opposite edges with the taps of each rail on one bar, the lane at 62% of its own
core, and the chain of buffers at the clock port ahead of the top's register tree.
Each finding below was worked by hand and, where a bench run could show it, with
short runs. C1, C2, C6 and C7 find a change sound for the case stated. The status
column of the others gives what has been done since.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - A run of eight entries 5, 3, 7, 1, 8, 2, 6, 4 in the ring. Step 0 puts 5 in
       the holder and an empty entry in the ring, and steps 1 to 7 leave 1 in the
       holder. Step 8 writes it to slot 0 and takes the empty entry, and every
       eighth step writes the next, up to 8 at step 64, so a run takes 65 cycles.
       Invalid entries, entries past the table and the upper half of a one-beat
       run are flagged, sort above every live entry and are written as all ones.
       A run costs 72 cycles plus the memory latency, and the workload's
       descriptor requests are 88 cycles apart with a 16-cycle memory.
     - none
     - None needed. The order and the flagged entries hold for this case, and the
       holder's compare is made a cycle ahead on both candidates as specified.
     - ``workload`` (every batch shuffled, every flash word and record checked
       against the model), ``descriptors`` (invalid entries at run positions 0
       and 7, partial batches of 1, 4, 9 and 255)
     - ``workload`` and ``descriptors`` pass
   * - C2
     - A pair of runs of eight, left 1, 3 to 15 and right 2, 4 to 16. The front
       merge pops in the even cycles 8 to 22 and writes 1 to 8 upward from the
       pair's base, and the back merge pops in the odd cycles 9 to 23 and writes
       16 down to 9. A pair of runs of L takes 2L + 6 cycles, so the five passes
       take 356, 308, 284, 272 and 266 cycles, 1,487 with the start. With both
       runs made of one value the front takes every tie from the left run and the
       back from the right, so no entry is taken twice. Each merge pops exactly L
       entries, so the reads past a run's end only fill registers that are never
       popped. Each cycle reads one sort RAM and writes the other, and a pass's
       last write lands two cycles before the next pass reads that RAM.
     - none
     - None needed.
     - ``workload``, ``descriptors`` (sixteen copies of every member of two
       stripes, in descending and in ascending order)
     - ``workload`` and ``descriptors`` pass. In the workload the first lane
       read follows the batch's last descriptor request by 1,605 cycles (88 for
       the run, 1,487 for the merge, the rest dispatch).
   * - C3
     - The next batch is fetched only after the previous one is merged. While the
       lanes stream, a fetch takes 3,371 cycles (workload, 16-cycle memory) and the
       merge 1,487. With batches of N stripes and the rest of each batch invalid
       descriptors (depth 10, 16 cycles), one small batch among full ones idles
       the lanes at N of 5 or fewer (25 cycles at 5, up to 2,350 at 1) and not at
       6. Six small batches in a row idle them at N of 10 or fewer (480 cycles on
       lane 2 at 10, 11,652 to 13,503 cycles per lane at 8) and not at 11. Lanes
       that ran dry restart 23 cycles apart and stay in phase, because the
       640-cycle stagger applies only to each lane's first stripe. The descriptor
       window is then open for about 512 cycles in 2,560, and a fetch takes 6,682
       cycles.
     - medium
     - The RTL is frozen. The specification and the integration notes should give
       the bound, at a 16-cycle memory, of at least 11 stripes per batch for
       batches in a row and 6 for one batch, after invalid and duplicate
       descriptors, so that the controller keeps its table dense. For a later
       ECO the dispatcher can stagger the lanes again after all have run dry,
       and descriptor reads can be allowed while a lane holds no stripe.
     - ``tests/sparse_batches.sh`` (``make sparse-batches``): six sparse
       batches from the start at 10 and 11 stripes, one between full batches
       at 5 and 6, six after a full batch at 7 and 8, each at 16 and 21
       cycles, with the smaller count of each listed as a miss
     - ``make sparse-batches`` passes, and ``make sparse-batches-fault`` fails
       as it must. At 16 cycles the misses idle for 480 cycles on lane 2 at 10
       stripes, 25 on lane 1 at 5 and 837 and 286 on lanes 2 and 3 at 7, and
       11, 6 and 8 hold ``stripe_cycles`` at 2,560. The counts are the same at
       21 cycles. The idle at 10 falls before the first stripe of the second batch, so the first batch
       sets the bound of 11, which the specification and the integration notes
       now give. The ECO changes are not made.
   * - C4
     - A lane asks for a burst when 8 beats are ahead of it, so the burst's first
       beat is needed 36 cycles after the request. It can be read 7 + L cycles
       after the request for a memory latency of L, which leaves 29 - L cycles for
       arbitration and queueing, 13 at 16 and 7 at 22. When a destage starts, lane
       3 fills its empty FIFO with five bursts (issued at cycles 6,501 to 6,514)
       while lanes 0 to 2 request in step. At L = 22 lane 2's bursts wait behind
       those ten beats, and its stream idles at cycles 6,552 and 6,553, in D2 of
       its first stripe. This happens with 1, 2 and 4 batches, and at 23 (2
       cycles) and 24 (4 cycles), while 21 passes. ``stripe_cycles`` counts from
       each lane's first completion and misses it, and the listed miss places it
       near cycle 88,500, where the bench only reports it. Two credits suffice,
       since a credit is back 6 cycles after its request and a lane needs one
       burst in 8 cycles.
     - medium
     - The interface and integration notes should bound the chip's read latency
       at 21 cycles from the ``rd_ar`` handshake to the first beat. If the chip
       cannot promise that, ``EGRESS_DEPTH`` 12 as an ECO holds to L = 29, the
       plan's bound, and idles at 30 (scratch build). The listed miss and the
       Throughput text should say where the idle falls.
     - ``tests/depth_sweep.sh`` at depth 10 with latencies 16, 21 and 22, the last
       a listed miss
     - open. The workload at depth 10 passes at 21 and idles as stated at 22, 23,
       24 and 26 (9 cycles, also after the start).
   * - C5
     - A VDD tap at x = 3,612.82 um on the north bar feeds lane 3 through its VDD
       straps, 4 um of TopMetal1 over the band and the whole lane, about 11 ohm
       across the lane, down to RAM 3 at the lane's south end. The top's IR run
       joins each lane's pins in one node, so the straps over a lane carry about
       1 uA there and the lane's 52.8 mA is taken at its north edge (0.908% VDD).
       The lane's run holds each strap at the supply over its whole length
       (0.131%). Neither counts the straps inside the lane. With the instance
       powers of run L21 and the 13 VDD straps in parallel, they drop 25.0 mV
       (2.08%) at the lane's south end at sustained power, since the RAMs sit at
       the far end. The 12 VSS straps drop 21.5 mV at the north end, and the
       band's 38 mA adds 8.8 mV on its way down. With the reported figures added,
       the drop at 1.25 times sustained power is about 3.8% on VDD and 4.1% on VSS
       against 2%.
     - high
     - First measure it. The lane's sign-off should feed its VDD straps at their
       north ends and its VSS straps at their south ends (power sources), and
       ``make targets`` should add the top's figure at the lanes' edges. Then
       feed every strap at both ends, which cuts the strap term about fourfold,
       or make the straps about four times as wide, where TopMetal1 also carries
       the lane's signals. Either changes the grid scripts of both levels and the
       taps in the integration notes.
     - the lane's ``ir`` check, which now feeds each strap at the end where the
       top feeds it (``signoff/destage_lane.toml``), and ``make targets``
     - measured and fixed. Sign-off fed at the strap ends read 2.02% VDD and
       1.68% VSS on L21's lane. With 24 um straps (run L22) it read 0.37% VDD and
       0.67% VSS, of which about 0.27 points came from the solver's mesh: with
       each feed square on the strap's very end, the first segment of the three
       east VSS straps was left unjoined. With the feed points 36 um inside the
       ends, L22 reads 0.395% VSS, and run L24 0.348% VDD and 0.358% VSS, against
       the lane's 0.5% (``runs/closure_run_2.rst``). Both levels added stay within
       2% at 1.25 times (``make targets``).
   * - C6
     - The lane's core of 960 x 2,079 um (1,995,840 um2) holds the four parity
       RAMs (602,600 um2) and, routed in run L21, 635,417 um2 of cells, 62.0%. The
       die counts 56.63% because the top's own area outside the lanes is at
       39.46%. L21 routes with no overflow and no DRC fault, with signals on
       TopMetal1 between the straps, and its hold buffers are 4.70% of its cells.
     - none
     - None needed. The RAM stack at the lane's south end is the far end of its
       VDD straps, which C5 takes up.
     - ``make targets`` (utilization, 55 to 57%), sign-off of run L21
     - pass in runs L21 and T17
   * - C7
     - The chain is sized at the slow corner alone. Flat timing of runs L21 and
       T17 puts the top's registers at 3.017 to 3.564 ns and the lanes' at 2.891
       to 3.480 ns at the slow corner (skew 0.674 ns), and at 1.345 to 1.557 ns
       against 1.335 to 1.696 ns at the fast corner (0.361 ns). From slow to fast
       the chain and the top's tree shrink about 2.25 times and the lanes' trees,
       with more wire, about 2.1 times, so at the fast corner the top's registers
       fall inside the lanes' spread. Paths from the top into a lane lose hold
       margin by that, yet the 10 worst hold paths of ``clk`` at the fast corner
       all lie inside the lanes' parity queue (0.034 to 0.045 ns).
     - none
     - None needed for skew or for hold at the boundary. The lane's mean should
       come from sign-off's constraints, which read 0.2 ns more than the views'
       (2.300 against 2.098 ns in L21).
     - ``make flat-sta`` on runs L21 and T17, and on L22 and T18
     - skew passed at both corners in L21 and T17. With the lane's mean read from
       sign-off's constraints (L22, T18), the chain grew from five buffers to
       eight, the top's registers sit 0.22 ns after the lanes', and the skew is
       1.040 ns at the slow corner. Counted from the inputs on the lane's clock
       net (T19), the chain has five buffers, the top lies inside the lanes'
       span, and the skew is the lanes' own 0.875 ns. With the tree stage's
       balance (L24 and T20) the lane spreads 0.427 ns on placement wires but
       0.92 ns routed, and flat timing reads 0.953 ns slow and 0.476 ns fast
       (L24 and T21),
       open (``signoff/pending``). The typical corner is not timed.
   * - C8
     - The sorter's and the log RAMs stay on the port's branch while the top's
       registers start behind the chain, so at the slow corner the RAMs are
       clocked at about 0.84 ns and the registers that drive them at 3.43 ns. The
       merge head's ``take_left`` selects the read address through three
       multiplexers to ``u_ram_b`` ``A_ADDR``, which misses setup by 0.176 ns
       (run T17, the top's only setup miss).
     - medium
     - Clock each band RAM from a tap of the chain, chosen on setup at its inputs
       and at its outputs' loads at the slow corner and on hold at its inputs at
       the fast corner. A later tap narrows the hold margin at the RAM inputs, and
       hold repair on the address lines would slow this very path. The tap search
       now in ``flow/common/cts.tcl`` weighs setup alone.
     - the top's ``slack`` check and ``make flat-sta`` on run T18, with the taps
       of ``flow/destage_top/ram_clocks.tcl``
     - fixed: no RAM path misses in T18 (setup +0.160 ns) or T19, whose one
       setup miss (-0.084 ns) is at the read port, and the RAM paths pass in flat
       timing. The tap choice weighs setup, and hold at
       the RAM inputs (down to -0.621 ns before repair) is left to hold repair.
   * - C9
     - Flat timing of L21 and T17 at the slow corner fails at eight endpoints,
       not five. Besides the four lanes' MBIST compare (-0.417 ns) and the top's
       RAM address (-0.176 ns), ``flash3_tready`` misses at three ``skid_data``
       registers of ``u_lane3`` by up to 0.006 ns. Its path holds a 0.614 ns
       delay cell (``hold6604``, ``sg13g2_dlygate4sd3_1``) from the top's hold
       repair, which the other three flash ports lack. Its budget counts from a
       register at 3.349 ns, while lane 3's skid registers are clocked at
       2.895 ns. The top's own sign-off reads +0.050 ns on this input.
     - low
     - Name the three endpoints in the pending row and the run record. Check
       whether lane 3's hold arc at ``flash_tready`` needs the delay cell, and
       remove it if the fast corner allows.
     - ``make flat-sta`` (its summary counts the eight endpoints)
     - gone in T18: flat timing's only setup misses are the reset wire in the
       scan modes. The delay cell was not examined.

The bench runs of this review used a copy of the RTL and the bench as they stood in
the work tree on commit dfb8f63, in the review's own build folder, with the depth
set in the copy for the runs at 12. The runs with small batches used a variant of
the workload run in that copy, which the bench's ``stripes_per_batch`` plusargs
and ``make sparse-batches`` now reproduce. ``workload``, ``descriptors``,
``stall``, ``backpressure`` and ``lanes`` pass there at depth 10. The review
itself ran no layout, sign-off, flat timing or IR solver, and its IR figures of C5
rest on the sign-off inputs of runs L21 and T17. The status column gives the runs
made since.

The review read the specification, the integration notes, the interface document,
the requirements, the plan and its first review. Of the RTL it read the sort path
(``destage_sorter``, ``sort_fetch``, ``sort_run8``, ``sort_merge``,
``sort_merge_head``, and the stagger and batch release of ``sort_dispatch``) and the
read path (``lane_request``, ``lane_fifo``, ``lane_ingress``, ``destage_lane``, the
load decision of ``lane_serializer``, ``top_read_arbiter``, ``top_read_return`` and
the lane boundary registers of ``destage_top``). Of the flow it read both grid
scripts, the lane's floorplan script and the tree stage, including its search for
each RAM's clock tap, which no run has used yet. Of the runs it read
``runs/README.rst`` and ``runs/lane_top_step_run.rst``, the IR inputs and results of
the sign-off of L21 and T17, the flat timing of both, the lane's ``.latency`` files,
the log of ``make targets`` and the top's final netlist at the flash ports. It did
not read ``lane_parity``, ``lane_crc``, ``lane_flash_out``, ``lane_stripe_queue``,
``top_log_stager``, the TAP, the BIST engines, the reference model, the constraints
beyond the port budgets, or the scan and ECO scripts.

Test access
-----------

Writing the test document (``doc/test.rst``) took the TAP, the BIST controller and
its engines through the status that a tester polls. A scratch bench of
``top_mbist_ctrl`` with four lane engines ran the case below against the RTL of
commit 06c4c17.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - A BIST run is aborted by a software start 4,000 cycles after it began. The
       top's engine finished its three RAMs at about 2,565 cycles, and the lanes'
       engines stop at the abort. Only the top engine's own flag fed the status,
       and the lanes leave theirs open, so MBIST_STATUS read done 0, running 0 and
       aborted 0, where the interface document gives aborted 1. At 1,000 cycles
       the same case read aborted 1.
     - medium
     - ``top_mbist_ctrl`` reports a run as aborted when it has ended, after an
       accepted start, with not every engine done, whichever engine was still
       running and whatever stopped it (a destage start or test mode).
     - ``mbist`` (a software start 4,000 cycles into a run),
       ``make bench-fault`` (case ``bench_mbist_late_abort``, the status without
       that term)
     - fixed in the RTL at commit 3a4978d, for run T22

Clock gates for sustained power
-------------------------------

The clock gates added to cut the power of sustained destage (see Power in the
`specification`_) were reviewed from the specification and the RTL change alone.
The review worked each new gate (40 in the top and ten in the lane) through reset, reset release, aborts,
back-to-back requests, stalls, BIST start and abort, test mode, scan shift and
capture, and ran the bench from random power-up states in a copy of the change.
For every gate, the enable is high in each cycle in which a register behind it
must load, and no value that is read differs from the ungated design. The two
findings below are the ones it could show. Two parts of the change were taken out
again after the review, for layout reasons given in the power record
(``runs/power_recovery.rst``): the lane's read data gate and the log stager's 12
gates. The design now has 28 new gates in the top and nine in each lane.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The bench's ``workload`` run from a random power-up state (Verilator seed 7,
       ``+verilator+rand+reset+2``). Lane 0's reset synchronizer starts at 0, so
       its reset never falls, and the request gate stays closed through the
       reset: ``beat`` keeps its power-up value 55, and after the release the
       lane reads ``89c90786e0`` where ``89c9078000`` is due. Five lane gates
       clocked registers with an asynchronous reset without opening in reset.
       16 of 120 random-start runs failed, none before the change.
     - medium
     - The five lane gates also open while the lane's reset is low, as the top's
       gates of reset registers do. Silicon resets those registers without a
       clock, but the gate-level runs of sign-off start from random states.
     - ``make random-start`` (12 runs from five random states),
       ``make random-start-fault`` (the request gate without the term)
     - fixed in the RTL at commit 70f21a9; ``make random-start`` fails 32 of 60
       runs on the RTL before it
   * - G2
     - The specification's reset section said that the gated registers stop
       within one cycle of a reset. The gates of registers with a reset open for
       the whole reset instead.
     - low
     - Resets section restated.
     - the specification
     - fixed in the specification

The IDCODE change of release 1.2, which takes bits 31 to 1 from metal-set tie
cell pairs, was reviewed once by a reader of the specification and the change
alone (M1 to M6). The reviewer modelled the stock flow on a copy of the wrapper,
and M1 records what that model showed and how the project's flow differs.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M1
     - Dead logic removal takes out the 31 tie cells whose outputs are open, and
       tie fanout repair replaces the 31 used ones with new cells named after
       their loads, so no pair is left for a revision. Seen on a copy of the
       wrapper in the stock flow.
     - high
     - The flow removes no dead logic, and ``prepare_netlist`` marks both cells
       of every pair do-not-touch before tie fanout repair.
     - ``make targets`` (31 pairs with their names, each value net with one
       load and the other output open), the top's ECO rehearsal
     - all 62 cells kept with their names after the top's floorplan stage
   * - M2
     - The open cell of a pair has no connection, so placement can leave it far
       from its partner, and a revision then needs long new wires on several
       layers.
     - medium
     - The spare stage places each open cell beside its partner and stops if
       one stands over 40 um from it.
     - ``flow/common/spares.tcl`` (FLW-0065), the rehearsal's rerouted nets
     - in the flow
   * - M3
     - A bit joined to the wrong cell in the netlist goes unseen if only the RTL
       reads IDCODE.
     - medium
     - None needed: sign-off's gate-level runs take the bench's ``tap`` run, which
       compares IDCODE with the release's value (0x20001001 in revision 1.3), on
       the top's synthesized and final netlists.
     - ``gatesim`` in sign-off
     - covered
   * - M4
     - Bit 0 is fixed in the RTL whatever the parameter's bit 0, and nothing rejects
       the manufacturer code 0x7F that IEEE 1149.1 forbids.
     - low
     - The specification says that the RTL takes bits 31 to 1 from the parameter.
       ``make targets`` (``metal-bits-top``) fails when the parameter's default
       in ``rtl/destage_top.sv`` has bit 0 clear or a manufacturer field of
       0x7F, and when the wiring differs from it in any bit. The RTL has no
       elaboration check.
     - ``make targets``; its fault case ``tests/cases/targets_idcode_reserved.sv``
       (0x100010FE) fails on both rules in ``make targets-fault``
     - covered by ``make targets``, added after release 1.2's commit and run on its layouts
   * - M5
     - The manufacturer field 0x000 is no JEDEC code, and a BSDL written from the
       RTL can disagree with the silicon after a revision.
     - low
     - The specification calls the field a placeholder and asks that the
       parameter and the chip's BSDL follow each revision.
     - the specification, ``doc/integration.rst``
     - fixed in the documents
   * - M6
     - "Reads 0x10001001 at release" can be taken for the value after
       ``trst_n`` is released, and the text named neither the cells nor the one
       load of each bit's net.
     - low
     - IDCODE section restated: loaded in Capture-DR, instance names, one load.
     - the specification
     - fixed in the specification

A functional review of release 1.2 read its RTL against the `interface`_
document, by reading only (F1 to F5, W1 and W2). Each finding became steps of a
bench run that fail on release 1.2's RTL with their own message, before any RTL
change. F6 to F8 were found at the ports, by BIST starts around a core reset,
and their runs fail on the RTL without their fix. The fixes are revision 1.3,
made on release 1.2's layouts by the metal-only ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 24 15 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - Second destage after reset: a SW_START packet, then a one-word packet
       ending in the start cycle. Its discard pulse comes while the last
       destage's final record is still marked queued, so ``count_enable`` is 0
       and word 8 of the final record misses it (word 3 likewise for an applied
       packet).
     - medium
     - ``count_enable`` also counts in the cycle of ``destage_start``
       (``destage_top.sv``, two gates).
     - ``config +seed=4`` (start-cycle packets on destages 1 and 3 after reset,
       and a fault start)
     - fixed in the RTL and in the top's layout by metal only (T38, release 1.3)
   * - F2
     - A BIST start given while ``rst_n`` is asserted meets the core's
       acknowledge at its reset value 1, is held by the TAP and runs in full
       after the reset.
     - medium
     - The TAP drops a start that meets an acknowledge with no request of its
       own behind it (``request_seen``, one ``tck`` flop on a spare, and four
       gates). The interface says a start during ``rst_n`` is dropped.
     - ``resets +seed=5``
     - fixed in the RTL and in the top's layout by metal only (T38, release 1.3)
   * - F3
     - After a finished run, a start with ``test_mode`` set runs nothing, and
       every engine's stop branch keeps done, so MBIST_STATUS reads done 1,
       aborted 0.
     - medium
     - A start in the stop branch clears done (``mbist_march.sv``, in the lane
       and the top).
     - ``mbist`` (status 0x000004 with the last run's fail bits); each lane's
       ``mbist_done`` in ``tb/tb_lane_monitor.sv``; ``make mbist-netlist``
     - fixed in the RTL and in both levels' layouts by metal only (L36, T38,
       release 1.3)
   * - F4
     - A lane's P or Q phase outlives its last stripe, so in the next destage a
       descriptor read leaves while only lane 0 holds a stripe and no lane
       sends P or Q. Inside one destage a lane that ended on Q does the same.
     - low
     - The fetch window counts a lane's phase only while the lane holds a
       stripe (four gates). The interface states when a lane counts as
       sending P or Q.
     - ``descriptors +seed=3`` at the top's ports; the exact rule at the lanes'
       ports in ``tb/tb_lane_monitor.sv``
     - fixed in the RTL and in the top's layout by metal only (T38, release 1.3)
   * - F5
     - A start condition in the cycle after a BIST start is accepted waits for
       the settle count of 15, so the destage begins 15 cycles late against the
       interface's 8.
     - low
     - An abort sent in the settle time cuts the count to its two low bits
       (``top_mbist_ctrl.sv``): at most 4 cycles late.
     - ``mbist`` (start conditions 0 to 26 cycles after the tck edge into
       Update-DR, and mid-run)
     - fixed in the RTL and in the top's layout by metal only (T38, release 1.3)
   * - F6
     - A BIST start given just after ``rst_n`` rises meets the acknowledge that
       the reset left, still high for about 2.5 ``tck`` cycles, and the TAP drops
       it: MBIST_STATUS reads 0 with no run (8 to 100 ns after the release at
       ``tck`` 25 MHz).
     - medium
     - The TAP samples ``rst_n`` on the falling ``tck`` edge through a reset
       synchronizer (``reset_meta``, ``reset_clear``) and holds a start with no
       request of its own for one cycle (``start_held``), then sends it once the
       handshake is free if ``rst_n`` was high at its edge (``top_tap.sv``, three
       flops and their gates).
     - ``resets +seed=5`` (13 starts around the release); ``reset_release`` at
       ``tck`` 40 and 200 ns in ``make bench``
     - fixed in the RTL and in the top's layout by metal only (T42)
   * - F7
     - A BIST start given while ``rst_n`` is asserted, in a reset that began
       0 to 5 ``clk`` cycles after an earlier start's Update-DR, finds that
       start's request still in the handshake (``request_seen`` 1), is stored in
       ``mbist_wanted`` and runs in full after the reset: MBIST_STATUS reads
       0x000002, then 0x000001, against 0.
     - medium
     - A start is taken at once only with ``reset_clear`` set, and every other
       start waits one cycle in ``start_held`` and is kept only if ``rst_n`` has
       stayed high (``top_tap.sv``, gates only).
     - ``reset_handshake`` at ``tck`` 40 and 200 ns in ``make bench``;
       ``bench_reset_handshake_kept.sed`` fails it
     - fixed in the RTL and in the top's layout by metal only (T45)
   * - F8
     - A BIST start waits in ``mbist_wanted`` behind the acknowledge that a core
       reset left, and a second core reset is asserted in the last ``tck``
       cycles of its wait (from about 20 ns after the start is kept until it is
       sent, at ``tck`` 25 MHz). The acknowledge reaches the TAP two ``tck``
       edges late, so the TAP sends the start with ``rst_n`` low, the core in
       reset answers it, and MBIST_STATUS reads 0 with no run, against
       0x000002 and then 0x000001.
     - medium
     - The TAP sends a start only with ``reset_clear`` set (``top_tap.sv``, one
       gate input).
     - ``reset_wait`` at ``tck`` 40 and 200 ns in ``make bench``;
       ``bench_reset_wait_sent.sed`` fails it
     - fixed in the RTL and in the top's layout by metal only (T47)
   * - W1
     - A BIST start whose request the core's first synchronizer stage has
       sampled is taken even if ``trst_n`` is asserted before the second stage,
       where the interface said that a start still crossing is dropped.
     - low
     - None in the design. The interface now says which starts each reset
       drops.
     - ``crossing +seed=6`` (20 ``trst_n`` phases, both outcomes);
       ``bench_trst_keeps_request.sed`` fails it
     - settled in the interface
   * - W2
     - A lane request that reaches the arbiter in the cycle in which a
       descriptor read is chosen goes out after that read, where the interface
       put every lane request first.
     - low
     - None in the design, which selects its next lane a cycle ahead. The
       interface now gives the order cycle by cycle.
     - ``lanes +seed=7`` with ``tb/tb_lane_monitor.sv``;
       ``bench_descriptor_reads_first.sed`` fails it
     - settled in the interface

.. _specification: specification.rst
.. _interface: interface.rst
