Interface
=========

The destage engine (``destage_top``) has one core clock ``clk`` and one test clock
``tck``. Every functional port is sampled and driven on the rising edge of ``clk``.
The TAP samples on the rising edge of ``tck`` and changes ``tdo`` on the falling
edge. All AXI4 and AXI4-Stream ports follow the usual valid/ready rules: a transfer
happens in a cycle in which both are high, and a source never withdraws ``valid``
or changes its payload before the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 120 MHz (8.333 ns); 25 MHz in the scan modes
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion (see Resets)
   * - ``power_fault``
     - in
     - 1
     - power fault from the supply monitor, asynchronous, active high
   * - ``rd_arvalid``, ``rd_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``rd_araddr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``rd_arid``
     - out
     - 4
     - 0 to 3 for lanes 0 to 3, 4 for descriptor fetch
   * - ``rd_arlen``
     - out
     - 8
     - 0 or 1 (one or two beats)
   * - ``rd_arsize``, ``rd_arburst``
     - out
     - 3, 2
     - constant 5 (32 bytes) and 1 (INCR)
   * - ``rd_rvalid``, ``rd_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake; ``rd_rready`` is high except in reset
   * - ``rd_rdata``
     - in
     - 256
     - read data, byte 0 in bits 7:0
   * - ``rd_rid``
     - in
     - 4
     - read ID; beats with an ID above 4 are discarded
   * - ``rd_rresp``
     - in
     - 2
     - 0 or 1 is good; 2 or 3 marks the beat as a read error
   * - ``rd_rlast``
     - in
     - 1
     - accepted and not used
   * - ``cmd_tvalid``, ``cmd_tready``
     - in, out
     - 1, 1
     - configuration packets; ``cmd_tready`` is high except in reset
   * - ``cmd_tdata``, ``cmd_tlast``
     - in
     - 32, 1
     - packet words, ``tlast`` on the last word of a packet
   * - ``log_tvalid``, ``log_tready``
     - out, in
     - 1, 1
     - log records
   * - ``log_tdata``, ``log_tlast``
     - out
     - 32, 1
     - record words, ``tlast`` on word 15 of each record
   * - ``flashN_tvalid``, ``flashN_tready``
     - out, in
     - 1, 1
     - flash stream of lane N (N = 0 to 3)
   * - ``flashN_tdata``
     - out
     - 64
     - stripe words
   * - ``flashN_tlast``
     - out
     - 1
     - high on word 255 of each segment
   * - ``flashN_tuser``
     - out
     - 4
     - member of the segment: 0 to 7 data, 8 P, 9 Q
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - IEEE 1149.1 TAP; ``trst_n`` resets the TAP alone
   * - ``tdo``, ``tdo_en``
     - out
     - 1, 1
     - TAP serial output and its enable (high in Shift-IR and Shift-DR)
   * - ``bsr_select``
     - out
     - 1
     - EXTEST or SAMPLE/PRELOAD is the current instruction
   * - ``bsr_mode``
     - out
     - 1
     - EXTEST is the current instruction (the boundary cells drive the pins)
   * - ``bsr_capture``, ``bsr_shift``, ``bsr_update``
     - out
     - 1 each
     - TAP is in Capture-DR, Shift-DR or Update-DR with ``bsr_select`` high
   * - ``bsr_tdo``
     - in
     - 1
     - serial output of the chip's boundary register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - scan chains 0 to 31

The ``bsr_`` control outputs and ``tdo`` change on the falling edge of ``tck``, so the
chip's boundary register samples them on the next rising edge. ``tdi`` goes to the
boundary register directly at chip level.

Configuration packets
---------------------

A packet on ``cmd_`` is a sequence of register writes. Each write is two words: a
register index in bits 7:0 of the first word (bits 31:8 zero), then the data word.
The writes of a packet are collected in a staging copy of the register set and
applied together, in one cycle, when the packet's ``tlast`` word is accepted. A packet
with an odd number of words, an index above 5, or nonzero bits 31:8 in an index word
is discarded whole. Within a packet a later write to a register replaces an earlier
one.

