.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

=====================
Design Review Record
=====================

1 Findings on the plan
======================

The plan was reviewed once before design work by reviewers who had no part
in it, each working concrete cases through it. The table keeps every
finding, its fix, and the bench run (``+test=NAME``) or sign-off check that
covers it.

====  ========  ==========================================================  ==============================================================  ==================================
Id    Severity  Failing case                                                Fix or reason for none                                          Covered by
====  ========  ==========================================================  ==============================================================  ==================================
R1    high      A post one cycle after an insert of its key recorded the    The tail and the counters are read in the post's cycle 3,       order; cases; pipeline model
                bank's tail before the insert landed and missed it.         the cycle in which an insert lands (specification 3.2).
R2    high      A staging row waiting to be written during a 70-cycle       The top holds exact insert credits per bank and skips a bank    workload (insert_per_kcycle)
                scan left later inserts with no slot.                       without one; a waiting row write takes one cycle of a scan
                                                                            (specification 5.2).
R3    high      Unflagged posts behind a flagged one waited for its         Unflagged posts are answered in cycle 6, ahead of scans;        workload (unflagged_latency)
                answer, 13 to 80 cycles.                                    res_tag returns post_tag (specification 1.3).
R4    high      One old entry in each bank's head row blocked the ring,     Rows form a linked list with a pool of free rows; empty rows    capacity; rows; window
                and ins_ready stayed low at 8 live entries.                 return to the pool (specification 5.5).
R5    medium    Saturated counters never fall in steady traffic, so every   Filters are rebuilt from the stored keys; the marking rule      rebuild
                post flags every bank.                                      is in finding S3 below (specification 4.4).
R6    high      Modulo-2^16 sequence comparison returned a newer entry      The top holds ins_ready low while the next insert could lie     window; order
                once an old entry fell outside the window.                  32,768 past a live entry (specification 5.6).
R7    medium    Registered ready outputs stayed high to the next edge       Superseded by S5: reset assertion is synchronized, and the      resets
                after rst_n fell, and the NIC counted dropped transfers.    outputs fall at a clk edge (specification 2.2).
R8    medium    A write in the first address phase after the fabric reset   ahb_hresetn is released on an hclk edge and resets the hclk     resets
                was lost by a two-flop release.                             domain synchronously (specification 2.2).
R9    medium    A short skid buffer lost answers when res_ready fell.       A result queue of eight, with post_ready from the posts in       backpressure
                                                                            flight (specification 6.2).
R10   none      Output budget of 550 ps against a clock tree of 400 ps.     No fault: budgets count from the mean clock arrival.            signoff timing at the top
R11   medium    Bank M6 straps kept out of the spine band left a drop of    Wider-pitch M6 straps in the band and sized M5 straps           signoff ir at the bank; own IR sum
                about 5% there against 1.0%.                                (specification 10).
====  ========  ==========================================================  ==============================================================  ==================================

2 Cases from the second review
==============================

A second reading of the plan and the requirements, without runs, gave five
cases. Each was worked through the specification before the RTL.

====  ========  ==========================================================  ==============================================================  ==================================
Id    Severity  Failing case                                                Fix or reason for none                                          Covered by
====  ========  ==========================================================  ==============================================================  ==================================
S1    high      A removal during a rebuild subtracted from a counter that   A removal during a rebuild subtracts only for an entry that     rebuild; pipeline model
                the rebuild had not yet refilled, and a live entry sharing  the rebuild has counted; the rebuild stops at the tail
                that counter became unfindable.                             recorded at its start (specification 4.4).
S2    high      With gaps in ins_seq a new entry compared older than a      ins_seq must rise by one per accepted insert; a break sets      window
                live one, and the guard based on the last value missed it.  SEQ_ERROR; the guard counts from the expected sequence
                                                                            (specification 1.2, 5.6).
S3    medium    Eight entries of one source saturated its counters in       A rebuild is marked only after eight removals met a             rebuild
                every bank; each rebuild saturated them again, and every    saturated counter (specification 4.4).
                post flagged every bank.
S4    high      A queue of four flagged posts was smaller than the five     The flagged-post queue and each bank's record queue hold ten;   flagged_burst; workload
                posts still undecided in the pipeline, so post_ready        post_ready counts every post in flight (specification 6.2).
                capped posts at 800 per 1,000 cycles.
S5    medium    An asynchronously asserted reset changed ins_ready inside   Both edges of rst_n are synchronized; the outputs and the       resets
                the NIC's setup window.                                     internal reset change on clk edges (specification 2.2).
====  ========  ==========================================================  ==============================================================  ==================================

3 Changes to the plan
=====================

The specification departs from the plan in the following points. They are
recorded here so that a later review can take them up; none has had an
independent review yet.

====  ==============================================================  ==============================================================
Id    Change                                                          Reason
====  ==============================================================  ==============================================================
C1    Each bank hashes its rebuild keys with its own hash unit.       Sharing the top's removal hash unit among eight banks needs an
                                                                      arbiter and a return path across the spine.
C2    A freed row re-points the records that name it to its           Holding a recorded row out of the pool needs a later sweep to
      predecessor, in place of holding the row.                       free it; re-pointing frees it at once with the same scan result.
