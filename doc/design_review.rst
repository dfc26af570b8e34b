tdi_lock design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it, and a second time later on. Each fault
below came with a failing case, and all are fixed in the specification. The
last column names the test or run that covers the case, or says that it has
not been run yet. The bench runs are those of the sign-off bench check at
commit 5177fbd, all passing, on the RTL only. No netlist simulation has run.

Faults found in the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR1
     - high
     - Four ways of 256 cannot hold every set of 1,024 pairs. Random sets leave 10 to 30 pairs that no way can take.
     - 48-entry register stash, compared at stage 1 and merged at stage 2.
     - Stash sizing run of the reference model: 100 sets, at most 35 of 48 entries. Bench run ``test=lookup`` with a full table, 23 pairs in the stash.
   * - DR2
     - high
     - The shipped models of two macros OR the write data into the old word, so a rewrite from context 5 to 2 reads back 7 and a clear changes nothing.
     - Plain-overwrite models for all three macros.
     - Bench runs ``test=lookup`` (rewrite, then a dependent request) and ``test=clear``. Netlist simulation not run yet.
   * - DR3
     - medium
     - A move between ways takes two writes. A request between them hits twice or misses.
     - Hits that agree on the context count as one. Only disagreeing hits are rejected.
     - Bench run ``test=lookup`` (move under traffic, disagreeing double hit).
   * - DR4
     - medium
     - With 8 responses outstanding and a round trip of 9 cycles, configuration runs below one packet per cycle.
     - Writes posted. Reads and transitions answered at once, 16 outstanding, 16 of 32 queue entries kept.
     - Bench run ``test=workload``: 512 Gb/s with configuration writes and reads mixed in.
   * - DR5
     - medium
     - With the lock state out of the context entry, a read cannot confirm a lock.
     - The state field is filled from the state registers on read. Writes to it are ignored.
     - Bench run ``test=drain`` (lock, then read the context entry) and ``test=sweep`` on every interface.
   * - DR6
     - high
     - A reset of the unit alone zeroes the counts while the fabric holds requests. A stale retire lets a later transition complete early. A packet in the first cycle after reset is lost.
     - Port closed after reset until the agent opens it. A retire on a zero count is ignored and reported. Reset exit latency is a port rule. The agent starts no drain after a reset until the fabric is empty.
     - Bench run ``test=reset``. Murphi message model with a reset of the unit alone.
   * - DR7
     - high
     - A drain whose retire is lost never ends, and a move to error is refused.
     - Commands answered at once, completion by done bit and record. Error replaces a pending transition. Count writable in error.
     - Bench runs ``test=drain`` (lost retire, error, count write, unlocked) and ``test=sweep``. Murphi message model.
   * - DR8
     - medium
     - With ``status_ready`` low, a response overflows the kept entries and is lost.
     - As DR4. Rejection records alone are lossy, with a lost count.
     - Bench run ``test=status`` (ready low for 200 cycles).
   * - DR9
     - medium
     - ``page < base + count`` wraps on 40 bits, so a range near 2^40 lets an untrusted request reach a locked page.
     - Hit when page minus base has no borrow, its upper 20 bits are zero and its lower 20 bits are below the count.
     - Bench run ``test=rules`` (range boundaries, a range ending at 2^40). Placement P2: the range compare is not among the worst paths.
   * - DR10
     - medium
     - Over the macro bands only M6 runs east-west, about 990 nets against about 1,300 M6 tracks before power.
     - Bus plan against M6 alone, hops split over both bands, M8 chosen to keep M6 free.
     - Free M6 over the bands 85.8% (grid report of P2). Global route G2. The bus plan is not written yet.
   * - DR11
     - medium
     - An SRAM clock advance of 40 ps at SS is 24 ps at FF, so station flops miss hold at the SRAM inputs.
     - Advance of at least 45 ps at FF.
     - Clock tree run, not run yet.

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2.1
     - high
     - A request reads its context in stage 4 as unlocked, the lock completes a cycle later, and the request is decided on the old state after the flag has cleared.
     - The decision reads the state registers in its own cycle, together with the blocked flag.
     - Bench run ``test=drain`` (requests decided in the completion cycle and just after it, range rule applied). Murphi pipeline model.
   * - R2.2
     - high
     - With a zero count the flag clears before an older request reaches egress, so that request is not purged.
     - Completion waits until the command's slot has passed egress (t >= p+8).
     - Bench run ``test=drain`` (zero count, older request in flight, purged). Murphi pipeline model.
   * - R2.3
     - medium
     - The synchronizer releases reset one cycle late when ``rst_n`` rises near an edge, so the first packet and credits are lost.
     - Release is cycle 4 or 5. Link and fabric send nothing before cycle 5.
     - Bench run ``test=reset`` with ``rst_n`` released at the edge and early in the cycle.
   * - R2.4
     - medium
     - One done bit cannot tell two completions apart while the record waits.
     - Separate done and record-pending bits. The record carries the state reached. New transitions other than error are refused while a record waits.
     - Bench run ``test=drain`` (records wait, next transition refused). Murphi message model.
   * - R2.5
     - medium
     - A grid that leaves 40% of M6 free gives 262 tracks per band for 330 payload bits.
     - Floor raised to 65% free M6 over the bands.
     - Free M6 85.8% (run P2). IR estimate 1.58% at placement. Global route G2.
