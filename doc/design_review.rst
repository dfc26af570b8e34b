tdi_lock design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each fault below came with a failing case.
All are fixed in the specification. The last column names the test or run that
covers the case, and says where that test has not been run yet.

Faults found in the plan
------------------------

==== ======== ============================================ ============================================ ==========================================
Id   Severity Failing case                                 Fix                                          Test or run
==== ======== ============================================ ============================================ ==========================================
DR1  high     Four ways of 256 cannot hold every set of    48-entry register stash, compared at stage   Stash sizing run of the reference model
              1,024 pairs. Random sets leave 10 to 30      1 and merged at stage 2.                     (100 sets). Bench run ``test=lookup``
              pairs that no way can take.                                                               with a full table and stash hits.
DR2  high     The shipped models of two macros OR the      Plain-overwrite models for all three         Bench runs ``test=lookup`` (rewrite then
              write data into the old word, so a rewrite   macros.                                      a dependent request) and ``test=clear``.
              from context 5 to 2 reads back 7 and a
              clear changes nothing.
DR3  medium   A move between ways takes two writes. A      Hits that agree on the context count as      Bench run ``test=lookup`` (move under
              request between them hits twice or misses.   one. Only disagreeing hits are rejected.      traffic, disagreeing double hit).
DR4  medium   With 8 responses outstanding and a round     Writes posted. Reads and transitions         Bench run ``test=workload`` at one
              trip of 9 cycles, configuration runs below   answered at once, 16 outstanding, 16 of 32   packet per cycle with writes and reads.
              one packet per cycle.                        queue entries kept.
DR5  medium   With the lock state out of the context       The state field is filled from the state     Bench run ``test=drain`` (lock, then read
              entry, a read cannot confirm a lock.         registers on read. Writes to it ignored.     the context entry).
DR6  high     A reset of the unit alone zeroes the counts  Port closed after reset until the agent      Bench run ``test=reset``. Murphi message
              while the fabric holds requests. A stale     opens it. A retire on a zero count is        model with a reset.
              retire lets a later transition complete      ignored and reported. Reset exit latency
              early. A packet in the first cycle after     is a port rule.
              reset is lost.
DR7  high     A drain whose retire is lost never ends,     Commands answered at once, completion by     Bench run ``test=drain`` (lost retire,
              and a move to error is refused.              done bit and record. Error replaces a        error, count write, unlocked). Murphi
                                                           pending transition. Count writable in        message model.
                                                           error.
DR8  medium   With ``status_ready`` low, a response        As DR4. Rejection records alone are lossy,   Bench run ``test=status`` (ready low for
              overflows the kept entries and is lost.      with a lost count.                           200 cycles).
DR9  medium   ``page < base + count`` wraps on 40 bits,    Hit when page minus base has no borrow,      Bench run ``test=rules`` (range
              so a range near 2^40 lets an untrusted       its upper 20 bits are zero and its lower     boundaries). Placed timing of stage 4.
              request reach a locked page.                 20 bits are below the count.
DR10 medium   Over the macro bands only M6 runs            Bus plan against M6 alone, hops split over   Global route with no overflow. Free M6
              east-west, about 990 nets against about      both bands, M8 chosen to keep M6 free.       share reported by the grid script.
              1,300 M6 tracks before power.
DR11 medium   An SRAM clock advance of 40 ps at SS is      Advance of at least 45 ps at FF.             Clock tree run (not run yet).
              24 ps at FF, so station flops miss hold
              at the SRAM inputs.
==== ======== ============================================ ============================================ ==========================================

Cases from the second review
----------------------------

==== ======== ============================================ ============================================ ==========================================
Id   Severity Failing case                                 Fix                                          Test or run
==== ======== ============================================ ============================================ ==========================================
R2.1 high     A request reads its context in stage 4 as    The decision reads the state registers in    Bench run ``test=drain`` (request just
              unlocked, the lock completes a cycle later,  its own cycle, with the blocked flag.        after completion). Murphi pipeline model.
              and the request is decided on the old state
              after the flag has cleared.
R2.2 high     With a zero count the flag clears before an  Completion waits until the command's slot    Bench run ``test=drain`` (zero count,
              older request reaches egress, so that        has passed egress (``t >= p+8``).            older request in flight). Murphi
              request is not purged.                                                                    pipeline model.
R2.3 medium   The synchronizer releases reset one cycle    Release is cycle 4 or 5. Link and fabric     Bench run ``test=reset`` with both
              late when ``rst_n`` rises near an edge, so   send nothing before cycle 5.                 release phases.
              the first packet and credits are lost.
R2.4 medium   One done bit cannot tell two completions     Separate done and record-pending bits. The   Bench run ``test=drain`` (two transitions
              apart while the record waits.                record carries the state reached. New        with ``status_ready`` low). Murphi
                                                           transitions other than error refused while   message model.
                                                           a record waits.
R2.5 medium   A grid that leaves 40% of M6 free gives 262  Floor raised to 65% free M6 over the bands.  Free M6 share reported by the grid
              tracks per band for 330 payload bits.                                                     script. Global route (not run yet).
==== ======== ============================================ ============================================ ==========================================