C3    The window guard counts live entries by sequence bucket at      A bank cannot know its oldest live sequence without a descriptor
      the top, in place of each bank reporting its oldest sequence.   read at every change of its head entry.
C4    Insert credits from the banks replace the allocator's           Credits are exact at any latency of the bank's row write.
      shadow of staged keys and free rows.
====  ==============================================================  ==============================================================

4 Review of the specification
=============================

The specification, with changes C1 to C4, was reviewed by a reviewer who
had no part in it and read only the requirements, the plan and the
specification. The findings and their fixes follow.

====  ========  ==========================================================  ==============================================================  ==================================
Id    Severity  Failing case                                                Fix or reason for none                                          Covered by
====  ========  ==========================================================  ==============================================================  ==================================
D1    high      Only one bank held two credits; ins_ready, a flop, stayed   ins_ready looks ahead: the credits must cover the insert in      capacity; workload; rows
                high for two cycles after they were taken, and a fourth     the ingress register and one accepted this cycle
                insert found no bank.                                       (specification 5.2).
D2    medium    The rebuild stopped flagging posts one cycle before its     The rebuild ends in the cycle after its last increment is       rebuild; cases
                last increment was written, and a post missed that entry.   written (specification 4.4).
D3    medium    With one write port and misses first, a stream of misses    Two write ports, misses ahead; a flagged answer is written       backpressure; flagged_burst; cases
                starved a flagged answer; with two ports and no limit,      only while the queue holds at most one answer, and
                the queue overflowed.                                       post_ready is low while it waits (specification 6.2).
D4    medium    A busy source kept its cs counters at 7 while its entries   A held bit per counter: a counter that a rebuild left at 7       rebuild
                were replaced; every eight removals marked a rebuild.       no longer counts lost decrements (specification 4.4).
D5    medium    Entries leaving out of order left one live entry in every   No compaction: the minimum capacity, 504 entries, is stated,     capacity; rows
                row; ins_ready fell at 504 live entries with no status.     with STATUS.INSERT_STALL and the all-ones drain
                                                                            (specification 5.1).
D6    medium    After CTRL = 0 and a core reset, the core ran with the      The core's copy of CTRL resets to 0 and the streams wait for    resets
                default controls until the handshake delivered CTRL.        the register's value (specification 2.2).
D7    low       A core reset cleared the snapshot registers while an AHB    Snapshot registers are not reset by the core; the hclk side     resets
                read of them was in its data phase.                         reads 0 until a snapshot started after the reset
                                                                            completes (specification 6.3).
D8    low       After a fabric reset a fixed three-cycle wait had no        A handshake starts only once the core's acknowledge is seen      ahb
                margin against a late acknowledge.                          low (interface section 4).
D9    low       The bank's port rules read as forbidding inserts during a   Reworded: only scan and removal commands wait for the report    RTL assertions in umq_postctl
                scan.                                                       (specification 5.7).
====  ========  ==========================================================  ==============================================================  ==================================

5 Review of the top's clock structure
=====================================

The top's own clock structure (specification, sections 10.1 to 10.4)
replaced the stock tree after its trials (Run: top clock tree, trials). A
reviewer with no part in it read the requirements, the plan, the
specification's new sections and the scripts before the first trial, and
worked cases through the placed top and the bank views in read-only
sessions. The timing across the bank pins held at both corners (top to
bank setup about +121 ps at SS and hold about +49 ps at FF), as did the
trunk's slew (78 ps at most) and the clock gate enables after cloning. The
findings and their fixes follow.

====  ========  ==========================================================  ==============================================================  ==================================
Id    Severity  Failing case                                                Fix or reason for none                                          Covered by
====  ========  ==========================================================  ==============================================================  ==================================
K1    high      Chains 0 to 3 ended in bank 7, about 200 um from the scan   Each chain passes through its banks first and ends in top        scan_out ports of the top's
                pins, so scan_out[3] missed its 500 ps func budget by       flops beside the scan pins.                                      sign-off run
                10.5 ps with ideal clocks and about 42 ps once the tree's
                derate applies.
K2    medium    Port paths into registers in the middle of the spine had    Placement repair works to a 30 ps setup margin.                  port budgets of the top's
                +3.3 ps (post_valid), +19.1 ps (ins_valid) and +30.9 ps                                                                      sign-off run
                (ins_ready) with ideal clocks, and lose 16 ps to 31 ps
                to the derate on the clock paths that they do not share.
K3    low       The lead of the bank branch was set before the tree on an   The lead is set once, after the branch balance, from measured    clock arrival report, both corners
                estimate of the delay below the taps (160 ps) that the      means.
                clock gates (37 ps to 56 ps) and the balance raise to
                173 ps to 210 ps, so its stage landed on the wrong side.
K4    low       The region of registers outside the spine spanned 91 um     Split into regions of their own, each with a tap.                clock arrival report, both corners
                by 78 um (half-perimeter 169 um against 59 um for the
                largest tap region), and would set the target for every
                other branch.
====  ========  ==========================================================  ==============================================================  ==================================
