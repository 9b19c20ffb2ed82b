Specification
=============

The destage engine empties the write cache of the recorder's storage controller to
flash after a power fault. While the battery holds the cache DRAM up, the engine
fetches dirty-segment descriptors on a 256-bit AXI4 read port and sorts each batch
of 256 by array stripe. It then reads the 2 KiB segments on the same port and deals
whole stripes to four identical lanes. A lane streams its stripe to its flash
module as eight data segments followed by P and Q, and computes the parity and a
CRC-32C per segment as the words pass. When a stripe has left, the top sends a log
record for it, and restore uses these records to rebuild consistent stripes before
it replays them.

The engine is built in IHP SG13G2 at 120 MHz as a top level, ``destage_top``, with
one hardened partition, ``destage_lane``, which is placed four times. What is seen at
the ports, registers, packets, records, TAP and resets is defined in the
`interface`_ document, and this specification does not repeat its tables.

.. list-table:: Names used by the flow and by sign-off
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``destage_top``
   * - lane level
     - ``destage_lane``, instances ``u_lane0`` to ``u_lane3`` from west to east
   * - clocks
     - ``clk`` (8.333 ns, and 40 ns in the scan modes), ``tck`` (40 ns, asynchronous)
   * - timing modes
     - ``func``, ``shift``, ``capture``, ``mbist``
   * - resets
     - ``rst_n`` (core), ``trst_n`` (TAP)
   * - sizing parameter
     - ``EGRESS_DEPTH``, lane egress FIFO entries of 256 bits, 10 (8 to 24 allowed,
       see Egress depth)
   * - bench figures
     - ``FIGURE stripe_cycles``, ``FIGURE read_to_flash_cycles``,
       ``FIGURE sustained_start_ns``, ``FIGURE sustained_end_ns``, printed by the
       ``workload`` run

Clocking
--------

The engine has one core clock, ``clk``, and every functional port is sampled and
driven on its rising edge. The test clock ``tck`` runs the TAP at 25 MHz and has no
phase relation to ``clk``. In the scan modes the tester drives ``clk`` at 25 MHz.
Memory BIST runs on ``clk`` at 120 MHz. All four modes are closed at the slow corner
(1.08 V, 125 C) with OCV, and hold is also checked at the fast corner. Clock
uncertainty is 250 ps for setup and 50 ps for hold.

Data flow
---------

Configuration
~~~~~~~~~~~~~

Configuration arrives as packets of register writes on the 32-bit ``cmd_`` stream.
The parser collects the writes of a packet in a staging copy and applies them
together in the cycle in which the packet's ``tlast`` word is accepted. A packet is
therefore never half applied, and a malformed packet is discarded whole.

The registers written by packets form the shadow set. A destage uses the active
set, which loads from the shadow set in every cycle in which no destage runs. A
packet that arrives during a destage updates the shadow set at its ``tlast`` and
reaches the active set when the destage has ended, before a new start is tested. It
is not lost, and it never changes a destage that is under way. A packet that is
still incomplete when a destage starts has no effect on that destage. The final
record of a destage counts the packets applied and discarded from its start cycle
until the record is queued. The counters count while a destage runs and the last
final record is no longer marked queued, and that mark is cleared by
``destage_start``, the cycle after the start cycle. Release 1.2 therefore lost a
packet that ended in the start cycle of every destage but the first after reset,
and the count now also runs in the cycle of ``destage_start``.
``cmd_tready`` is high outside reset, so the parser never stalls the stream.

Start of a destage
~~~~~~~~~~~~~~~~~~

``power_fault`` is asynchronous. It passes a two-stage synchronizer and a filter
that changes its output only after 16 consecutive cycles at the new level. The start
is level sensitive. A destage starts when the engine is armed, the filtered fault is
high, no destage runs and this fault has not been served yet. The served mark
clears when the filtered fault falls. A fault that is already high when the engine
is armed, when reset ends, or that rises during a software-started destage, thus
starts a destage as soon as none runs, and a fall of the fault during a destage is
ignored. ``ARM`` persists across destages. A software start (``SW_START``) starts
one destage whether or not the engine is armed, for test.

Descriptor fetch
~~~~~~~~~~~~~~~~

The fetch reads the descriptor table from ``DESC_BASE`` in bursts of two beats with
ARID 4. A beat holds four 64-bit descriptors, so a batch of 256 is 64 beats. Each
descriptor becomes a 48-bit sort entry {stripe, member, segment}. Stripe 0xFFFFF is
reserved. An invalid descriptor, and every entry past the end of a partial last
batch, is written as all ones. Such entries sort last and end dispatch, and the
fixed runs of eight stay intact.

Each pair of beats (eight entries) is loaded into a ring of eight registers, which
sorts it into a run of eight in sort RAM B. The ring rotates once per cycle past a
holder register that keeps the smaller of itself and the ring's head. Every eighth
cycle the holder is written to RAM B and takes the head, and an empty entry goes
back into the ring. The compare for the next cycle is made a cycle ahead on both
candidates for the holder, so the ring has two comparators and no 49-bit compare
lies in its loop. A run takes 65 cycles and writes one entry every eighth cycle. A
pipelined odd-even sorting network was also synthesized, at 3,793 cells against
1,541 for the ring.

The ring is also the two-beat staging buffer, so the next burst is requested only
when the run has been written, and one descriptor request is in flight at a time.
In simulation of the sort path with a 20-cycle memory, a batch takes about 2,980
cycles to fetch, and the first stripe leaves about 4,500 cycles after the start of
the destage.

Merge sort
~~~~~~~~~~

Five passes merge the 32 runs of eight into one run of 256. The passes alternate
between the two sort RAMs (B to A, A to B, and so on) and the last one ends in A.
Each pair of runs is merged from both ends at once. A front merge takes the lower
half in ascending order in even cycles, and a back merge the upper half in
descending order in odd cycles, so each has two cycles for a compare and a pop,
and together they write one entry per cycle. Each merge holds the head and the
next entry of both runs in registers, and the reads that fill the next pair overlap
the last pops of the current one. A pass ends four cycles after its last pop, so
that its last write lands before the next pass reads that RAM. The merge takes
1,487 cycles a batch (sort path simulation) and can start only when sort RAM A is
free.

The compare uses all 48 bits. Two entries with the same {stripe, member} are then
ordered by segment index, and the lower index comes first. This makes the kept
segment independent of the order in which the descriptors arrived.

Dispatch
~~~~~~~~

The dispatcher scans sort RAM A in order and groups the entries by stripe. A member
without an entry is sent as zeros and is not read. Of several entries for one
member, the first (lowest segment index) is kept, and the others are dropped and
flagged in the record. A stripe that appears in two batches is dispatched twice.

Stripes are numbered in dispatch order from 0 in each destage. Stripe k goes to
enabled lane k mod N, counting the N enabled lanes from lane 0 upward. We keep this
order strict, rather than giving a stripe to the first lane with room, so that the
lane of every stripe and the word order on every flash stream follow from the
descriptors alone and do not depend on flash stalls. The cost is that a lane held
by its flash module stops dispatch to the others once they hold two stripes.

The dispatcher sends a stripe's eight member jobs on the lane's ``job_`` port, one
per cycle in member order, only when the lane has a free stripe slot and a log
record slot is free. It reserves the record slot and writes the record's header at
the same time. The first
stripe of each enabled lane after the first waits until 640 cycles after the
previous lane's first stripe, so that the lanes' parity phases never coincide.

Batch overlap
~~~~~~~~~~~~~

A lane holds two stripes, the one it streams and the next. Sort RAM A is free as
soon as the last stripe of a batch is dispatched, and at that moment every lane
still has at least one whole stripe (2,560 cycles) to send. The next batch has
been fetched into RAM B during dispatch, and its merge into A takes 1,487 cycles,
so a batch boundary costs no flash cycles.

This holds only if the dispatch of a batch lasts long enough to cover the next
batch's fetch. A batch with fewer than about five stripes (after invalid and
duplicate descriptors are dropped) cannot hide the next batch's fetch and merge,
and the lanes idle until its first stripe is dispatched. The ``workload`` run has
32 stripes in every batch, so its throughput figure does not cover this case.

