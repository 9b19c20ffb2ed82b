Design review
=============

The plan behind the specification was reviewed twice. The first review worked
concrete cases through the requirements and the plan (R1 to R10). The second was a
reading of the plan and the requirements, with nothing run (S1 to S5). Every finding
below comes with a failing case, and every fix is now part of the `specification`_
or the `interface`_ document.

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

This record holds no review of the changes made after it: the ring that sorts the
runs of eight, the merge from both ends of each pair of runs, ``EGRESS_DEPTH`` 10,
and the supply bars on opposite edges. Two effects of these changes are known and open. A
batch with fewer than about five stripes cannot hide the next batch's fetch and
merge, so the lanes idle then. Each lane strap is fed from one end only, and the IR
drop has not been analysed.

.. _specification: specification.rst
.. _interface: interface.rst