.. list-table::
   :header-rows: 1

   * - index
     - register
     - bits
     - meaning
   * - 0
     - ``CTRL``
     - 0: ``ARM``; 1: ``SW_START``
     - ``ARM`` arms the power-fault start and persists until written 0.
       ``SW_START`` written 1 requests one software-started destage. A request
       while one is pending adds nothing.
   * - 1
     - ``CACHE_BASE``
     - 28:0
     - cache base, byte address bits 39:11
   * - 2
     - ``DESC_BASE``
     - 31:0
     - descriptor table base, byte address bits 39:8
   * - 3
     - ``DESC_COUNT``
     - 15:0
     - number of descriptors in the table (0 to 65,535)
   * - 4
     - ``LANE_ENABLE``
     - 3:0
     - bit N enables lane N
   * - 5
     - ``LOG_SEQ_START``
     - 31:0
     - sequence number of the first record of the next destage

Unlisted bits are ignored. There is no read path: the state of the engine is seen in
the log records and through the TAP.

The registers written by packets form the shadow set. The active set, which a
destage uses, loads from the shadow set in every cycle in which no destage runs. A
destage that starts in cycle t uses the shadow set as it stood at the start of cycle t,
so a packet whose ``tlast`` is accepted in cycle t applies to the next destage. A packet
that arrives during a destage is applied to the shadow set at its ``tlast`` and reaches
the active set when the destage has ended, before a new start is tested. A packet
that is incomplete when a destage starts does not affect that destage. After reset
every register is 0.

Start of a destage
------------------

``power_fault`` passes a two-stage synchronizer and a filter that changes its output
only after the synchronized input has held the new level for 16 consecutive cycles.
A destage starts in a cycle in which no destage runs and either:

- ``ARM`` is set, the filtered fault is high and this fault has not been served, or
- a software start is pending.

A start by the first condition marks the fault as served; the mark clears when the
filtered fault falls. A fault that is already high when the engine is armed, when
reset ends, or that rises during a software-started destage, therefore starts a
destage as soon as none runs. A fall of the fault during a destage has no effect.
Any start clears a pending software start. When both conditions hold, the start is
taken as a fault start. ``ARM`` persists across destages.

If memory BIST is running when a start condition holds, the start aborts it and the
destage begins once every BIST engine has released its RAMs (at most 8 cycles).

Descriptor table
----------------

Descriptors are 64 bits, four to a 256-bit beat, descriptor 4k+j in bits
64j+63:64j of beat k.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:48
     - reserved, ignored
   * - 47:28
     - stripe (20 bits); 0xFFFFF is reserved
   * - 27:25
     - member (0 to 7)
   * - 24:0
     - cache segment index

A descriptor is invalid if its valid bit is 0, its stripe is 0xFFFFF, or its beat
came with a read error. The table is processed in batches of 256 descriptors,
batch b holding descriptors 256b to 256b+255. The fetch reads ``DESC_BASE``
onward in bursts of two beats (the last burst of the table may be one beat) and
reads no beat past the table. Entries past the end of a partial last batch, and
invalid descriptors, are sorted as all ones and never dispatched.

Segment ``s`` lies at byte address ``CACHE_BASE * 2048 + s * 2048`` (bits 39:11 of the
sum of ``CACHE_BASE`` and ``s``; a carry out of bit 39 is dropped). It is 2,048 bytes,
64 beats or 256 words of 64 bits, word k holding bytes 8k to 8k+7 with byte 8k in
bits 7:0.

Stripes and dispatch
--------------------

Each batch is sorted by the 48-bit entry {stripe, member, segment} in ascending
order. The batch's entries are then taken in that order and grouped by stripe:

- Every stripe found becomes one dispatched stripe with eight members.
- A member with no entry is absent: it is sent as 256 zero words, it is not read,
  and its present bit in the record is 0.
- Of several entries with the same {stripe, member}, the one with the lowest
  segment index is kept; the others are dropped, not read, and the member's bit in
  the duplicate mask is set.
- A stripe that appears in two batches is dispatched twice, once per batch.