Read scheduling
~~~~~~~~~~~~~~~

A lane asks for segment data on ``rdreq_``. It requests only when its egress FIFO
has room for every beat it has requested and not yet received. At ``EGRESS_DEPTH`` 8
it requests single beats, and two-beat bursts at larger depths (see Throughput).

Requests pass the boundary under request credits. The top holds up to two requests
per lane, and a lane starts with two credits. It spends one on each request and gets
it back when the top issues that request on ``rd_ar``. A single credit would allow
one request per round trip across the boundary registers, which takes at least four
cycles and more when the arbiter is busy, while a lane at single beats needs one
request every four cycles.

The top arbitrates round robin among the four lanes, with descriptor fetch below
them, and issues ``rd_ar`` with ARID equal to the lane number (4 for descriptors).
Descriptor reads are issued only while at least one enabled lane that holds a
stripe is in its P or Q phase, or while no lane holds a stripe. In the other
cycles the lanes can use the whole port (see Throughput). A lane's phase is
registered from ``tuser`` of the word presented on its flash port, so it changes
in the cycle after a segment's first word appears, as the `interface`_ document
states. The window counts a lane's phase only while the lane holds a stripe, so a
lane that ended its last stripe on Q does not open it.
``rd_rready`` is high outside reset, so the port never sees backpressure, and
beats are routed to their lane by RID.

Distribution
~~~~~~~~~~~~

The read data is registered at the north edge of the top and broadcast on one
256-bit bus along the south half of the top band, with a valid and an error bit per
lane. Each lane registers the bus at its north edge. A beat that came with a
read error is passed on as received, and its member is flagged in the record.

Lane datapath
~~~~~~~~~~~~~

A beat goes from the ingress register into the egress FIFO (``EGRESS_DEPTH`` entries
of 256 bits, each entry clock-gated by its write enable). The serializer splits it
into four 64-bit words, and the flash output stage sends them. An absent member is
generated as 256 zero words in the lane.

The output stage is a two-entry skid buffer. ``flash_tready`` reaches only its
control, and it is the one lane input that is not registered at the boundary. A
registered ``tready`` would arrive two cycles late and repeat or lose words when it
changes.

The same 64-bit words feed the CRC-32C and the P and Q read-modify-write pipelines.
After D7, P and then Q are read out of the parity RAMs and streamed behind it, and
D0 of the next stripe follows Q directly.

Parity RAMs and parity
~~~~~~~~~~~~~~~~~~~~~~

Each lane has four two-port parity RAMs. RAMs 0 and 1 hold the low and high halves
of P, and RAMs 2 and 3 those of Q. The address is {context, word[7:0]}, and the two
contexts belong to the lane's two stripes. Port A reads and port B writes.

P is the XOR of D0 to D7, and Q is the GF(2^8) sum given in the `interface`_
document. D0 is written without a read, so a context never needs clearing. For D1
to D7, each word is read on port A, combined with the new data and written back on
port B.

Neither port ever carries two accesses in one cycle, and no word is read and
written in the same cycle, because the macro has no collision handling. The
read-modify-write reads run far enough ahead of the serializer that the last read
for D7 is issued before the first P read-out. Without this lead the last D7 reads
and the first P read-out would meet on port A. Every RAM wrapper asserts both rules.

Completion and log
~~~~~~~~~~~~~~~~~~

A lane reports each segment on ``cpl_`` in the cycle after its last word is taken at
the lane's ``flash_`` port (``tvalid``, ``tready`` and ``tlast`` high at the skid
buffer's output, which the top only buffers to the pin). A record can therefore not
leave before its stripe has.

With the 640-cycle stagger, lanes 0 and 2, and lanes 1 and 3, finish segments in the
same cycle, because their starts differ by five segments. The top holds one
completion per lane and arbitrates the single-port log RAM by fixed priority:
completions, then the dispatcher's header writes, then the read-out to ``log_``.
Among the held completions the one that has waited longest goes first. The
`models`_ document shows why a fixed lane priority is not enough. The log RAM
holds 16 record slots of 16 words. A record is queued for ``log_`` only
after its Q CRC has been written, and records leave in the order in which their
stripes complete, the lower lane first when two complete in the same cycle. The
final record follows the last stripe record.

Records carry their dispatch number in word 14. Copies of one member in different
batches can complete in an order set by flash stalls, and restore replays the
records of a destage in dispatch order, so that the later copy always wins.

Latency of a read beat
----------------------

With an empty FIFO and ``flashN_tready`` high, a segment beat on the read port in
cycle c passes five registers, and its word 0 is on ``flashN_tdata`` in cycle c + 5.
The limit is c + 9, because the flash back end sizes its buffers on that figure.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 1
     - north-edge input register (``rd_rdata``)
   * - 2
     - lane ingress register
   * - 3
     - egress FIFO entry
   * - 4
     - serializer, word 0
   * - 5
     - flash output register, first word on ``flashN_tdata``

The four spare cycles leave room for a repeater stage on the broadcast bus if
placed timing needs one. The bench measures the figure on the first segment beat
(RID 0) of the workload, since the first beat of the run is a descriptor beat, and
the ``workload`` run gives 5 cycles (``read_to_flash_cycles``).

Throughput
----------

A stripe is ten segments of 256 words of 8 bytes, 2,560 words, so a lane completes
a stripe every 2,560 cycles only if its flash stream never idles. Eight of the ten
segments come from the cache, so each lane drains 16 KiB per 2,560 cycles, or 6.4
bytes per cycle, and the four lanes need 25.6 of the port's 32 bytes per cycle.

The demand is not even. During its data phase (D0 to D7, 2,048 cycles) a lane takes
one 64-bit word per cycle, which is 0.25 beat per cycle. During P and Q (512 cycles)
it reads nothing. With the lanes started 640 cycles apart, at most one lane is in its
P and Q phase at any time, and all four draw data together only for 128 cycles in
every 640. In those windows the lanes need the whole port, and this is why
descriptor reads are held to the cycles in which some lane is in P or Q. Outside the
windows three lanes need 0.75 beat per cycle, which leaves a quarter of the port for
descriptors. A batch needs 64 beats and keeps the lanes busy for at least 20,480
cycles (32 stripes over four lanes).

A lane's request loop runs from its request register through the arbiter, the
``rd_ar`` register, the memory (16 cycles in the workload), the north register and
the ingress register to the FIFO write. It is about 23 cycles, and up to 29 when
the request waits for the other lanes in the arbiter (estimates). A FIFO of D entries
keeps at most D beats in flight, so it sustains D / 29 beat per cycle.

- At depth 8 with single-beat requests, 8 beats over 29 cycles is 0.276 beat per
  cycle, above the lane's 0.25.
- At depth 8 with two-beat bursts the loop is about 33 cycles (an estimate), and
  8 / 33 = 0.242 beat per cycle falls short. The lane would idle for a few cycles in
  every all-lane window. Lanes therefore request single beats at depth 8.
- At depth 10, the depth built, two-beat bursts give 10 / 33 = 0.30 beat per cycle
  by this estimate. At a 22-cycle memory, however, lane 2's flash stream idles for
  2 cycles once in the four-batch workload, so the margin at depth 10 is thinner than
  the estimate gives (see the measured table).
- At depths 16 and 24 two-beat bursts leave ample margin (16 / 33 = 0.48).

Within 8 to 24 the depth then has no effect on throughput, as long as descriptor
reads stay out of the all-lane windows. A ``tready`` stall of 640 cycles can pull two
lanes into phase and widen the all-lane window to 768 cycles, which the ``stall``
run covers at depth 10 with a 21-cycle memory and the depth sweep at 16.

