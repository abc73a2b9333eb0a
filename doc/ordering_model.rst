.. ==========================================================================
.. ordering_model.rst : Murphi models of the ordering rules
.. ==========================================================================

===========================
Gilding-UMQ Ordering Models
===========================

1 Models
========

Two Murphi models check the ordering rules of the Gilding-UMQ Block
Specification with rumur, each at the smallest size at which requests meet.
The message model (``umq_messages.m``) covers inserts, posts and removals
between the top and two banks. The pipeline model (``umq_pipeline.m``)
covers one bank cycle by cycle, with its row list, staging row, post
records, scan, filter counters and rebuild. ``make model`` runs both through
``model/murphi/run.sh``, which generates each verifier, compiles it with
``cc -O2 -mcx16``, runs it on four threads with a limit of 300 s, and fails
on any error, any unreached cover, a deadlock or the limit. Outputs are
written to ``build/model``. CI does not run the models.

The runs measured are as follows, with ``THREADS=3``. Times are those of
the verifiers alone; generation and compilation add about 10 s for each
model.

==================  ===========  ============  ======  ======
Model               States       Rules fired   Time    Result
==================  ===========  ============  ======  ======
umq_messages.m      5,167,518    15,928,631    38 s    pass
umq_pipeline.m      11,045,828   32,524,258    118 s   pass
==================  ===========  ============  ======  ======

Both models check deadlock the same way. At any step the NIC (or the top)
may stop offering work, and from then on the block must reach an idle state
without help, where a final rule checks that inserts are taken again and
lets the traffic resume. A state from which no step leaves, or in which
every step leaves the state unchanged, is reported as a deadlock.

2 Message model
===============

2.1 Scope
---------

The model holds the NIC, the top's post sequencer and two banks. Inserts
and probes land in both banks in acceptance order, as they reach every bank
in their cycle 3. Scan and removal commands travel to each bank in the
order the sequencer sends them, so a removal always arrives before the next
post's scan. Flags, reports and credits are taken by the top when the bank
sends them. A bank's entries are kept oldest first, and a post record is
the number of entries the post must scan.

A bank's filters are abstracted. A bank must flag a probe when one of its
live entries matches, may flag it when it holds any live entry, and never
flags when empty, which stands for every filter state that has no false
negative. The top allocates each insert to the bank with the fewest live
entries among those with a credit, collects the flags, queues flagged posts,
scans them in order, selects the oldest hit by sequence, removes it and
writes the answer.

2.2 Checks
----------

The model reports the following.

===================  ==========================================================================
Property             Check
===================  ==========================================================================
ownership            an entry is removed at most once, and a removal names the entry reported
data                 a hit is live, was accepted before the post, matches, and no older such
                     entry matches; a miss is given only when no such entry matches
order                every answer is for an outstanding post, each post gets one answer, and
                     flagged answers leave in acceptance order
sequence window      every live entry lies within 3 sequences of an accepted insert, so the
                     modular comparison is exact
deadlock             section 1
unexpected message   a scan command without a record or that the top does not wait for, a
                     removal of an empty place or of another entry, an insert into a full
                     bank, a credit beyond the bank's room, an answer for a post not
                     outstanding, and overflow of the landing, command, record, flagged-post
                     and result queues
===================  ==========================================================================

2.3 Sizes
---------

The model is checked at the sizes below.

=============================  ===================================================
Item                           Size
=============================  ===================================================
banks                          2, each with 2 entry places and 2 credits
keys                           2; masks exact or all ones
outstanding posts              2
flagged-post queue             2 places; record queue 2 per bank
result queue                   1 place
transfers in flight            1 between acceptance and landing
sequences                      modulo 8, compared on bit 2; the guard stalls while
                               a live entry lies 3 or 4 behind the next sequence
=============================  ===================================================

Sequences are stored relative to the next expected one. The comparison and
the guard with one sequence per bucket depend only on differences modulo 8,
so each stored state stands for all eight rotations, the wrap included. With
absolute sequences an earlier version reached 21.7 million states, and its
liveness check did not finish within 300 s.

2.4 Left out
------------

The model leaves out the filters (abstracted as above), rows and timing,
which are in the pipeline model, and the bucket size of the window guard.
Credits are given per entry place, not per row of eight. A model with three
outstanding posts and a result queue of two places ran past 240 s without
finishing and was cut to the sizes above.

