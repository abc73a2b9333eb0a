.. ==========================================================================
.. function_repair.rst : starved flagged answer and filters after test mode
.. ==========================================================================

==================================================
Starved Flagged Answer and Filters After Test Mode
==================================================

Two faults broke rules of the specification in both revisions. Both were
found by directed cases outside the testbench's runs, and both are repaired
in the RTL at dff84c3, with a testbench case each that fails on the RTL
before it.

Flagged answer behind misses
============================

The post sequencer wrote a flagged answer only while the result queue held
at most one answer, and the admission rule for ``post_ready`` kept no place
for an answer waiting in the select phase. With ``res_ready`` below one
answer per cycle and a post offered every cycle, admission held the queue
at its limit, so the answer never left while the posts lasted (specification
6.2, step 4). ``post_room`` now falls while an answer waits, so the posts
in flight drain the queue to the answer's limit.

The case (``flagged_behind_misses``, at the end of the ``backpressure``
run) puts one entry in each bank, drives ``res_ready`` high in even cycles,
offers a post every cycle with keys that no bank flags, and posts one entry's
key 300 cycles in. The answer must leave within 40 cycles of acceptance.

Test mode and the filters
=========================

In test mode the staging slots' clock gates are open and every staged key
is overwritten from the bank's insert key register, while the filters keep
the counts of the keys that were inserted. Removing such an entry hashed
the key that it then held and subtracted at indices that were never
counted, so a kept entry of a written row could become unfindable through
its filter (interface 5.2). A bank that holds a live entry now marks its
filters while test mode is on, flags every post from the end of test mode,
and rebuilds once test mode has ended (specification 4.4).

The case (``test_mode_staged_key``, at the end of the ``resets`` run)
fills row 0 of every bank, removes two entries of bank 0 and inserts one
into its staging row, holds test mode for 150 cycles with ``ins_key`` at a
written entry's context and source, then posts that entry through the cs
filter.

Results
=======

Verilator with the testbench of dff84c3, on the RTL of 49adc5c (before the
repair: the ``backpressure`` and ``resets`` runs of the base revision and
``make eco-sim``) and of dff84c3 (``make sim`` and ``make eco-sim``):

=========================  ==================================================  ==========================
Case                       RTL before (49adc5c), both revisions                 RTL after (dff84c3)
=========================  ==================================================  ==========================
flagged behind misses      unanswered after 2,994 cycles, 1,655 later posts     answered after 32 cycles
                           taken
staged key, cs post        a miss, expected a hit on the written entry          hit
other runs                 ECO: the other 10 pass; base: not run                pass (11 base, 12 ECO)
=========================  ==================================================  ==========================

The bench's figures are unchanged after the repair: 1,000 posts and 1,000
inserts a kilocycle, unflagged latency 7 cycles, scan hold 70 cycles.

The bank's mutants
==================

CI's bank step now runs coverage and mutants (``make
signoff-function-bank``). At 86c203b with the testbench of 7ebe2ea, on 4
threads beside the layout of run 50:

=====================  ============================  ==========================
Item                   Figure                        Bar
=====================  ============================  ==========================
lines                  100% (437 of 437)             90%
branches               99.4% (177 of 178)            90%
mutants, all           30 of 30 caught               85%
mutants, control       19 of 20 caught               70%
=====================  ============================  ==========================

Mutant 99 (``test_marked`` resetting to 1) survived the testbench of
86c203b. Every bank then starts a rebuild of its empty filters in its
first cycle after a reset, and ``STATUS.REBUILDING`` reads 1 for two or
three hclk cycles. The ``resets`` run now reads STATUS in every hclk cycle
across a core reset and fails on it.

Mutant 104 (``rtl/umq_rows.sv``, record slot 1's count not set to 8 when
its row is freed and the record moves to the predecessor row) survives,
and is argued equivalent, not proved. A record pushed with a count below 8
names the fill row. That row can be freed only after all its slots have
filled and one of the entries inserted after the push has been removed. A
removal names an entry from a scan report, records are popped in push
order, and every scan before this record's pop reads an earlier record
whose range holds only entries inserted before this push. So the row is
never freed while the record waits, and a popped record is never read
again. A probe on the branch in all 11 runs saw it fire 16 times on a
waiting record, each time with the count already 8. The tool checks the
bank alone, where a removal may name any entry, so it cannot see this.