The ``workload`` run uses a 16-cycle memory, ``tready`` high and two batches (64
stripes). ``stripe_cycles`` is the longest interval between consecutive stripe
completions (Q ``tlast`` accepted) on any lane, counted from that lane's first
completion, and must be 2,560, and the bench fails a run in which a flash stream
idles with ``tready`` high. ``tests/depth_sweep.sh`` builds the workload at depths 8,
10, 16 and 24 with four batches, and at depth 16 after a 640-cycle ``tready`` stall,
each with a memory latency of 16 cycles and of 22, which stretches the request loop
by six cycles to the 29-cycle bound. A run listed in ``tests/depth_sweep.misses``
is a known miss: it is reported, and the sweep fails if it passes. ``make depth-sweep-fault`` runs
depth 8 with two-beat bursts at the longer latency and must fail: it gives a
``stripe_cycles`` of 2,630, which confirms the single-beat rule at depth 8.

.. list-table:: Measured throughput
   :header-rows: 1

   * - run
     - depth
     - ``stripe_cycles``
   * - ``workload`` and ``stall``, under ``signoff run --only bench``
     - 10
     - 2,560 in each
   * - ``tests/depth_sweep.sh``, workload with four batches, latency 16 and 22
     - 8, 16, 24
     - 2,560 at each depth and latency
   * - ``tests/depth_sweep.sh``, workload with four batches, latency 16
     - 10
     - 2,560
   * - ``tests/depth_sweep.sh``, workload with four batches, latency 22 (listed miss)
     - 10
     - 2,560, but lane 2 idles for 2 cycles with ``tready`` high
   * - ``tests/depth_sweep.sh``, stall with four batches, latency 16 and 22
     - 16
     - 2,560
   * - depth 8 with two-beat bursts, latency 22 (``make depth-sweep-fault``)
     - 8
     - 2,630

The next batch is fetched only after the previous one is merged, which takes about
4,860 cycles while the lanes stream (3,371 for the fetch with a 16-cycle memory and
1,487 for the merge). A batch with few stripes, the rest of it invalid or duplicate
descriptors, can run out before then. To hold the 2,560-cycle stripe, every batch
that another batch follows must contain at least 11 stripes. The first batch of a
destage sets this bound, because the fetch of the second starts only when the lanes
start, whereas each later batch is fetched while the lanes still stream the batch
two before it. With 10 stripes in the first batch, lane 2 idles for 480 cycles
before the first stripe of the second. After a full batch, six batches in a row hold
with 8 stripes each and idle with 7, and a single batch between full batches holds
with 6 and idles with 5. ``make sparse-batches`` (``tests/sparse_batches.sh``) runs
these cases at depth 10 with memory latencies of 16 and 21 cycles, through the
``workload`` run's ``+stripes_per_batch``, ``+sparse_first`` and
``+sparse_batches``, and lists the smaller count of each case as a miss in
``tests/sparse_batches.misses``. The bounds are the same at both latencies.

Egress depth
~~~~~~~~~~~~

The egress FIFO depth moves the lane's size more than any other parameter. We
synthesized the lane at four depths in the flow (ORFS synthesis, cells counted
without the buffers that ABC inserts):

.. list-table::
   :header-rows: 1

   * - ``EGRESS_DEPTH``
     - lane cells
     - read requests
   * - 8
     - 12,692
     - single beats
   * - 10
     - 13,844
     - two-beat bursts
   * - 11
     - 14,610
     - two-beat bursts
   * - 16
     - 17,467
     - two-beat bursts

The estimate for a lane was 14,000 cells. Since any depth from 8 to 24 keeps the
stripe interval, we set ``EGRESS_DEPTH`` to 10, the depth nearest the estimate, as
the default in ``destage_lane``. In its own flow synthesis, counted the same way,
the top's own logic has 14,424 cells against an estimate of 16,000.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - place
     - use
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - top band, west half
     - sort RAMs A and B
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - top band, east half
     - log RAM, 16 record slots of 16 words
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4 per lane, 16
     - lanes, west part
     - parity RAMs 0 to 3, two stripe contexts each

Every RAM sits behind a wrapper that registers ``DOUT`` directly at the macro, with
no logic in between, so the wrapper's read data is the word addressed two cycles
earlier. The wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and drive the functional and
BIST clock pins from the same clock. Each asserts that no port takes two accesses in
one cycle and that no word is read and written in the same cycle.

The capture flops must be placed at the pins. At the slow corner the two-port
macro's clock-to-output is 6.56 ns of the 8.333 ns period. With 5% derate it is
6.89 ns, and the 0.25 ns uncertainty and the setup of a scan flop (about 0.32 ns at a
sharp input slew) leave about 0.8 ns for the wire and its slew. This is also why the
pin channels between parity RAMs carry rows (see Floorplan).

The write data has a hold problem instead. In the placed lane, before hold
repair, the parity RAMs' ``B_DIN`` pins miss hold by up to 0.65 ns at the fast
corner (run L3). The RAMs' early clock branch (see Clocks) and hold repair after
the tree clear it, and no RAM input missed hold in run L10.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

Each level builds its own tree for ``clk``, and the top one for ``tck``. The skew
limit is 0.8 ns across the lanes and the top. Clock gates are ``sg13g2_slgcp_1``
cells behind the ``clock_gate`` wrapper, with ``scan_en`` as test enable, so every
gated register shifts.

Register banks that load only now and then sit behind a gate whose enable is their
load condition, so that they draw no clock power while sustained destage leaves
them unchanged (see Power). A gate of registers with a reset is also open while
that reset is held. The banks below were gated for power, in addition to the FIFO
entries, the parity queue, the serializer's stages, the stripe queue's jobs and the
sort runs, which were gated from the start.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
     - enable
   * - each parity RAM wrapper (four a lane)
     - port B read data
     - 32
     - BIST on port B
   * - ``lane_flash_out``
     - skid entry
     - 69
     - a word pushed while the stream stalls
   * - ``lane_request``
     - request address, member and beat
     - 42
     - a request or the end of a member
   * - ``lane_crc``
     - completion CRC, member and error
     - 37
     - the last word of a segment
   * - ``lane_stripe_queue``
     - job fields
     - 33
     - ``job_valid``
   * - lane BIST engine
     - the whole engine
     - 40
     - a start, a run, or a read check after it
   * - ``top_read_arbiter``
     - request queue entries (eight), read address
     - 288, 39
     - a lane request written to that entry, an address issued
   * - ``destage_top``
     - the lane request registers (four)
     - 144
     - the lane's request valid, or the lane not ready
   * - ``top_cmd_parser``
     - staging and shadow registers (four each), active set, packet counts
     - 218, 113, 64
     - a write of that register, no destage running, a packet counted
   * - ``sort_dispatch``
     - stripe entry, dispatch numbers
     - 119, 26
     - a restart or an entry taken, a send
   * - ``sort_fetch``
     - fetch setup, descriptor counts
     - 79, 48
     - setup or launch, a restart or a counted run
   * - top BIST engine
     - the whole engine
     - 86
     - a start, a run, or two cycles after it

Two banks were gated and then taken back. The lane's parity read data register
loads in about 80% of sustained cycles, and its gated tree reached into every RAM
channel, which left the lane's global route with 3,741 overflow over the RAM stack.
The log stager's 12 gates moved its held-completion path apart, which then missed
setup by 1.39 ns at the tree stage of the top (``runs/power_recovery.rst``).

A gate with few registers gets a shallow branch, which comes early: the lane's BIST
engine came 0.52 ns before the lane's mean in run L30. The tree stage therefore
puts a buf_2 in front of each gate whose registers come over 0.15 ns before the
block's mean, one a round for up to four rounds. For power, the trees are built of
buf_8 below the root at both levels, the tree builder's delay buffers are made
buf_8, the balance delays are buf_2 and the long leaves' split buffers buf_8.

