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

Mutant 110 of the traffic-class bank (``rtl/umq_descstore.sv`` line 54,
``buffer_valid`` stuck at 0 in ``buffer_bank``) survived the draw at
c42f8d7 with 18 of 20 control mutants caught. In sign-off's netlist the
mutant sits in one lane of the generate loop, that of descriptor SRAM 1,
so a descriptor write held in the write buffer for that SRAM is never
written. The ``cases`` run now ends with such a held write in each of bank
0's two descriptor SRAMs, read back after later inserts
(``held_descriptor_write``, 00ab03d for SRAM 0 and 14ed8f6 for both). With
``buffer_bank`` held at 0 in both lanes, and then in the SRAM 1 lane only,
a Verilator build of the ``cases`` run failed in the base and the
traffic-class revision (slot 2's and then slot 3's key read a wrong
descriptor), and passed in both on the RTL as it stands.

Function sign-off at 14ed8f6
============================

``signoff run --only lock,design,bench,coverage,mutants`` on each
configuration, each run passing every group that it ran (SIGNOFF PARTIAL,
the layout groups not run). The base bank and the top ran as CI's steps
in a clean clone of dc6b6b2, whose RTL and testbench are those of
14ed8f6; the two traffic-class configurations ran on 3 threads each from
``make eco-tree`` at 14ed8f6. All four ran beside the layout of run 51.

==============  =================  =================  ============  ===================  ============================
Configuration   Lines              Branches           Mutants       Control mutants      Survivors
==============  =================  =================  ============  ===================  ============================
umq_bank        100% (437/437)     99.4% (177/178)    30 of 30      19 of 20             104 (argued above)
umq_bank_eco    100% (438/438)     99.4% (177/178)    30 of 30      19 of 20             104
umq             99.6% (936/940)    99.2% (362/365)    29 of 30      19 of 20             6 (proved by ``make mutant-proof``), 100 (argued)
umq_eco         99.6% (937/941)    99.2% (362/365)    29 of 30      19 of 20             6 and 100, as in umq
==============  =================  =================  ============  ===================  ============================

In each bank draw the tool proved control mutant 94 equivalent and drew
another. The proof of mutant 6 (``make mutant-proof``) runs on the base
RTL only. It first proves on the top that a bank's scan never ends two
candidates in consecutive cycles, and the traffic-class patch edits
``umq_scan``; the proof has not been run on the patched RTL, so in
``umq_eco`` mutant 6 is a survivor that is not proved. The bank's only
branch not taken is the ``else`` of ``fetch_valid && fetch_rebuild`` in
``rtl/umq_scan.sv``. Every run printed the same bench figures in all four:
1,000 inserts and 1,000 posts a kilocycle, unflagged latency 7 cycles,
scan hold 70 cycles.
