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
