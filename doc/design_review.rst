tdi_lock design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it, and a second time later on. The change that
holds the status records for one cycle in the east zone was reviewed in the
same way, and so was the revision of the bus plan that moves the status queue
out of the west zone. Each fault below came with a failing case, and each is
fixed in the specification, the interface note, the bus plan or the flow, but
R4.3, which the measured CI time answers. The last column names the test or run that covers the case, or says
that it has not been run yet or is not covered. The bench runs of the first
two tables are those of the sign-off bench check at commit 5177fbd, and those
of the third table at the commit that adds that table. All pass, on the RTL
only. The cases of the last table were found on the laid-out design and
changed the RTL and the constraints.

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
     - Stash sizing run of the reference model: 2,000 random sets and 2,000 ranges of consecutive IDs for each of the 11 splits, at most 36 and 38 of 48 entries. Bench run ``test=lookup`` with a full table, 25 pairs in the stash.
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

Cases from the status record change
-----------------------------------

None of these cases needed an RTL change. In each the documents did not say
exactly what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R3.1
     - medium
     - Interface 3 locks with a zero count while its own request, one cycle behind the command, is rejected at the decision. The completion at ``t`` is chosen in ``t+1`` and written at the end of ``t+2`` behind that request's rejection, so it is on ``status_data`` at ``t+4``, not ``t+3`` as stated. Two completions at the same ``t`` are chosen in two cycles.
     - Completion record chosen in ``t+1`` and on ``status_data`` from ``t+3`` at the earliest, behind earlier records and the stage-8 record written in the same cycle. The first place of the queue is the record of the packet that was at stage 8 in the cycle before.
     - Bench run ``test=status`` (completion chosen in ``p+9`` behind a miss, four completions held back by the grant). Bench run ``test=drain`` (unlock record behind the response of ``p+5``).
   * - R3.2
     - medium
     - Interface 5 is in error with a zero count. A count write of 3 at stage 8 meets a retire of interface 5 applied in the same cycle. Counts reports the retire (retire error and reason-11 record), Where requests meet drops it unreported. Both give a count of 3.
     - One outcome in both places. The count takes the written value and the retire has no effect, with no retire error, record or loss.
     - Bench run ``test=drain``: the write against a retire on a count of 5, and on a zero count (interface 23) with a free queue and with 16 records queued.
   * - R3.3
     - low
     - A read of ``retire_errors`` at stage 8 in the cycle that a zero-count retire is applied has no stated result. A read of ``lost_records`` that arrives in ``q`` misses the loss of the record of the packet of ``q-1``, counted at the end of ``q+8``, although the remark on earlier packets suggested that it is included.
     - ``retire_errors`` is raised at the end of the cycle in which the retire is applied. The interface note lists the refusals, retire errors and losses that a counter read arriving in ``q`` includes.
     - Bench run ``test=status``: reads in two consecutive cycles on each side of a retire error and of lost records (interface 125), so that the first just misses each event and the second just sees it.
   * - R3.4
     - low
     - Interface 5 completes a drain at the end of 108, and in 109 the lower-numbered interface 2 is chosen under the grant. A transition of interface 5 to error accepted in 109 replaces the waiting locked record, which is never sent, although the specification said that no completion is lost.
     - The specification and the interface note say that the error's record replaces a waiting completion record and answers both transitions. A drain register read that arrives exactly 4 cycles before the transition to error shows whether the drain completed before the error.
     - Bench run ``test=drain`` (error replaces the waiting record of interface 27, one error record sent, and reads 4 and 3 cycles before the error for interfaces 34 and 35).

Cases from the status queue revision
------------------------------------