3 Pipeline model
================

3.1 Scope
---------

The model is one bank on the clock. In each cycle the top's side may land
an insert (when it holds a credit), a probe (an exact post of key 0 or an
all-ones post) and one command: a scan of the oldest record, or the removal
of the entry last reported, from the sixth cycle after its report on. The
bank carries the row list with head, tail and links both ways, the pool of
free rows, the staging row and the key SRAM contents, the valid bits, the
post records with re-pointing when a row is freed, the scan with its lent
row write, a filter of two counters with saturation and the lost-decrement
count, and the rebuild with its walk, counted rows, rebuild tail and the
rehash pipeline. A probe reads the counters and records the tail as they
stood at the start of its cycle.

3.2 Checks
----------

The model reports the following.

===========================  =================================================================
Property                     Check
===========================  =================================================================
no false negative            an unflagged probe has no live matching entry
scan bound                   a scan misses only when no entry the post must see matches
no early entry               a reported entry was live before the post's cycle 3
data                         the report is live, matches, its key is the stored one, and no
                             older entry the post must see matches
records                      no record, scan or rebuild tail points to a freed row
counters                     outside a rebuild, every counter is saturated or at least the
                             number of live entries that hash to it
credits                      an insert never lands without a free slot, and an idle bank with a
                             free row has given the top a credit
deadlock                     section 1
===========================  =================================================================

3.3 Sizes
---------

The model is checked at the sizes below. The counter sizes scale the
specification's 7 and 8 down.

=============================  ===================================================
Item                           Size
=============================  ===================================================
rows                           3 of 2 slots
keys                           2; key 0 hashes to counter 0 twice, key 1 to
                               counters 0 and 1
filter                         1 of 2 counters, saturated at 2; a rebuild is
                               marked after 2 lost decrements
rehash pipeline                2 stages from the walk to the counters
record queue                   1, beside the post being scanned
=============================  ===================================================

3.4 Left out
------------

The model leaves out the second filter, the descriptor store, reset, and
exact posts of key 1. A scan reads and compares one row a cycle and reports
in the cycle of its last compare, which compresses the two cycles of SRAM
read and the three of candidate read; nothing a scan compares can change
within those cycles, since no removal reaches a scanning bank and inserts
land past the recorded count. The bank is free again in the cycle after the
model's report, as it is in the cycle in which its report is on its pins.
From there the removal takes five cycles to the bank's input register: the
top's input register, the selector's pick, the removal stage, the top's
port register and the bank's input register. A model with a record queue of
two ran past 240 s without finishing and was cut to one.

4 Decisions
===========

The specification leaves the following open. The models take these
readings.

=========================  ==================================================================
Topic                      Reading
=========================  ==================================================================
counter arithmetic         a cycle's increments and decrements of one counter are summed; a
                           counter saturated at the start of the cycle keeps its value, and
                           each removal that meets one adds one to the lost count
clear of an empty bank     taken on the live count at the start of the cycle; the insert of
                           that cycle counts, a rebuild increment landing then is dropped
rebuild start              probes of that cycle read the old counters; a removal in that
                           cycle subtracts nothing
rows linked in a rebuild   counted, since their inserts count for themselves
behind the walk            a slot of the walked row below the slot the walk takes next
rebuild walk               one slot a cycle, live or not; paused by a row write or a scan
                           command; a slot counts when live at the start of its cycle, so a
                           removal in that cycle leaves its counter one high
row write at scan start    a write waiting when a scan command arrives goes in the scan's
                           first cycle and is that scan's lent cycle
new fill row               linked in the cycle after the row write at the earliest
freeing rows               not in a cycle whose input register holds a scan command, nor in
                           a rebuild's first cycle
fill row read              from the staging row while the row is not yet written
removal timing             in the sixth cycle after the report or any later one, as an answer
                           waits for a result place; never once a scan command shows that
                           another bank's entry won; scans and credits may come earlier than
                           the top can send them, which only adds behaviour
result queue               see section 5.2
=========================  ==================================================================

5 Findings
==========

5.1 A rebuild must last until its last increment lands
------------------------------------------------------

Section 4.4 says the bank flags every post while the rebuild runs, and that
the walk runs to the rebuild tail, but not when the rebuild ends. With the
rebuild ending when its walk reaches the end of the tail row, the pipeline
model finds a false negative while the last keys' increments are still in
the rehash pipeline. The trace follows, at the model's sizes.