The tree builder puts a buffer every 100 um on the trunk and clusters at most
eight sinks on a leaf. With a buffer every 200 um, registers that it hung on trunk
nets 600 um from their driver saw 0.3 ns of slew at the typical corner, against
sign-off's 0.15 ns. Any clock net with more than eight loads has its loads split
over buffers of eight by position (the ``tck`` tree's root drove 16 in run T12).

The RAMs' clock pins, BIST clocks included, are taken off before the tree is built
and hang on a branch of their own, one buffer after the root. In the lane they are
clocked early on purpose, so that the read path gains the tree's insertion delay. In the
top, the four lanes' clock pins hang on a small balanced tree of their own: one
buffer between each pair of neighbouring lanes (``lane_clock_pair_0`` and
``lane_clock_pair_1``) and one between the pairs (``lane_clock_root``), so that
every lane sees the same wire. The top's own registers start behind a chain of
buffers at the clock port, added one at a time until their mean
arrival at the slow corner comes within 0.06 ns of the lanes' pins plus the lane's
mean latency. ``destage_lane_slow.latency`` gives that latency, read on the routed
lane with sign-off's functional constraints and propagated clock, one corner a
session. It counts from the inputs on the clock port's net, because measured from
the port it also holds the driving cell that sign-off's constraints put there,
whose delay the top's tree already has at the lane's pin. Read from the port
(2.416 ns in run L22), it sized a chain of eight buffers in run T18, and flat
timing put the top's registers 0.22 ns after the lanes'. From the port's net
(2.188 ns) the chain of run T19 has five.

In the top, the registers that drive a RAM and those that its outputs feed both
start behind the chain, so a RAM left at the port (run T17) is clocked 2.6 ns
ahead of both. That gives its read path the time that its address and data
paths lose, and ``u_ram_b``'s address missed setup by 0.176 ns. Each of the
top's RAMs therefore gets a branch of its own, and the tree stage places it where
the setup slack at the RAM's inputs equals that at the registers its outputs feed.
With the RAM at the port, the balancing arrival is the arrival plus half the
difference of the two slacks. The branch then moves to the tap of the chain, or to
a net of the register tree whose buffer stands within 200 um of the RAM, whose
estimate is nearest to it, and of the six nearest taps the one whose worse side has
the most slack is kept. The chosen arrivals at the slow corner, on placement
wires before repair (run T19):

.. list-table::
   :header-rows: 1

   * - RAM
     - at the port: arrival, slack at inputs and at outputs' loads (ns)
     - tap
     - arrival (ns)
     - setup slack at inputs, at outputs' loads (ns)
     - hold slack at inputs (ns)
   * - ``u_log_stager.u_log_ram``
     - 1.084, +3.320, +3.911
     - chain, behind three buffers (``clock_delay_2_net``)
     - 1.428
     - +4.044, +3.265
     - -0.468
   * - ``u_sorter.u_ram_a``
     - 1.073, -0.962, +3.187
     - chain, behind all five buffers (``clock_delay_0_net``)
     - 1.682
     - +0.699, +2.333
     - -0.085
   * - ``u_sorter.u_ram_b``
     - 0.668, -1.311, +4.305
     - register tree leaf beside the RAM (``clknet_leaf_10_clk_regs``)
     - 3.761
     - +1.155, +1.578
     - -0.621

Hold at the RAMs' inputs is then mended by the tree stage's and the later
stages' hold repair.

Inside each level the tree stage also moves each leaf buffer to the centre of its
registers, gives every register that hangs on a trunk net a buffer beside it fed
from that net, and buffers a clock gate whose output reaches over 150 um. Fed from
the trunk driver's input instead, as up to run L22, those registers came a level
early: in the routed lane of L22 they were its first (2.107 to 2.339 ns at the
slow corner, against a mean of 2.416 ns), and the lane's registers spread over
0.79 ns, which flat timing of the die read as 0.875 ns of skew against 0.8. The
stage then balances the leaves on placement wires at the slow corner, in two
rounds: a leaf net whose registers' mean comes over 0.15 ns after the level's
moves its driver's input up the tree to the net whose arrival comes nearest to
making up that time, among those with room under the fanout limit, and one that
comes over 0.15 ns before it gets a buffer ahead of its driver. Gated branches
stay below their gate. A register still over 0.25 ns late moves to a net of its
own branch within 150 um that brings it nearest the mean. The lane's scan exit
latches, whose output path to ``scan_out`` has a margin of about 15 ps when they
are clocked at the registers' mean, move up the tree to come before it where a
net above brings them nearer 0.15 ns before the mean. In the lane the tree is
built of ``buf_8`` below its root (``buf_16`` in the top): with ``buf_16``
throughout, 2,788 tree buffers took 127,800 um2 of the lane in run L22, and with
``buf_8`` 71,700 um2, for the same spread. Late leaves move up only in the top's
tree: in the lane's, the nets above had no drive to spare, and moving 51 leaves up
made the last register 0.6 ns later (a scratch run). At this stage the lane's
registers spread over 0.725 ns in L22 and 0.427 ns in L24 (2.594 to 3.021 ns), with
the exit latches 0.052 ns before the mean. The routed wires can still put the exit
latches after the mean (0.088 ns in the first try of L25, -0.064 ns at
``scan_out[5]``), so the first ECO round reads them on the extracted parasitics and
moves each latch less than 0.15 ns before the mean to an earlier net of its branch
near it, or, where none is near, all such latches to one buffer of their own fed
from the net that brings them nearest 0.15 ns before the mean. In L25 two latches
moved to their leaf's parent net and six to a buffer fed from
``clknet_3_6_1_clk_regs``.

Registers on port paths must stay within 0.5 ns of those registers' mean
arrival. In run T22 the last register of one top chain
(``u_sorter.u_merge.a_write_data[20]``) hung on a delay buffer that the balance
had put ahead of an early leaf 514 um from the net feeding it, and the routed
wires made it 0.540 ns late at the slow corner. Each ECO round therefore also
reads the registers that start a path to an output or end one from an input
(other than ``scan_en`` and ``test_mode``), and moves any that is over 0.4 ns
after their mean to a net of its branch that brings it near 0.1 ns after it, in
the same way as an exit latch. In run T23 that register moved to a buffer of its
own fed from ``net7217``, and sign-off read every port register within 0.161 ns of
their mean.

The lane's RAMs stand in one stack with no upright routing layer free over them,
so a clock net that joins two of its channels runs around the stack's east end.
In run L24 the router took 37 clock nets that way, at up to three times their
half-perimeter, and the leaves in the channel between RAMs 2 and 3 came 0.74 ns
after the lane's mean, where the tree stage's estimate had them on time. Before the
tree is built, the registers and clock gates in each channel therefore move, for
each clock net, to a buffer of their own at the channel's east end
(``channel_clock_*``, 17 in the lane), and the tree builder gives each such net a
tree inside its channel. After it, a tree buffer or clock gate left in a channel
while it drives pins outside moves to the channel's end too. With that, global
routing reads the lane's registers over 0.471 ns in run L25 (L24's tree: 1.212 ns),
and the routed lane before its ECO rounds over 0.528 ns (2.898 to 3.426 ns). The
channel buffers add about 0.5 ns to the lane's insertion delay. Clocks on
TopMetal1, which crosses the stack, were tried first: the global router then took
the clock range as every net's ceiling and gave 196 signal nets TopMetal1 guides
over the RAMs, and the detailed route kept over 20,000 faults, most of them Metal4
shorts against the RAMs.

We trace every clock net of the routed lane and its wires against the tree
stage's three channels (``make clock-channels``). In run L26, four nets crossed: two
channel buffers that legalization had spread from their common place at the open
end into the channel between RAMs 1 and 0, where their feeds came from beside RAM
1, the reset synchronizer's first register (a ``dfrbpq``, which the channel move
did not select) in the channel between RAMs 3 and 2, and a buffer that drove
nothing at the end of the RAMs' branch. The tree stage now moves the
synchronizer's registers with the other sinks, moves any clock cell in a channel
that is fed from beside a RAM to the open end (each round 5 um further out than
the last), runs those moves again before repair, and removes buffers that drive
nothing (14 in L26's tree stage, and one more in its ECO rounds). In run L29 the
trace finds no crossing among 4,186 clock nets and 28,291 wire segments, and
``tests/clock_channels.misses`` lists none. The trace fails on any crossing and
on a listed net that no longer crosses.

The routed lane's Liberty views are written with its clock tree propagated (the
view SDC is read with the tree built), one corner per session, each with
sign-off's parasitics of that corner: the extraction with 1.12 times the
capacitance at the slow corner, 0.88 times at the fast one and the nominal
extraction at the typical one. Every arc then holds the lane's insertion delay,
about 2.1 ns at the slow corner in run L21. The earlier views had ideal clocks and lacked
it, so the top's timing at the lanes' pins was wrong by that much (the setup
time at ``flash_tready`` read 2.75 ns, against 0.96 ns with the tree).