Dispatched stripes are numbered from 0 in each destage (the dispatch number). Stripe
k goes to enabled lane number k mod N, where N is the number of enabled lanes and the
enabled lanes are counted from lane 0 upward. A lane holds two stripes; a stripe
waits until its lane has a free slot. The first stripe of each enabled lane after
the first waits until 640 cycles after the previous lane's first stripe was
dispatched, so that the lanes' parity phases do not coincide. With no lane enabled
no descriptor is read and no stripe is dispatched, and words 1 and 4 to 6 of the
final record are 0. The destage then ends with its final record.

Flash streams
-------------

Each lane sends its stripes in dispatch order. A stripe is ten segments of 256
words in the order D0 to D7, P, Q, with ``tuser`` equal to the member and ``tlast`` on
word 255 of each segment. The words of a present member are the segment's words in
order. D0 of the next stripe follows Q with no gap when its data is ready.

- P word k is the XOR of word k of D0 to D7.
- Q word k is, in each of its eight bytes independently, the sum over GF(2^8) of
  g^i times byte i of member Di, with g = 2 and the field polynomial 0x11D.
- The CRC of a segment is CRC-32C (Castagnoli, polynomial 0x1EDC6F41 reflected,
  initial value and final XOR 0xFFFFFFFF) over its 2,048 bytes in address order.

A read error on a beat does not stop the stream: the beat's data is sent as
received and the member's bit in the record's error mask is set.

With an empty FIFO (every earlier word of the lane taken at its flash port) and
``flashN_tready`` high from cycle c on, a read-data beat that is on the read
port in cycle c has its word 0 on ``flashN_tdata``, with ``flashN_tvalid`` high, in
cycle c + 5. The requirement is c + 9 or earlier.

Log records
-----------