=====  =====================================================================================
Cycle  Event
=====  =====================================================================================
1      insert of K lands in row 0 slot 0
2      insert of K lands in row 0 slot 1; post A's probe flags, record (row 0, 1 slot)
3      row 0 is written
4      A's scan hits row 0 slot 0; row 1 becomes the fill row
5      insert of K lands in row 1 slot 0; post B's probe flags, record (row 1, 0 slots);
       A's removal meets the saturated counter 0, lost count 1
6      B's scan hits row 0 slot 1
7      insert of K lands in row 1 slot 1; B's removal, lost count 2, the filter is marked
8      row 1 is written; empty row 0 returns to the pool
9      rebuild starts: counters cleared, rebuild tail (row 1, 2 slots)
10     walk counts row 1 slot 0, increment in the rehash pipeline
11     walk counts row 1 slot 1, the last; the rebuild ends
12     post C's probe of K reads counter 0 at 0 and no rebuild, so C is a certain miss
       while two entries of K are live
=====  =====================================================================================

The model then ends the rebuild in the cycle in which the last increment
lands, and passes. The following text is proposed for section 4.4, in place
of the sentence "While the rebuild runs, the bank flags every post, and
rows are not returned to the pool.":

    The rebuild ends in the cycle in which the increment of the last key
    counted by the walk is applied to the counters. Until then, also after
    the walk has passed the rebuild tail, the bank flags every post, and
    rows are not returned to the pool.

5.2 A flagged answer must not take a place that a miss needs
------------------------------------------------------------

Section 6.2 writes a miss to the result queue in its cycle 5 and keeps
``post_ready`` high while the result queue has room for every post already
accepted and the next one. The claim that the block takes one post per
cycle with four flagged posts waiting holds only if posts waiting in the
flagged-post queue hold no place, and then nothing keeps a flagged answer
from taking a place that a post in flight needs. With flagged answers
written whenever the queue has a place, the message model loses an answer.

=====  ==========================================================================
Step   Event
=====  ==========================================================================
1      insert of K lands in bank 0
2      post A (all ones) is accepted; bank 0 flags it; A is queued
3      post B (absent key) is accepted: one flagged post and no post in flight
4      A's scan hits K; A's answer takes the result queue's only place
5      B lands unflagged; its miss finds no place
=====  ==========================================================================

At full size the same happens with ``res_ready`` low once nine misses are
queued or in flight and a flagged answer arrives. The model keeps a place
for every post in flight and passes. The RTL writes a flagged answer only
while the result queue holds at most one answer, and holds ``post_ready``
low while such an answer waits (specification, section 6.2). The models do
not include that admission rule.

5.3 Rules confirmed by removing them
------------------------------------

Two rules were removed one at a time to check that the models catch their
loss.

* Without step 5 of section 6.2 (the next post's scans leave after the
  removal), the message model returns one entry to two posts in 23 steps.
* With every removal subtracting during a rebuild (the case of finding S1
  in the Design Review Record), the pipeline model finds a counter below its
  live entries in 39 cycles (one thread), with the removal in the sixth
  cycle after its report.

Two other readings were found safe: leaving rows linked during a rebuild
uncounted, and keeping a rebuild increment that lands in the cycle of a
clear. In the modelled timing no decrement ever met a counter at zero, so
the case of section 4.4 in which a removal precedes its entry's increment
was not reached.

6 Test scenarios
================

The following scenario files in ``tests/cases`` come from the models'
counterexamples and collision cases.

====================================  =================================================================
File                                  Case
====================================  =================================================================
same_cycle_insert_post.txt            insert and post of one key in one cycle, with exact, tag-ignoring
                                      and all-ones masks, and one pair every cycle
insert_then_post_next_cycle.txt       post one cycle after its insert, through every bank, staging slot
                                      and row write
posts_compete_for_entry.txt           more posts than matching entries back to back, and two posts in
                                      the cycles after each insert
post_behind_flagged_post.txt          unflagged posts right behind flagged ones, and flagged posts in
                                      acceptance order
rebuild_end_last_increment.txt        section 5.1: a post of the last key counted, in the cycles after
                                      each bank's rebuild walk
flagged_answer_result_places.txt      section 5.2: a flagged answer beside nine misses; needs
                                      ``res_ready`` held low as its header states
====================================  =================================================================