Resets
~~~~~~

The reset rules are those of the `interface`_ document. In short, ``rst_n`` asserts
at once and is released through a two-stage synchronizer in the top and another at
each lane's edge, and no port accepts a transfer until every lane has left reset.

A core reset alone clears the engine and leaves the TAP as it was. It aborts a
running destage and a BIST run, the flash and log streams stop where they are, and
every register returns to 0, so the engine is disarmed afterwards. RAM contents are
left undefined, which is harmless because every RAM is written before it is read in
a destage. A TAP reset alone returns the TAP to Test-Logic-Reset with IDCODE
selected and clears ``test_mode``, while a destage or a BIST run in the core goes on.

``rst_n`` must be low for at least 8 ``clk`` cycles. Every control flop of the engine
has an asynchronous reset from its synchronizer, so the engine's state clears at
the assertion and needs no clock for it. The length covers the parts that need
clock edges while the reset is held:

- The clock gates, whose latches pass the cleared enables on the next low phase of
  ``clk``. The gated registers without a reset stop within one cycle. The gates of
  registers with a reset stay open while the reset is held, so that those
  registers also reset in a simulation whose reset is low from power-up and
  never falls.
- The RAM macros, where an access launched at the last edge before the assertion
  completes at the next edge.
- The read port's interconnect and memory, which are reset by the same signal and
  must discard every burst outstanding at the reset, so that no stale beat enters a
  lane as segment data afterwards.

The engine itself needs two edges. The remaining cycles are for the interconnect
and memory, and the chip must confirm that 8 cycles are enough for them.

In the scan modes ``test_mode`` bypasses the synchronizers, and ``rst_n`` then
reaches every register through the reset tree alone. That wire is bounded at
8 ns, about one core period, from the top's port to a lane's register: 3.5 ns in
the top to the lanes' pins and 4.5 ns in the lane. Flat timing of runs L21 and T17
read +0.093 ns on it, and of L22 and T18 -0.079 ns; with 8 ns at each level it took
10.2 ns in L19 and T16. In L22 and T19 it read -0.223 ns: the top's wire to lane 2
took 4.07 ns, since the lane's view, written in the functional mode where ``rst_n``
ends at the lane's synchronizer, credits the lane's clock insertion at that pin
(a setup time of -1.35 ns at the slow corner) and so lifted the top's 3.5 ns to
4.85 ns. The top's flow constraints therefore bound that wire by 3.5 ns less the
view's credit at the slow corner; sign-off's constraints keep the 3.5 ns.

``trst_n`` must be low for at least one ``tck`` period, or the TAP is reset by five
``tck`` cycles with ``tms`` high. Every TAP flop clears asynchronously, because
``tck`` may be stopped when the chip resets the TAP, so no edge is needed. One period
(40 ns) is far longer than the flops' minimum reset pulse, and a tester that drives
``trst_n`` in step with ``tck`` gives it as one whole cycle. The release is
asynchronous to ``tck``. With ``tms`` high at the release the controller stays in
Test-Logic-Reset whichever edge sees the release first, so the chip holds ``tms``
high while it releases ``trst_n``.

IDCODE
~~~~~~

The IDCODE register is loaded in Capture-DR with 0x20001001 in revision 1.3:
version 2 in bits 31:28, part number 0x0001 in bits 27:12, manufacturer field
0x000 in bits 11:1 and bit 0 fixed at 1. The manufacturer field is a placeholder
until the chip's JEDEC code is set, and the chip's BSDL must give the value that
the silicon holds.

A block that is delivered as routed GDS cannot take a new value from a synthesis
parameter, so bits 31 to 1 come from metal-set cells. Each bit is a ``metal_bit``
(``u_tap.g_idcode[N].u_bit``) with one tie-high cell ``u_one`` and one tie-low cell
``u_zero``. The bit's net has one load in the capture logic and is joined to the
cell that gives its value, and the other cell's output is open and placed beside
it. Both cells are kept through synthesis and the flow, so no constant reaches the
capture logic and a metal revision can move any bit by rewiring alone. Simulation
of the RTL takes the cells' models, so it sees bits 31 to 1 of the ``IDCODE``
parameter. A revision that changes the value also changes that parameter, so that
RTL, netlist and BSDL stay in step. The parameter must have bit 0 set and a
manufacturer field other than 0x7F, which IEEE 1149.1 does not allow; the RTL does
not check it, and ``make targets`` fails on either, as on a wired bit that differs
from the parameter.

Scan
~~~~

The TAP instruction SCAN_MODE drives ``test_mode``, which bypasses the reset
synchronizers and holds the BIST engines idle. The tester then drives ``clk`` at
25 MHz with ``scan_en``. The patterns target stuck-at faults, in which a line stays
at 0 or 1 whatever the logic drives (*Design and implementation of an FPGA-based
data-domain boundary-scan test vector generator*, section 1.1).

There are 32 chains, one per tester channel, and their lengths must be within 2% of
each other. Each lane has eight chains of equal length (``scan_in[7:0]`` and
``scan_out[7:0]`` at its boundary), and the top has 32 segments. Chain i runs from
the top's ``scan_in[i]`` port straight into chain (i mod 8) of lane (i div 8), which
is the RTL's connection and is left alone by stitching. It passes through that lane
chain, leaves at the lane's ``scan_out`` pin into top segment i, and goes from the
segment's last flop through a buffer to the top's ``scan_out[i]`` port. The lane
chains are equal by construction, and the top segments even out the rest, so that
whole chains are within one element of each other.

Chains are stitched by placement, with no stitch longer than 150 um except at a
lockup latch. The top segments are ordered from the west edge, where the scan
ports are, and each segment runs against that order, from its lane to its port.
The TAP and the first stage of every synchronizer are not scanned.

A lockup latch (``sg13g2_dllrq_1``) sits at every crossing between clock branches.
It is transparent while its clock is low, so it is clocked by the launching side.
The last element of each lane chain is the lane's exit latch, which is also the
lockup latch of the crossing from the lane's clock branch to the top's, so the top
has no entry latch. Every lockup latch takes its clock ahead of any clock gate. On
a gated branch, the exit latches far from their registers got 0.4 ns more latency
than the mean.

In the first full run (T12) chain i began with top segment i, entered its lane
through an entry latch in the top and ended at the lane's exit latch. Each
``scan_out`` port was then driven by an exit latch, which launches on the falling
edge, so the path to ``scan_out`` had half a cycle against the port budget at
120 MHz (-1.81 ns). Stitching also rewired the lanes' ``scan_in`` pins, which the
equivalence check cannot list as inserted.

Memory BIST
~~~~~~~~~~~

There are five March C- engines, one in each lane for its four parity RAMs and one
in the top for its three RAMs. They work through the macros' BIST ports at 120 MHz,
all RAMs of an engine in parallel and the two ports of a two-port RAM one after the
other. MBIST_CTRL starts all five through a synchronizer, and MBIST_STATUS returns
done, running, aborted and one fail bit per macro.

March C- makes 10 operations per word (one write, then four elements of a read and
a write, then one read). A parity RAM takes 10 x 512 = 5,120 cycles per port and
10,240 cycles for both. The top's RAMs take 10 x 256 = 2,560 cycles, in parallel, so
the lanes set the run time. With the start synchronizer and the result registers a
run finishes within the 10,300 cycles of the `interface`_ document, against 40,000
allowed.

BIST and destage never share the RAMs. A BIST start while a destage runs or is
pending is rejected and reported as aborted. A destage start aborts a BIST run and
waits until every engine has released its RAMs. A power fault during BIST therefore
delays the destage by a few cycles only.