The revision changes no RTL. The cases concern the bus plan, the placement
stage and CI.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R4.1
     - medium
     - West of the slot gap the estimates add up to 5,160 um2 of cells against 4,996 um2 at the placer's density of 0.57, while the core east of it stays near 0.41. The west slot pair alone gets 884 um2 against 619 um2, with rank 4 up to its pin channel and most of rank 5 in it.
     - Rank 4 ends at the slot gap, rank 5 takes the gap and rank 6 the east slot pair. The placement stage holds the queue west of the slot pairs, inside its region. The bus plan gives the measured section densities.
     - Global routes of P11a and P11b overflowed in the west slot pair's channel, and P12a (the split alone) had not finished its first global route after 33 minutes. P12b (the split with the queue held west of the slot pairs) routed without overflow (record "Status queue west of the slot gap").
   * - R4.2
     - medium
     - A head register at 20 um meets the check's queue region but not the text, which put the queue between the west zone and the slot gap. The specification still put ranks 2 to 6 one per section, the status head outside the 10 um rule was not named, and a stale line moved the stash out of the west zone.
     - The bus plan and the specification say that the queue may take any part of the core west of the slot gap, name the status port as the exception to the 10 um rule, give the rank parts of the placement stage and leave the stash in the west zone.
     - Bus plan check on the placements of P11a, P11b, P12a and P12b, 46 of 46 rules on each.
   * - R4.3
     - medium
     - Two global placements lengthen the flow through placement that CI runs, which aims at 20 minutes in all.
     - None. In the CI run of the last column the first placement took 418 s and the second 204 s on 4 threads. An incremental second placement was not tried.
     - CI passed in 1,121 s on a clone of commit aec11eb, within the aim, with a three-group sign-off run beside it for its first 12 minutes. Under two flow runs it took 1,283 and 1,583 s.
   * - R4.4
     - low
     - The check widens every region by 2 um, so a rank 1 register at 11.9 um passes, though the port budgets place it within 10 um of the pins.
     - The inner edges of the two pin strips are judged without widening.
     - Bad input of the bus plan check (credit output at 11.0 um fails). The easternmost rank 1 register of P11a and P11b lies at 7.6 and 9.0 um, and the westernmost rank 9 register at 290.7 and 289.1 um.

Cases found on the laid-out design
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R5.1
     - high
     - One rejected request a cycle while the agent takes one record a cycle held 15 or 16 shared entries in use, above the grant limit of 10. The completion record of interface 3 still waited 3,000 cycles later, and its next transition other than to error was refused. Stale retires after a reset of the unit alone did the same to a transition to error.
     - Rejection-class records are lost once 10 shared entries are in use, so they never hold the grant back. Completion records keep the share of 16.
     - Bench runs ``test=steady_rejections`` (record 12 cycles after the completion, bound 13) and ``test=stale_retires`` (at the bound of 14 cycles). Both fail on the RTL before the change. Model tests.
   * - R5.2
     - high
     - The way hashes were linear, and each maps a range of consecutive IDs onto a few indices that the four ways share. Requesters 0x0000 to 0x03FF on stream 0 left 256 pairs for the 48-entry stash, and 208 of the 1,024 requests missed. With one product of two parities added to each bit, requesters 0x4967 and 0x4968 on streams 0xB5F03 to 0xB6102 still left 57.
     - Two products of two parities each are added to each index bit. The stash sizing run takes every split of a range of consecutive requester IDs on consecutive stream IDs as well as random sets.
     - Stash sizing run, 2,000 random sets and 2,000 ranges of each split, at most 36 and 38 stash entries. Bench runs ``test=consecutive_pairs`` (22 pairs in the stash) and ``test=range_pairs`` (the second range, 14 in the stash), every request passes. Each fails on the RTL before its change.
   * - R5.3
     - medium
     - ``scan_en`` was held by case analysis in both modes, so no mode checked its fall before a capture edge or its rise after it, on the scan enables of 13,033 flops and the test enables of every clock gate.
     - The shift mode leaves ``scan_en`` free at its port budget of 40%.
     - Trial on the clock tree database of run R16 (placement estimate): hold from ``scan_en`` -30.2 ps at SS and -26.4 ps at FF before the cells, +101.1 and +42.6 ps after. Sign-off timing of trial T18 on routed wires (E28): setup and hold pass in the shift mode, but the two delay nets had no parasitics there, since they carried their cells' names; renamed in commit e006f9d. Sign-off run E30 on R21: the nets read back whole, and hold in the shift mode misses by 32.1 ps at FF and 9.1 ps at TT on 19 and 7 scan enables of the stash, listed in signoff/pending.