Records are 16 words of 32 bits, sent on ``log_`` with ``tlast`` on word 15. A stripe
record is queued after all ten of the stripe's segments have been taken at the flash
port (the Q segment's ``tlast`` transfer), so its word 0 leaves after that transfer.
A stripe completes at the transfer of its Q segment's ``tlast``. Records leave in the
order in which their stripes complete; of stripes that complete in the same cycle,
the lower lane's record leaves first. Each record, including
the final one, takes the next sequence number, starting at ``LOG_SEQ_START`` for the
first record of a destage.

.. list-table:: Stripe record
   :header-rows: 1

   * - word
     - content
   * - 0
     - bits 31:24 type 0x01; bits 17:16 lane; other bits 0
   * - 1
     - stripe (bits 19:0)
   * - 2
     - sequence number
   * - 3
     - bits 23:16 error mask, 15:8 duplicate mask, 7:0 present mask (bit i for member i)
   * - 4 to 11
     - CRC of D0 to D7 (also for absent members, whose CRC is that of 2,048 zero bytes)
   * - 12, 13
     - CRC of P, CRC of Q
   * - 14
     - dispatch number
   * - 15
     - batch number

.. list-table:: Final record
   :header-rows: 1

   * - word
     - content
   * - 0
     - bits 31:24 type 0x02; other bits 0
   * - 1
     - stripes dispatched
   * - 2
     - sequence number
   * - 3
     - packets applied, counted at their ``tlast``, from the start cycle (for a
       software start, the cycle after its packet's ``tlast``) through the cycle in
       which the last stripe record's last word is taken. With no stripe record,
       the window ends six cycles before word 0 of the final record is presented
       on ``log_tdata``.
   * - 4
     - invalid descriptors (entries past a partial last batch not counted)
   * - 5
     - duplicate descriptors dropped
   * - 6
     - descriptor beats with a read error
   * - 7
     - start cause: bit 0 power fault, bit 1 software
   * - 8
     - packets discarded, counted the same way
   * - 9 to 15
     - 0

The final record is queued after the last stripe record has left. The destage ends
when its final record's last word has been taken.

Restore rebuilds each stripe record's stripe from the present members and replays
the records in ascending dispatch number within one destage, so that the later of two
copies of a member always wins whatever the completion order.

TAP
---

The TAP is IEEE 1149.1 with a 4-bit instruction register. The IR captures 0001.
Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0000
     - EXTEST
     - chip boundary register through ``bsr_``
   * - 0001
     - IDCODE
     - 32-bit identification, parameter ``IDCODE`` (default 0x20001001)
   * - 0010
     - SAMPLE/PRELOAD
     - chip boundary register through ``bsr_``
   * - 1000
     - SCAN_MODE
     - 1 bit, ``test_mode``
   * - 1001
     - MBIST_CTRL
     - 1 bit; Update-DR with 1 starts memory BIST
   * - 1010
     - MBIST_STATUS
     - 22 bits, captured in Capture-DR
   * - 1111 and unused codes
     - BYPASS
     - 1 bit, captures 0

The IDCODE manufacturer field (bits 11:1) is set by the chip through the parameter.

``test_mode`` bypasses the reset synchronizers and holds the BIST engines idle. It
is cleared by Test-Logic-Reset and by ``trst_n``.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - done: the last run finished
   * - 1
     - running
   * - 2
     - aborted: the last run was aborted, or the last start was rejected
   * - 3 + k
     - fail bit of macro k (sticky within a run)

Macros are numbered 0 sort RAM A, 1 sort RAM B, 2 log RAM, and 3 + 4L + r for
parity RAM r of lane L. A BIST start while a destage runs, a destage start
condition holds or a lane is still in reset is rejected: the status then reads done
0, running 0, aborted 1 and every fail bit 0. A start while ``test_mode`` is set runs
nothing and is reported the same way, with the fail bits of the run before it. A
start while a run is in progress is ignored. A core reset ends a run and clears the
status to 0. A run is March C- on every macro through its BIST port: port A then
port B of each two-port RAM, all RAMs of an engine in parallel. A run takes 10,300
cycles or fewer.

A start crosses from ``tck`` to ``clk`` by a four-phase handshake of about six
``tck`` cycles. The TAP samples ``rst_n`` on the falling edge of ``tck`` in
Update-DR, where the start is given, and the resets act on it as follows:

- A start given while ``rst_n`` is asserted is dropped, also when an earlier
  start is still in the handshake. No run follows the reset, and the status
  stays 0.
- A start given with ``rst_n`` high since the previous falling edge of ``tck``,
  and the handshake free, is sent at once. It runs, or it is rejected while a
  lane is still in reset.
- A start given with ``rst_n`` high since the previous falling edge of ``tck``,
  in the handshake of an earlier start, also one that a core reset met, waits
  for that handshake and is sent next. A core reset asserted while it waits does
  not drop it. It is sent after the reset, and it runs or is rejected while a
  lane is still in reset.
- A start given with ``rst_n`` high at its edge but asserted in the ``tck`` cycle
  before it, or while the handshake is held by the acknowledge that a core reset
  left with no start in the handshake, is decided one ``tck`` cycle later. If
  ``rst_n`` is asserted again in that cycle, it is dropped. If ``rst_n`` has
  stayed high until the next falling edge, it is kept and sent once the
  handshake is free, and it runs or is rejected. A core reset asserted while it
  waits does not drop it.
- The TAP sends a start only while ``rst_n`` is high. Once a start is sent, a
  core reset asserted before the core accepts it drops it, and one asserted
  after that ends its run. A start that the core ignored because a run was in
  progress is not run after a later reset.
- ``trst_n`` drops a start whose request the core's first synchronizer stage has
  not yet sampled. A start that it has sampled is taken.

Resets
------

``rst_n`` resets the core. Its assertion acts at once; its release passes a
two-stage synchronizer in the top and another at each lane's edge. It must be held
low for at least 8 ``clk`` cycles with ``clk`` running, and the read port's interconnect and memory must be
reset by the same signal, so that bursts outstanding at the reset are discarded
outside the engine. ``rd_rready`` and ``cmd_tready`` are low, and ``flashN_tvalid`` and
``log_tvalid`` are low, from the assertion of ``rst_n`` until every lane has left
reset. A core reset aborts a destage and a BIST run. The TAP keeps its state.

``trst_n`` resets only the TAP, asynchronously. It must be low for at least one
``tck`` period, with ``tms`` high when it is released, or the TAP can be reset with
five ``tck`` cycles with ``tms`` high. It
clears ``test_mode``. A BIST run in progress continues, and its status can be read
again.

Lane partition
--------------

``destage_lane`` is hardened once and placed four times (``u_lane0`` to ``u_lane3``,
west to east). It has the parameter ``EGRESS_DEPTH``. Every port except ``clk``,
``rst_n``, ``test_mode``, ``scan_*`` and ``flash_tready`` is registered inside the lane
and, in the top, registered on the other side.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; reset from the top's synchronizer, synchronized again in the lane
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the lane's eight scan chains
   * - ``lane_ready``
     - out
     - 1
     - high once the lane's own reset has been released
   * - ``rdat_valid``
     - in
     - 1
     - a read beat for this lane is on ``rdat_data``
   * - ``rdat_data``
     - in
     - 256
     - read data broadcast to every lane
   * - ``rdat_error``
     - in
     - 1
     - the beat came with a read error
   * - ``rdreq_valid``
     - out
     - 1
     - one-cycle pulse: one read request
   * - ``rdreq_addr``
     - out
     - 35
     - request address bits 39:5
   * - ``rdreq_len``
     - out
     - 1
     - 0 one beat, 1 two beats
   * - ``rdreq_credit``
     - in
     - 1
     - one-cycle pulse: the top has issued one of this lane's requests
   * - ``job_valid``
     - in
     - 1
     - one member job
   * - ``job_present``
     - in
     - 1
     - the member has a segment
   * - ``job_member``
     - in
     - 3
     - member, 0 to 7; the jobs of a stripe arrive in member order
   * - ``job_addr``
     - in
     - 29
     - segment byte address bits 39:11
   * - ``cpl_valid``
     - out
     - 1
     - one-cycle pulse: a segment has left
   * - ``cpl_member``
     - out
     - 4
     - its member, 0 to 9
   * - ``cpl_crc``
     - out
     - 32
     - its CRC-32C
   * - ``cpl_error``
     - out
     - 1
     - a beat of the segment came with a read error
   * - ``flash_tvalid``, ``flash_tready``
     - out, in
     - 1, 1
     - flash stream; ``flash_tready`` reaches only the output stage's control
   * - ``flash_tdata``, ``flash_tlast``, ``flash_tuser``
     - out
     - 64, 1, 4
     - as on the top's ``flashN_`` port
   * - ``mbist_start``, ``mbist_abort``
     - in
     - 1, 1
     - one-cycle pulses to the lane's BIST engine
   * - ``mbist_running``, ``mbist_done``
     - out
     - 1, 1
     - engine state; ``done`` holds until the next start
   * - ``mbist_fail``
     - out
     - 4
     - sticky fail bit per parity RAM

Read requests use credits. The top holds up to two requests per lane, and a lane
starts with two request credits. A lane spends a credit on each ``rdreq_valid`` pulse
and regains it on each ``rdreq_credit`` pulse. A lane requests only when its egress
FIFO has room for every beat it has requested and not yet received. At
``EGRESS_DEPTH`` 8 a lane requests single beats, and two-beat bursts at larger depths.

The order in which requests of different lanes and descriptor reads leave on
``rd_ar`` is free, within two rules:

- A lane's request reaches the arbiter in the cycle after its ``rdreq_valid`` pulse,
  and goes out before every descriptor read chosen after that cycle. A descriptor
  read chosen in that cycle goes first, since the arbiter selects its next lane a
  cycle ahead. A read is chosen in the cycle before ``rd_arvalid`` rises for it.
- Descriptor reads are issued only while some enabled lane that holds a stripe
  sends its P or Q segment, or while no lane holds a stripe. A lane counts as
  sending P or Q from the cycle after the first word of its P segment is presented
  on its flash port until the cycle after the first word of its next segment is
  presented.

The top sends a stripe's eight jobs, one per cycle in member order, only when the
lane has a free stripe slot. It counts a slot as freed when it takes the lane's Q
completion. A lane reports each segment on ``cpl_`` in the cycle after the segment's
``tlast`` word was taken at its ``flash_`` port.