A start is held in a settle count of 15 cycles, which covers its way through the
lane boundary registers and back as ``mbist_running``. An abort sent within that
time cuts the count to its two low bits, which still cover the start and the abort
on their way to the lane engines, so that the destage begins at most 4 cycles later
than with no BIST. A start while ``test_mode`` holds the engines clears each
engine's done flag and runs nothing, so the status reads aborted.

The TAP side of the start handshake holds a start that meets a busy handshake and
sends it once the handshake is free. The core's acknowledge is high through a core
reset and for a few cycles after it, so the TAP tells a request of its own still in
the handshake (``request_seen``, on the rising edge of ``tck``) from an acknowledge
that a reset left. A reset synchronizer in ``tck`` (``reset_meta`` on the falling
edge, ``reset_clear`` on the rising edge) reads whether ``rst_n`` was high at a
start's falling edge and has stayed high since. A start is taken at once only when
``reset_clear`` is set: it is sent if the handshake is free, and it waits in
``mbist_wanted`` if a request of the TAP's is behind it. Every other start is held
for one ``tck`` cycle in ``start_held``, then kept in ``mbist_wanted`` if
``rst_n`` was high at its edge and has stayed high, and dropped if not. A request
of the TAP's that a core reset met therefore keeps no start given during that
reset, and the request never reaches the core's synchronizer in the cycles after
a release in which the core would take it as held across the reset. The request
rises only on a falling edge at which ``reset_clear`` is set and the handshake is
free. The core's acknowledge reaches the TAP two rising edges of ``tck`` late, so
the handshake can look free in the first cycles of a core reset. ``reset_clear``
covers them, and a start waiting in ``mbist_wanted`` stays there through a core
reset asserted while it waits and is sent after it.

Floorplan
---------

The sizes below are those of the flow's floorplan and power grid scripts
(``flow/destage_lane/`` and ``flow/destage_top/``). Areas marked as measured are
taken from the routed lane and top of the first full runs (L10 and T12), with
scan, the clock trees, hold buffers and repair, on the previous outline.

Area and outline
~~~~~~~~~~~~~~~~

Utilization is 56%, counted as all standard cells of every level (fill and decap
aside) plus all RAM macros, over the top's core. The floorplan check counts it
this way on the placed top. At placement the clock trees, hold buffers and most
of the repair are still to come, so the check accepts 45 to 52% for the top and
50 to 56% for the lane over its own core.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - area (mm2)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 0.1507
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 0.0708
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 0.0495
   * - lane: 4 parity RAMs and routed cells (measured, run L10, 73.6% of its
       previous 1.641 mm2 core)
     -
     - 0.6026 + 0.6049 = 1.2075
   * - top: 2 sort RAMs, the log RAM and routed cells (measured, run T12)
     -
     - 0.1912 + 0.4690 = 0.6602
   * - block: 4 lanes and the top (measured, runs L10 and T12, 65.7% of the
       previous 8.358 mm2 core)
     -
     - 4.830 + 0.660 = 5.49

At 56% the block needs 5.49 / 0.56 = 9.80 mm2 of core. We size the core at
9.90 mm2 to leave room for the repair that is still to come. The width of the
core is set by the lane row. Four lanes stand at a pitch of thirteen TopMetal1
strap pitches, 13 x 77.28 = 1,004.64 um, so the core is 3 x 1,004.64 + 980.16 =
3,994.08 um wide for a lane die of 980.16 um. At that width 9.90 mm2 is 2,479 um
tall, and the lane's height is chosen to reach it. The core height is the lane's
die and the rows around it:

- south strip, 8 rows: 30.24 um
- gap below the lanes, 2 rows: 7.56 um
- lane die: 2,101.68 um
- gap above the lanes, 2 rows: 7.56 um
- top band, 88 rows: 332.64 um

This is 2,479.68 um, so the core is 3,994.08 x 2,479.68 um (9.904 mm2), on which
the 5.49 mm2 of the first full runs would be 55.4%. Routed (runs L21 and T17),
all cells of every level and the 19 RAMs take 5.61 mm2, 56.63% of it
(``make targets``). The die adds 10.08 um on the west and east
sides for pin access, and 22.68 um on the north and south sides for the supply
bars, which gives 4,014.24 x 2,525.04 um (1.59:1, 10.14 mm2).

Lanes
~~~~~

A lane's core is 960.00 x 2,079.00 um (2,000 sites by 550 rows, 1.996 mm2) and
its die 980.16 x 2,101.68 um. The lanes stand side by side at the 1,004.64 um
pitch across the south part of the top's core, so the plain channels between
them are 1,004.64 - 980.16 = 24.48 um wide. The lanes' 16 um halos close the
channels, which hold no rows.

Inside a lane the four parity RAMs are stacked against the west edge from the
south, in two pairs. The upper RAM of a pair is placed R0 with its pins on its
south edge, the lower one MX, so that the pin edges face each other across a
channel. That channel holds the pair's read-modify-write logic and the ``DOUT``
capture flops (P between RAMs 0 and 1, Q between RAMs 2 and 3). It has 22 rows
(83.2 um) between the two 40 um halos, and with row alignment it is 164.2 um wide
for Q and 166.8 um for P. Each RAM's 376 signal pins leave through it, and it also
carries most of the lane's Metal3 and Metal5 routing. A channel without rows would
put the capture flops hundreds of microns from the pins and break the ``DOUT``
budget above.

The stack is then 4 x 219.77 + 164.2 + 166.8 + 40 = 1,250 um tall (the 40 um are
the halo between the pairs) and takes the south 1,260 um of the core. With its
east halo it is 705.5 um wide. The egress FIFO fills the region above the stack,
about 960 x 790 um, where the read beat's pins arrive in bit order on the north
edge. The east column, 254.5 um wide, carries the 64-bit word stream south to the
flash output stage, whose pins are on the lane's south edge.

The placed lane fills 53.0% of its own core (1,057,307 um2 of cells and RAMs
over 1,995,840 um2), and the floorplan's own report gives 49.6% before placement
repair. Routed (run L21), it fills 62.0%.

The lane keeps its own routing out of its north and south margins. Routing
obstructions on Metal1 to Metal5 cover them, half a micron off the core, except
for a corridor 1.2 um wide on Metal4, the pins' layer, from each pin to the core.
They are created after the power grid, because the top row's cells lost their
VSS connection when the grid was built around them. The west and east margins
stay open and carry the lane's wires past the RAM stack. Obstructing them too
made the lane's global route overflow there (163 overflows).

The lane's abstract obstructs its core and all four margins on Metal1 to Metal5.
In the north and south margins it leaves the corridors open on Metal4 and a 1 um
strip along the edge on the other layers. On TopMetal1 only the lane's own wires
are obstructions. In the first full top run (T12) the abstract obstructed the
margins on Metal1 and Metal2 only, and the top's Metal3 to Metal5 wires met the
lane's own wires in its margins (553 LVS faults at the lane's edge, 31 shorts and
38 spacing faults).

Top band and south strip
~~~~~~~~~~~~~~~~~~~~~~~~

The top band runs across the north of the core. Sort RAMs A and B stand flush with
the north edge at its west end, and the log RAM at its east end, all with their
pins facing south into the band's logic. The RAMs and their halos take 158.78 um of
the band, which leaves 173.86 um (46 rows) below them.

The band's height is set by its horizontal routing, not by its cells. The
broadcast read bus, the read port and the four lanes' request, job and completion
buses all run east and west through it, and under the three RAMs, which span
1,610 um of its width, only Metal5 is free. A band of 230.58 um (61 rows), sized
from the top's cells, overflowed in global route (run T2), and 88 rows route
without overflow (runs T4 and T5).

The south strip holds 8 rows between the lanes and the south edge for the top's
buffers on the flash ports.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``clk`` in the middle, the read port within 700 um of it, ``cmd_`` and
       ``log_`` 720 to 1,200 um east of it
     - 395
   * - south
     - ``flashN_`` straight under lane N's own flash pins
     - 4 x 71
   * - west
     - TAP, ``bsr_``, scan, ``power_fault``, ``rst_n``, beside the band
     - 79
   * - east
     - none
     - 0

Each lane has its flash pins on its south edge and all other signal pins on its
north edge.

Power grid
----------

The grid uses Metal1 followpins and TopMetal1 vertical straps. In the lane, signals
and clocks route on Metal2 to Metal5. In the top, signals also route on TopMetal1
between the straps, and clocks on Metal2 to Metal5. TopMetal2 belongs to the chip.
The lane gave up TopMetal1 for signals in run L23: global routing put 36% more
on it than in L22, and the detailed route still had 51 shorts and spacing faults
on Metal5 and TopMetal1 after 60 iterations, where the same database without it
routed clean in five. The TopMetal1 straps are 24 um
wide at a pitch of 77.28 um, with VDD and VSS 38.64 um apart, which leaves 14.64 um
between them for the lane's TopMetal1 signals. The via stacks from the Metal1 rails
up to a strap are 4 um wide, so that Metal2 to Metal5 stay open under the straps. Over the RAMs, Metal5
straps (2 um wide at a 20 um pitch) cross the RAMs' Metal4 supply pins and connect
them to TopMetal1. The lane's supply pins are its TopMetal1 straps, which run over
the lane's full height.

The lane pitch is thirteen strap pitches, so one strap pattern of the top lies over
the straps of all four lanes. The top draws its own TopMetal1 strap over every lane
strap for the core's height, which joins the band's and the strip's grid through
the lane.

One TopMetal1 layer cannot carry both rails across each other's straps. VDD's
TopMetal1 bar (12 um wide) is therefore in the north margin and VSS's in the south
margin, each 5 um from the core. The VSS straps stop at the core's north edge and
the VDD straps at its south edge, so every lane strap is fed from one end only. The
chip's five taps per rail land on the bars, which are the block's supply pins. The
sign-off configuration places them at a tenth, three tenths, half, seven tenths
and nine tenths of the die's width (see Power in the `integration`_ notes). The
drop along a strap therefore counts in the lane's share: the lane's sign-off feeds
its VDD straps at their north ends and its VSS straps at their south ends, each at
a point 36 um inside the end, so that the solver's 24 um square of feed lies wholly
on the strap. With the square on the strap's very end, the solver left the first
segment of the three east VSS straps unjoined (its segment list held no resistor
between y = 25 and 35 um, and one from 18.9 to 2,095 um instead), and run L22's
lane read 0.67% on VSS; with the square 24 um inside it read 0.40%, and 0.41% with
the pin's own 1.64 um end as the source in a run of the same solver by hand. The
36 um of strap left out drop about 0.01%. With the
first straps, 4 um wide, the routed lane of run L21 read 2.02% on VDD and 1.68% on
VSS that way, against its 0.5%, nearly all of it along the straps, since the parity
RAMs draw most of the current at the lane's south end. A strap's resistance falls
with its width, and the straps were widened sixfold.

The static drop limit is 2% per rail at 1.25 times the power of sustained destage.
Static drop scales with current, so this is 1.6% at sustained power, which we split
between the levels because their drops add:

- The top gets 1.1%, from the taps to the lane's supply pins.
- The lane gets 0.5%, from its pins to its cells.

Sustained power is the workload's power in the window in which all four lanes
stream. The ``workload`` run prints that window as ``sustained_start_ns`` and
``sustained_end_ns`` (52,767 to 378,109 ns), and the power settings of both levels
use it, because the whole run averages about 7% lower (an estimate). Sign-off's
power check of release 1.2 (runs L35 and T32) gives 266.49 mW for ``destage_top``,
each lane counted at its own 58.26 mW, against 266.46 mW in release 1.1 and 296.60
mW in release 1.0 (runs L27 and T24). The parity RAMs dominate the lane: 6.07 mW
each, 24.3 mW of its 58.3 mW, nearly all of it the kit's access energy at the
clock pin (36.0 pJ a read and 42.3 pJ a write at the typical corner) at the rate
of the read-modify-write. The
clock tree takes 12.7 mW of the lane, its registers 12.3 mW and its other logic
9.0 mW. The top's own logic and RAMs take 33.4 mW: 9.5 mW in the clock tree,
9.4 mW in registers and 14.4 mW in other logic, most of it the read data
broadcast to the four lanes (13.2 mW of 14.4 in release 1.0's breakdown). The
clock gates for power (see Clocks) took the clock and register groups down from
release 1.0's 28.8 mW to 25.0 mW in the lane and from 35.3 mW to 18.9 mW in the
top. ``runs/power_recovery.rst`` gives the breakdown by run, and
``runs/release_1_2.rst`` that of release 1.2. The spare cells switch in no mode.

On the present outline and tap positions the drop at sustained power in release
1.2 is 0.329% on VDD and 0.349% on VSS in the lane (run L35, fed at the strap ends)
and 0.440% and 0.317% in the top (run T32). With both added, that is 0.961% and
0.833% per rail at 1.25 times the power (``make targets``), within the 2%. Release
1.1 read 0.977% and 0.826% that way, and release 1.0, at its higher power, 1.039%
and 0.897%.

Timing budgets
--------------

Every lane port except the clock, reset, test and scan ports and ``flash_tready`` is
registered on both sides of the boundary. The lane's SDC gives these inputs and
outputs half a period (4.17 ns) outside, and the top's wire and buffers between the
two registers get the other half.

The flash stream leaves the lane at its output register and passes only the top's
buffers and wire to the pin. The lane's flash outputs, and its ``flash_tready``
input, are therefore budgeted with the top's 4.2 ns plus the delay of the top's
buffers and wire, taken from the placed top.

The broadcast bus crosses up to 2 mm of the band in one cycle, with repeaters.
If placed timing shows that it needs a register stage, the latency budget above has
room for it.

The ``DOUT`` paths are budgeted as in Memories. Outside the top, the read port has
3.75 ns, the command and log streams 3.3 ns, the flash streams 4.2 ns (their
controllers sit across the die) and JTAG and scan 16 ns. ``power_fault`` has no
budget, and every timing exception carries its reason in the SDC.

Before routing starts, placed timing at the slow corner, with scan flops, clock
gates, 5% derate and 0.25 ns uncertainty, must be within about 5% of the period
(worst slack no worse than -0.42 ns). Clocks are ideal at this stage.

.. list-table:: Measured at placement, slow corner
   :header-rows: 1

   * - level
     - worst setup slack (ns)
     - limit (ns)
   * - ``destage_lane`` (run L4)
     - -0.022
     - -0.42
   * - ``destage_top`` (run T6)
     - -0.019
     - -0.42

Placed timing does not see the wire of the lane's parity read-out. Global route
of the lane in run L3 had no overflow, but with global-route parasitics its worst
path was -2.29 ns. That path carried the P and Q words from the capture registers
in the RAM channels, in the west of the lane, through the read data queue to the
serializer's beat register in the FIFO region and back south, about 1 mm of wire
driven by small gates. The RTL now has an arrival register after the RAM
wrappers' capture registers, and P and Q words join the stream at the word stage
from a register beside the queue, so they no longer cross the lane. In run L4 that
path is -0.01 ns at global route. The lane's worst path there is -1.14 ns, from
the serializer's member register to the parity write data and the CRC, with no
repair run.

Run L4 also showed 682 overflowed tiles in the lane's global route, all vertical
ones of zero capacity over the RAM stack, and run L5, a wider and shorter lane,
was worse (2,908). With signals allowed on TopMetal1 between the lane's straps,
the same placed lane routed without overflow (run L7), and so did the first full
run (L10). Since the straps became 24 um wide with 4 um rail stacks (run L22), the
lane routes without overflow on Metal2 to Metal5 alone, and it no longer routes
signals on TopMetal1 (run L23, see Power grid). The lane must route without
overflow (R9).

The flow estimates parasitics with sign-off's corner scales and via resistances:

- capacitance 1.12 times nominal at the slow corner and 0.88 times at the fast one
- 20 ohms per cut on Via1 to Via4, 4 ohms on TopVia1 and 2.2 ohms on TopVia2

With nominal estimates, repair left weak drivers of long wires that sign-off's
slow corner then failed, by 0.6 ns in the lane (run L10). The final stage extracts
with the same cut resistances and writes ``final.spef`` (nominal),
``final_slow.spef`` and ``final_fast.spef``.

The Liberty allows 2.5 ns of transition, and repair left minimum-size gates on long
wires: on the top's worst path of run T19 a ``nand3b_1`` and a ``nor3_2`` took 1.14
and 1.07 ns into 90 and 139 fF, and 892 nets of the top and 376 of the lane had over
0.75 ns of slew once routed. The flow's constraints bound every net at 1.0 ns in the
lane and 1.5 ns in the top, which the repairs after global routing hold with their
25% margin. At 1.0 ns the top's repair added 72,000 um2, mostly ``buf_16``
repeaters on the broadcast buses, and at 1.5 ns 36,000 um2 for a better global
route on the same lane views (scratch runs). Sign-off keeps the Liberty's limit.

A RAM output may drive 64 fF at the slow corner. In run L24 repair left
``u_ram1``'s ``A_DOUT[23]`` on a 214 um wire to a repeater, 64.54 fF at sign-off,
and each ECO round found the pin over its limit without mending it. The ECO stage
therefore puts a buffer beside each RAM output whose net reaches a load over 150 um
from the pin (30 of the lane's 256 outputs).

In the top, the block antenna diodes at the lanes' pins are placed after
global-route repair. Placed before it, they kept the resizer from buffering those
nets, and the job, completion and read-data buses reached 928 fF against the
limit of 600 fF (run T12). The top's router can join such a diode through a
higher metal than the wire that the kit's deck counts, and the strict deck found a
gate inside lane 2 of run T19 at a ratio of 222.2 (220 allowed). So the lane also
puts a diode of its own beside the input gate nearest to each of its signal input
pins (307), for its own wires to join.

Verification
------------

The specification and a reference model come before the RTL. The model takes the
memory image, the descriptor table and the packets, and gives the expected flash
streams, parity, CRCs and log records.

The self-checking top-level testbench is written from this specification and the
`interface`_ document, not from the RTL. It compares every flash word and every
record with the model. Each lane is tested where it stands, so the lane's sign-off
uses the top's testbench with the instance ``dut.u_lane0``. The bench has these
runs:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - sustained destage of two batches, throughput and latency figures, activity
       for power
   * - ``backpressure``
     - random ``tready`` on every flash port and on ``log_``
   * - ``errors``
     - read errors on segment and descriptor beats, malformed packets
   * - ``descriptors``
     - invalid and duplicate descriptors, partial batches, stripes in two
       batches; then the fetch window over destages of one and two stripes a
       batch (F4)
   * - ``config``
     - packets before, during and across a destage; then packets that end in
       the start cycle, counted in the final record (F1)
   * - ``fault``
     - every start condition of a destage
   * - ``resets``
     - each reset alone and both together, in mid-traffic, at minimum length;
       then a BIST start during ``rst_n`` (F2)
   * - ``crossing``
     - resets in each cycle of a transfer between ``clk`` and ``tck``; then
       ``trst_n`` at 20 phases around the core's first sampling edge (W1)
   * - ``tap``
     - instructions, IDCODE, BYPASS and the ``bsr_`` controls
   * - ``mbist``
     - BIST runs, and BIST against destage starts; then a start with
       ``test_mode`` set (F3) and the destage's delay after an abort (F5)
   * - ``stall``
     - long flash stalls that pull lanes into phase
   * - ``lanes``
     - lane enable masks and the lane order; then lane requests against
       descriptor reads (W2)

``tests/depth_sweep.sh`` runs the workload at the four depths described under
Throughput.

Two small Murphi models come before the RTL of the units they cover. One checks
the stripe and log ordering rule, as messages, and the other the lane's
parity-context pipeline, cycle by cycle. Their findings, the decisions they forced
and what each leaves out are in the `models`_ document. ``make model`` runs them
outside CI.

The results of the first full run of both levels are these:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, under the sign-off command
     - all twelve runs pass at both levels (the lane is tested where it
       stands), with the figures given under Latency of a read beat,
       Throughput and Power grid
   * - gate-level bench runs of the sign-off command
     - pass on the lane's synthesized and final netlists
   * - ``tests/depth_sweep.sh``
     - passes at every depth and latency but depth 10 at 22 cycles, a listed
       miss (see Throughput)
   * - mutants, under the sign-off command
     - top 30 of 30 and 20 of 20; lane 26 of 30 and 20 of 20 (runs L22 and T18)
   * - coverage, under the sign-off command
     - top 99.0% of lines and 98.2% of branches; lane 99.3% and 99.4%
   * - four-state simulation, ``make xcheck``
     - no control output is unknown after reset
   * - scan shift on the final netlists, ``make scan-shift``
     - all 32 chains of the top (782 and 783 elements, each through its lane
       chain first) and the lane's 8 shift correctly (runs L22 and T18)
   * - MBIST through the TAP on the final netlists, ``make mbist-netlist``
     - 10,314 cycles, all 19 fail bits clear, and a planted fault reads back
       exactly its macro's bit
   * - Murphi models, ``make model``
     - both pass
   * - layout and timing
     - see ``runs/closure_run.rst``:
       neither level is signed off

Four lane mutants survived the sign-off command's draw in release 1.0. The draw of
releases 1.1 and 1.2 (runs L32 and L35) is of 32 mutants and holds no inverted clock at a job
entry's gate; it sets aside mutant 4 (a clock gate's test enable held at 0) and
proves mutant 13 equivalent itself, so three survive: 6, 16 and 28. Of release
1.0's four, three change nothing at the ports:

- A flipped bit in the times-four stage of Q for members 2, 3, 6 and 7 (mutant 16).
  The flips are constant and every member is scaled, so the four cancel in Q.
- A parity read slot that never clears (mutant 28). The extra reads fall in D0, which
  reads nothing, and the walk catches up within a few cycles.
- An inverted clock at one job entry's gate (mutant 32). The entry is stored half a
  cycle early, and nothing reads it in the cycle it is written.

Mutants 28 and 32 are proven equivalent at every register that reads the changed part
by k-induction (``make mutant-proofs``, ``tests/formal/mutants``), with a control for
each that must fail. Mutant 16 is proven equivalent at the lane's flash stream, its
RAM writes and its BIST compares, with a model of the difference that the mutant
leaves in parity RAM 2, as long as BIST and destage never share the RAMs and
``scan_en`` is low. The README of ``tests/formal/mutants`` gives every assumption.
The fourth, mutant 6, is described below. Two earlier survivors now have tests: ``make mbist-port-b`` plants a
port-B address fault in lane 0's parity RAMs, which only port B's pass can find, and
the ``stall`` run uses a 21-cycle memory, at which a read request one cycle late
idles a flash stream.

The testbench under the sign-off command simulates the parity RAMs with the kit's
model, which cannot take a planted fault, so its ``mbist`` run expects MBIST to
finish with all 19 fail bits clear. ``make mbist-port-b`` builds the testbench with
its own model of the parity RAM (``tb/ram_2p_model.sv``) in place of the kit's and
runs ``mbist`` with ``+port_b_fault``. It passes only when MBIST reports exactly the
four parity RAMs of lane 0 as failed. An inverted port-B BIST write enable (lane
mutant 6) makes each read of port B's pass write the word it expects, so it hides
every port-B fault and is caught by this target alone. Under the sign-off command
it survives.

RTL freeze
----------

The RTL is frozen at the commit that records the first full run of both
levels. Its layout runs call for no RTL change: the misses that remain are
repair, clock-tree and constraint matters of the flow. A later RTL change
needs a reason from a report, a review or a failing test, and is then made
as an ECO patch with its own sign-off configuration.

Results are kept in ``runs/``, as one table of the runs and a short record of each
run that decided something. The coverage of each review finding is listed in the
`design review`_ record.

.. _interface: interface.rst
.. _integration: integration.rst
.. _models: models.rst
.. _design review: design_review.rst
