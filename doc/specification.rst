.. ==========================================================================
.. specification.rst : Gilding-UMQ block specification
.. ==========================================================================

==================================
Gilding-UMQ Block Specification
==================================

1 Design
========

Gilding-UMQ is the unexpected-message matcher of an exascale NIC port. It
holds the headers of messages that arrive before their receive is posted,
and matches each later post against them. It holds 4,096 entries in eight
bank partitions of 512 entries. A post is answered with the oldest live
entry whose key matches the post's key outside the post's ignore mask, and
that entry is removed. Every post gets exactly one answer, hit or miss, on
the result stream. The NIC carries two copies of the block, one per port.

The block is built in ASAP7 and closes at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). It has two hardened levels: the top ``umq`` and eight
copies of the bank partition ``umq_bank`` (``u_bank0`` to ``u_bank7``).

1.1 Key and match rule
----------------------

The 64-bit key is laid out as follows.

=========  ===============  =====
Bits       Field            Width
=========  ===============  =====
63:48      context          16
47:28      source           20
27:4       tag              24
3:0        traffic class    4
=========  ===============  =====

A mask bit at 1 means that the post ignores that key bit. Entry ``E``
matches post ``P`` when the following hold.

==========  ===================================================================
Revision    Rule
==========  ===================================================================
base        ``((E.key ^ P.key) & ~P.mask)[63:4] == 0``
ECO         the base rule, and ``P.key[3:0] == 0`` or ``E.key[3:0] == P.key[3:0]``
==========  ===================================================================

In both revisions mask bits 3:0 are ignored. The base revision stores and
returns the class but never compares it.

1.2 Visibility and order
------------------------

A post is matched against exactly the entries whose insert was accepted in
an earlier cycle and that no earlier post removed. An insert accepted in
the same cycle as a post is not seen by it. Removals take effect in post
acceptance order.

The oldest entry is the one with the oldest arrival sequence. Sequences
are compared modulo 2^16: ``a`` is older than ``b`` when bit 15 of
``(a - b) mod 2^16`` is set. This is exact while every live entry lies
within 32,767 arrivals of the newest, which the sequence window guard
(section 5.6) ensures.

``ins_seq`` must rise by exactly one with every accepted insert, whatever
other headers the NIC receives. The first insert after a core reset may
carry any value. An accepted insert whose sequence breaks this rule sets
``STATUS.SEQ_ERROR``, which stays set until the next core reset. After
such an error the answer order is undefined.

1.3 Answer order
----------------

A post that no bank flags (section 4.3) is a certain miss. It is answered
in the sixth cycle after the cycle in which it was accepted when no earlier
answer waits in the result queue, and within eight cycles when
``res_ready`` has been high in every cycle from eight cycles before its
acceptance, ahead of any post still being scanned. Flagged posts are
answered in acceptance order among themselves. The NIC restores post order
from ``res_tag``, which returns the post's ``post_tag``. Answering an
unflagged post early is safe, because a removal can never create a match.

2 Interfaces
============

The ports, register map and transfer rules are given in the interface
document (Gilding-UMQ Interface, sections 1 to 5). This section lists the
clocks, resets and modes that the rest of this specification relies on.

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

=======  ========  ======  ===================  ===========================
Clock    Port      Period  Setup uncertainty    Hold uncertainty
=======  ========  ======  ===================  ===========================
clk      clk       1.0 ns  30 ps                10 ps
hclk     hclk      2.0 ns  60 ps                10 ps
=======  ========  ======  ===================  ===========================

The only crossings are in the register unit (section 6.3).

2.2 Resets
----------

``rst_n`` resets the clk domain. It is asynchronous to clk and active low,
and both its assertion and its release pass through a two-flop synchronizer
(``u_rst_sync``). The synchronizer's output is a flop on clk, so the core
enters and leaves reset on clk edges. Let ``R`` be the first clk edge at
which the synchronizer's output is low. Right after ``R``, ``ins_ready``,
``post_ready`` and ``res_valid`` are low, because they are gated by that
flop. At edge ``R + 1`` every clk-domain flop takes its reset value.
Transfers completed at edge ``R`` or earlier were made before the reset
and are dropped with everything else. No transfer completes after ``R``
until the reset ends. ``rst_n`` must be held low for at least four clk
cycles, so that the register unit sees the core reset on hclk. At power-up
both resets must be low together for at least four hclk cycles while both
clocks run.

A core reset alone empties the block. Entries, filters, rows, pending posts
and queued answers are dropped, and the statistics return to zero. While the
core is in reset, AHB reads of statistics return zero and
``STATUS.CORE_RESET`` is set. The AHB registers keep their values, and the
control register is sent to the core again once the core leaves reset. The
core's copy of the control register resets to zero, so ``ins_ready`` and
``post_ready`` stay low after a core reset until that copy arrives, within
about ten hclk cycles; a core reset never lets the streams run against the
register's value. This needs hclk running.

``ahb_hresetn`` resets the hclk domain synchronously. It is released on an
hclk edge, as AHB-Lite requires, so the first address phase after its
release is taken. While it is low ``ahb_hreadyout`` stays high and
transfers are ignored. A fabric reset alone returns the AHB registers to
their defaults, which reach the core through the handshake, and matching
goes on.

Every other flop has a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. Inside each bank the reset is registered
once more at the bank's input, so a bank enters and leaves reset one cycle
after the top.

2.3 Modes
---------

The block has two timing modes.

=======  ===========================================================  ====================
Mode     Conditions                                                   Clocks
=======  ===========================================================  ====================
func     ``scan_en`` = 0, ``test_mode`` = 0                            clk 1.0 ns, hclk 2.0 ns
shift    ``scan_en`` = 1, ``test_mode`` = 1, both resets inactive     clk and hclk 10 ns
=======  ===========================================================  ====================

``test_mode`` enables every clock gate and bypasses the reset
synchronizers. The SRAM chip enables are forced off while ``scan_en`` is
high, so a shift never disturbs the memories.

3 Architecture
==============

3.1 Units
---------

The top holds the shared logic on the spine between the two rows of banks.

==============  ==============================================================
Unit            Function
==============  ==============================================================
u_rst_sync      reset synchronizer of rst_n (two flops)
u_ingress       input registers of both streams, registered ready outputs, sequence check
u_hash_insert   the four filter indices of an insert key
u_hash_post     the four filter indices of a post key, and the filter choice
u_hash_remove   the four filter indices of a removed entry's key
u_alloc         emptiest-bank allocator on live counts and insert credits
u_postctl       post sequencer: flag collection, flagged-post queue, scan start, report collection, removal, window guard
u_select        eight-way oldest-match selector, two cycles
u_result        result queue of nine answers and its occupancy register, at the result port
u_regs          AHB-Lite subordinate on hclk, control and statistics, with the handshake to clk
==============  ==============================================================

Each bank partition holds one bank of 512 entries.

==============  ==============================================================
Unit            Function
==============  ==============================================================
u_filter_cst    FILTER_COUNTERS saturating 3-bit counters on context, source and tag
u_filter_cs     the same on context and source
u_keystore      eight-key staging row and two fakeram7_64x256 (slots 0 to 3 and 4 to 7)
u_rows          64 rows in a doubly linked list in arrival order, free-row pool, 512 valid bits, post records
u_scan          row-list walk, eight compare lanes, first-match pick, filter rebuild
u_rehash        the four filter indices of a key read back for a rebuild
u_descstore     two fakeram_256x64 of {descriptor, sequence}, one-entry write buffer with read bypass
u_report        candidate registers and the report to the top
==============  ==============================================================

3.2 Pipeline
------------

Cycles are counted from the cycle in which a transfer is accepted (cycle 0,
with ``valid`` and ``ready`` high). Each top-to-bank path is registered at
the top's output and at the bank's input, with the spine wire between.

=====  ======================================  =====================================================
Cycle  Insert                                  Post
=====  ======================================  =====================================================
0      accepted into the ingress register      accepted into the ingress register
1      hashes and bank choice                  hashes and filter choice
2      top's bank port register                top's bank port register
3      staging slot, descriptor write,         counters read, tail recorded, flag register
       valid bit, counters +1
4                                              flags in the top's input register
5                                              a miss is written to the result queue, or the post enters the flagged-post queue
6                                              the miss answer is on the result port
=====  ======================================  =====================================================

An insert accepted in cycle ``t`` is visible to every post accepted in
cycle ``t + 1`` or later, because both pipelines reach the bank in their
cycle 3 and a post reads the counters and the tail as they stood at the
start of that cycle.

4 Filters
=========

4.1 Hashes
----------

Each bank holds two counting Bloom filters. Each filter uses two H3 hashes
of 16 bits.

=========  =============  ==================================  ============
Filter     Hashes         Input                               Input width
=========  =============  ==================================  ============
cst        A and B        key[63:4] (context, source, tag)    60 bits
cs         A and B        key[63:28] (context, source)        36 bits
=========  =============  ==================================  ============

An H3 hash of input ``x`` is the XOR of the rows ``Q[i]`` of its matrix for
every bit ``i`` of ``x`` that is set, where bit 0 of ``x`` is the lowest key
bit of the input. The four matrices are constants in ``umq_h3_pkg``, which
the script ``tools/gen_h3.py`` writes from a fixed xorshift32 generator
(seed 0x554D5121, the upper 16 bits of each output as one row, row 0
first, hashes in the order cst A,
cst B, cs A, cs B). A hash ``h`` selects counter ``(h * N) >> 16``, where
``N`` is FILTER_COUNTERS. The index width is ``ceil(log2(N))`` bits.

FILTER_COUNTERS is set to 96 (section 8). Any value from 96 to 192 is
supported.

4.2 Counters
------------

Each counter is 3 bits wide. An insert adds one at each of its two indices
in both filters, and a removal subtracts one. When both indices of a hash
pair are equal the counter moves by one. A counter that reaches 7 is
saturated and is held at 7, since its true count is then unknown. A
decrement that meets a saturated counter is lost, and the bank counts the
removal (section 4.4). A decrement never takes a counter below 0. When a
bank holds no live entry, its counters, their held bits and its lost count
are cleared; an insert landing in that cycle still counts.

4.3 Filter choice and flags
---------------------------

The filter that a post uses follows from its mask.

=========================================  ==================================
Mask bits 63:4                             Filter
=========================================  ==================================
no bit set                                 cst
only tag bits (27:4) set, at least one     cs
any bit of 63:28 set                       none: every bank that holds a live entry flags
=========================================  ==================================

A bank flags a post when it holds a live entry and both counters of the
chosen filter at the post's two indices are non-zero, or when it holds a
live entry and the post uses no filter, or when its filters are being
rebuilt. ``CTRL.FILTER_BYPASS`` makes every bank that holds a live entry
flag every post.

4.4 Rebuild
-----------

A saturated counter can only fall again when the bank empties or its
filters are rebuilt. Each counter has a held bit, set when a rebuild ends
with the counter at 7 and cleared with the counter. A lost decrement counts
towards a rebuild only when it meets a saturated counter whose held bit is
clear. The lost count rises by one for each removal that loses such a
decrement in either filter, however many it loses. A bank marks its filters
for a rebuild when its lost count reaches 8. Saturation alone does not mark
a rebuild, and a counter that the last rebuild left at 7 can no longer mark
one, so a bank whose live entries keep a counter at 7, even while they are
replaced, does not rebuild over and over. Such a counter stays at 7 until
the bank empties, which can only flag falsely.

A bank that holds a live entry also marks its filters for a rebuild while
test mode is on (Gilding-UMQ Interface, section 5.2). A mark is dropped
when the bank holds no live entry. A bank marked in test mode holds
``rebuilding`` high, and flags every post, from the cycle after test mode
ends until its rebuild ends.

A marked bank starts the rebuild between scans, once test mode has ended
and no row write waits. In the first cycle it clears both filters and the
lost count (an insert landing in that cycle still counts), records the
rebuild tail (the fill row and its slot count) and marks every row in the
list as not yet counted. It then walks the list from the head to the
rebuild tail, reads each row, and for each live slot, one per cycle, hashes
the key in its own hash unit (``u_rehash``) and adds one at each index of
both filters. In the rebuild tail row only the slots filled before the
rebuild started are counted, because later inserts count for themselves. A
scan command stops the walk, and the walk resumes at the same slot when the
scan ends. The rebuild ends in the cycle in which the increment of the last
key counted by the walk is applied to the counters. Until then, also after
the walk has passed the rebuild tail, the bank flags every post, and rows
are not returned to the pool.

A removal during a rebuild subtracts one only if its entry was already
counted: its row is marked counted, or it is the row being walked and its
slot lies behind the walk. Otherwise only its valid bit is cleared, so a
live entry whose key shares a counter with it is never left unfindable.
A removal may subtract from a counter whose increment from the rebuild is
still in flight. The counter can then read one too low for a cycle, which
is safe only while every post is flagged, so the rebuild ends, and the
bank stops flagging every post, in the cycle after the last rebuild
increment has been written.

5 Bank
======

5.1 Rows and slots
------------------

A bank has 64 rows of eight slots. Entry index ``e = row * 8 + slot``
(9 bits) names a slot. The rows in use form a doubly linked list in arrival
order, from the head (oldest) to the tail. The tail is the fill row, whose
keys are in the staging row. Rows not in use are in the free pool, a
64-bit map from which the lowest free row is taken.

After a reset the fill row is row 0, the list holds row 0 alone, the pool
holds rows 1 to 63, and the staging row is empty.

A row returns to the pool only when all of its entries are gone, so the
capacity depends on the order in which entries leave. A bank holds 512
entries when they leave in arrival order, and at least 63 in any order
(one live entry in each written row, with an empty fill row). While no
bank can take an insert, ``ins_ready`` is low and ``STATUS.INSERT_STALL``
is set; a post with an all-ones mask removes the oldest entry and, in the
worst case, frees the head row.

5.2 Inserts
-----------

An insert lands in cycle 3 in slot ``staged`` of the fill row. The key
goes into the staging row, the descriptor and sequence go to the
descriptor store at entry ``e``, the valid bit of ``e`` is set, the bank's
live count rises, and both filters count the insert's indices.

When the eighth key has landed, the row write waits. It writes the staging
row into both key SRAMs at the fill row's address. Between scans it goes
in the next cycle. During a scan it takes one cycle of the scan, at most
once a scan. A row write that is still waiting goes before the next scan.
Once the row is written and the pool has a free row, the bank takes the
lowest free row as the new fill row, links it at the tail, sets ``staged``
to 0 and sends one ``credit_grant`` to the top.

The top holds eight insert credits for each bank, and eight more arrive
with each ``credit_grant``. It sends an insert only to a bank that holds a
credit. After a reset each bank's credit count is 8. Because ``ins_ready``
is a flop and credits are taken at allocation, ``ins_ready`` for the next
cycle is high only if the total credits, less one for an insert in the
ingress register and one for an insert accepted in this cycle, is at least
one. Every accepted insert then finds a bank in its cycle 1.

5.3 Post records
----------------

In a post's cycle 3 each bank reads its counters and, if it flags, pushes
a record of its tail onto its record queue: the fill row and the number of
slots filled before this cycle. A bank's records are in post order. A
record queue holds ten records, as many as the top's flagged-post queue.

5.4 Scans
---------

A scan command carries the post's key and mask. The bank pops the oldest
record and walks the list from the head, one row each cycle, to the
recorded tail row. Each row is read from the key SRAMs, or from the
staging row when it is the current fill row. Eight compare lanes test the
row's slots against the post's key and mask. A slot takes part when its
valid bit is set and, in the recorded tail row, when it lies below the
recorded count. The scan stops at the first row with a match, and takes
its lowest matching slot. The bank then reads that entry's descriptor and
sequence and reports hit, entry, key, descriptor and sequence. A scan that
reaches past the tail without a match reports a miss. A record that points
to no row (section 5.5) gives a miss at once.

The bank's scan hold ``H`` runs from the cycle in which the bank's input
register holds the scan command to the cycle in which its output register
takes the report. It is at most 70 cycles: 64 rows, one cycle lent to a
row write, two cycles of SRAM read and compare, and three of candidate
read and report.

=========================================  ======
Part of the scan hold                      Cycles
=========================================  ======
rows (63 written rows and the tail row)    64
row write lent                             1
key SRAM read and compare                  2
candidate read and report                  3
total                                      70
=========================================  ======

5.5 Removals and free rows
--------------------------

A removal command names the entry and its four filter indices. The bank
clears the valid bit, lowers its live count and subtracts one at each
index (section 4.4 during a rebuild). A row other than the fill row that
holds no live entry is returned to the pool while the bank is neither
scanning nor rebuilding, one row a cycle, lowest row first. Returning a row
unlinks it from the list. Every record, and the rebuild tail, that points
to that row then points to its predecessor with a count of 8, or to no row
when it was the head. The result of the pending scan is the same, because
the row held no live entry.

5.6 Sequence window guard
-------------------------

The top counts live entries by the top five bits of their sequence, in 32
buckets of 2,048 sequences. Let ``E`` be the sequence that the next insert
must carry. ``ins_ready`` is held low, and ``STATUS.WINDOW_STALL`` is set,
while bucket ``(E[15:11] - 16) mod 32`` or bucket ``((E + 1)[15:11] - 16)
mod 32`` holds a live entry. Every live entry then stays within 32,767
arrivals of every accepted insert. The guard is conservative by up to
2,048 arrivals: it may stall once the oldest live entry is 30,720 arrivals
old. The NIC drains the oldest entry with a post whose mask is all ones,
and in the ECO revision also of class zero, since mask bits 3:0 are ignored.

5.7 Bank ports
--------------

Every bank input is registered at the bank's input and every bank output
is driven by a flop. ``IW`` is the filter index width. The times are the
cycles in which a value is on the bank's pins, for a command on the pins in
cycle ``t``.

======================================  ======  ==========  ======================================================================
Port                                    Dir     Bits        Meaning
======================================  ======  ==========  ======================================================================
clk                                     in      1           core clock
reset_n                                 in      1           synchronous reset from the top's synchronizer, active low
scan_en, test_mode                      in      1           scan shift and test mode
scan_in, scan_out                       in/out  4           four scan chains; outputs are tied low until stitching
ins_valid                               in      1           an insert for this bank, landing in ``t + 1``
ins_key, ins_desc, ins_seq              in      64, 48, 16  the insert's fields
ins_cst_index_a, ins_cst_index_b        in      IW          the insert's cst filter indices
ins_cs_index_a, ins_cs_index_b          in      IW          the insert's cs filter indices
post_valid                              in      1           a post probe; the bank answers with ``flag`` in ``t + 2``
post_filter                             in      2           0 cst, 1 cs, 2 or 3 no filter
post_index_a, post_index_b              in      IW          the chosen filter's indices
scan_start                              in      1           start a scan for the oldest record; the report leaves in ``t + 1 + H``
post_key, post_mask                     in      64, 64      the scanned post's key and mask, with ``scan_start``
remove_valid                            in      1           remove an entry, applied in ``t + 1``
remove_entry                            in      9           the entry to remove
remove_cst_index_a, remove_cst_index_b  in      IW          its cst filter indices
remove_cs_index_a, remove_cs_index_b    in      IW          its cs filter indices
flag                                    out     1           the bank flags the post probed in ``t - 2``
report_valid                            out     1           one-cycle pulse: a scan has ended
report_hit, report_entry                out     1, 9        hit and entry; held until the next scan command
report_key, report_desc, report_seq     out     64, 48, 16  the candidate's fields; held likewise
credit_grant                            out     1           one-cycle pulse: eight more insert credits
rebuilding                              out     1           the bank's filters are being rebuilt
======================================  ======  ==========  ======================================================================

The top never sends ``scan_start`` and ``remove_valid`` to one bank in the
same cycle, and never sends a scan or removal command to a bank whose scan
has not yet reported. Inserts and post probes may arrive during a scan.

Every bank port is registered on both sides, so each path across a bank pin
runs from a flop of the top over the spine wire to a flop of the bank, or
back. The bank is closed alone against budgets at its pins, counted from
the mean clock arrival at its registers. The 1,000 ps cycle less 30 ps of
setup uncertainty leaves 970 ps, which is split at the pin: the top takes
500 ps for its clock to output and up to about 175 um of buffered spine
wire to the farthest bank, and the bank keeps 470 ps between pin and flop.
Outputs are split the same way. The hold budget is 0 ps, so hold repair at
the ports is done inside the bank. Each input is driven by
BUFx2_ASAP7_75t_R, and each output is loaded with 10 fF, about 50 um of
M4 to M6 wire at 0.18 fF/um up to the first top cell and one input pin. In
scan shift every bank port has 4 ns each way.

6 Top
=====

6.1 Allocation
--------------

The allocator sends each insert to the bank with the fewest live entries
among the banks that hold a credit, and to the lowest-numbered of those on
a tie. Live counts at the top are exact: they rise when an insert is
allocated and fall when the top sends a removal.

6.2 Post sequencing
-------------------

A post that no bank flags is written to the result queue in cycle 5 as a
miss. A flagged post enters the flagged-post queue of ten places, with its
key, mask, tag and the eight banks' flags. The post at the head of the
queue is served as follows.

1. A scan command goes to every bank that flagged it.
2. The top waits for a report from each of those banks.
3. The selector picks the oldest hit by sequence, over two cycles.
4. The answer is written to the result queue once the queue holds at most
   one answer at the start of a cycle. While the answer waits,
   ``post_ready`` is low, so the queue drains to that limit after at most
   eight answers have been taken at the result port.
5. For a hit, the entry's key, entry number and bank are registered in the
   removal stage, and in the next cycle a removal command with the hashes
   of that key goes to the bank that holds it.
6. The next post's scan commands leave one cycle after the removal
   command, never beside it. After a miss, which sends no removal, they
   leave one cycle earlier.

The removal stage puts the selector's pick and the removal hash, with its
index multiply, in different cycles. The answer and its removal take the
following cycles, counted from the cycle ``r`` in which the last report is
on the bank pins. An answer that waits for a place moves every later step
by its wait.

=====  =======================================================================
Cycle  Step
=====  =======================================================================
r      last report on the bank pins
r + 1  reports in the top's input registers, selector's order and winner
r + 2  selector's pick, answer written to the result queue
r + 3  answer on the result port when the queue was empty, removal stage
r + 4  removal command on the bank pins
r + 5  removal applied in the bank, next post's scan commands on the bank pins
=====  =======================================================================

On a block with no scan pending, a flagged post accepted in cycle 0 has its
scan commands in the banks' input registers in cycle 7 and its answer on
the result port in cycle ``H + 10``, where ``H`` is the longest scan hold
among its banks. When the next flagged post waits in the queue and the
answer finds a place, the next post's scan commands leave ``H + 6`` cycles
after those of a post that hit, and ``H + 5`` cycles after those of a post
that missed.

The result queue holds nine answers and has two write ports. A cycle-5 miss
is written ahead of a flagged answer of the same cycle, so a miss is always
on the result port in cycle 6 when the queue was empty. A flagged answer is
written only while the queue holds at most one answer at the start of the
cycle, so every post between acceptance and its cycle 5 still finds a
place. From the cycle after a flagged answer starts to wait for that limit
through the cycle in which it is written, ``post_ready`` is low, because
posts taken as fast as the result port drains would keep the queue above
it.

``post_ready`` is a registered output, set for the next cycle from
registered state and from this cycle's post acceptance only. The result
unit at the east edge takes ``res_ready`` into its occupancy register, so
no path from the result port's input budget crosses the die to
``post_ready``, and an answer taken at the result port in cycle ``t``
leaves the count in cycle ``t + 1``. ``post_ready`` is high in the next
cycle exactly while the core is out of reset, ``CTRL.POST_EN`` is 1, no
flagged answer waits for its place, the following terms add up to at most
nine, and the flagged-post queue likewise has room for every post in flight
and the next one.

================================================================  =======
Term                                                              Range
================================================================  =======
occupancy register of the result queue                            0 to 9
posts in cycles 1 to 4, and a post in cycle 5 that no bank flags  0 to 5
flagged answer written in this cycle                              0 or 1
post accepted in this cycle                                       0 or 1
post that may be accepted in the next cycle                       1
================================================================  =======

The ninth place holds the answer that the occupancy register still counts
in the cycle after it was taken. With ``res_ready`` high the rule admits the
same posts as eight places counted without that delay, so the block accepts
one post per cycle with at most four flagged posts waiting, except from the
cycle after a flagged answer starts to wait for its place through the cycle
in which it is written (step 4).

6.3 Register unit
-----------------

The AHB-Lite registers run on hclk. The control register reaches clk
through a four-phase request and acknowledge handshake with two-flop
synchronizers, and its value is held stable while the request is up.
Statistics are copied into snapshot registers in the clk domain when a
snapshot request arrives by the same kind of handshake, and the hclk side
reads them only while no request is up. A core reset clears the counters
but not the snapshot registers, because those are read on hclk at any time.
The hclk side returns zero for the statistics from the cycle it sees the
core reset until a snapshot started after the reset completes. Status bits
from the clk domain pass through two-flop synchronizers. The register map
is in the interface document (Gilding-UMQ Interface, section 4).

7 Memories
==========

The 32 macros are the platform's single-port SRAMs, without write mask.
Their timing views are typical only (218 ps clock to output, 50 ps setup
and hold), so every figure that rests on them is an estimate.

===========  ================  ============  ========  =====  =============
Role         Macro             Words x bits  Per bank  Total  Size (um)
===========  ================  ============  ========  =====  =============
keys         fakeram7_64x256   64 x 256      2         16     33.25 x 46.80
descriptors  fakeram_256x64    256 x 64      2         16     16.72 x 42.00
===========  ================  ============  ========  =====  =============

Key SRAM 0 holds slots 0 to 3 of a row and key SRAM 1 slots 4 to 7, at the
row's address. Descriptor SRAM ``e[0]`` holds entry ``e`` at address
``e[8:1]``, as ``{descriptor, sequence}``, so that consecutive inserts
alternate between the two. A descriptor write that meets a candidate read
in the same SRAM waits one cycle in the write buffer, and a read of the
buffered entry is answered from the buffer. Every SRAM output is registered
before any logic. Every SRAM sits behind a wrapper (``umq_key_ram``,
``umq_desc_ram``).

8 Sizing
========

FILTER_COUNTERS is 96, the lower end of the accepted range of 96 to 192.
The first synthesis of the bank in the flow gave 31,247 cells at 128
counters, 10,757 of them in the two filters, and the top about 18,400, so
the block came to about 268,000 cells against the 198,000 planned. Fewer
counters is the only step the range allows toward the plan's total, and
96 brings the estimate to about 246,000. The run record of the first
synthesis gives the counts. At 32 entries per bank a filter then flags
falsely about 24% of the time, against 16% at 128 counters.

9 Floorplan
===========

The top is 528.498 um by 249.48 um (131,850 um2). Banks 0 to 3 stand above
the spine from west to east in R0, and banks 4 to 7 below it in MX, so that
every bank's ports face the spine. The spine is 29.6 um high, the most that
the outline allows, because at 25 um the broadcast buses and the banks'
results overflowed its horizontal layers in global routing. Channels
between banks and to the die edge are 5 um and never over 10 um. Standard
cell rows stand only in the spine, the central channel below it and the
south edge channel, where the clock has taps. Inserts and posts enter on
the west edge within the spine's height, results leave on the east edge,
and AHB-Lite, clocks, resets and test ports are on the south edge at the
central channel. The top routes signals on M2 to M7.

A bank is about 110 um by 95 um, with standard cells at 50% of the core
area outside the macros at the start. The key SRAMs sit in the two corners
on the spine edge, KEY0 in MY and KEY1 in R0, with their pin edges facing a
central column that holds the staging row, the compare lanes and the
bank's ports. The descriptor SRAMs sit in the far corners, facing the
centre. Bank signals use M2 to M6. The third of the bank nearest the spine
is kept free of bank signals on M6 for the top's buses, and the bank's M6
straps there run at a wider pitch, so that at least a third of its M6
tracks stay free. Placement in the compare column is held below 60% to
leave room for hold repair and the ECO.

10 Power and clock
==================

A bank has M1 and M2 rails, M5 straps over the whole bank and the SRAMs'
M4 supply pins, and M6 straps, which are its supply pins. The top has M7,
M8 and M9 straps and joins the banks' M6 pins from M7. Static drop is held
to 1.0% in a bank and 2.0% at the top, 3% together, at 3 mW per SRAM.

The top is fed from the chip's bump array through its M9 straps. Each
rail's bumps lie on a 50 um square grid, the VSS grid offset by 25 um in x
and y from the VDD grid, with 16 um pads. Drop is judged with the array
centred on the die and every M9 strap of a rail under a pad fed at the
bump's centre.

clk enters at the south edge, runs up the central channel to the spine's
centre and is distributed along the spine as a balanced tree to the eight
bank clock pins and the top's registers. The top's tree allows for the
bank insertion delay that the banks' timing views give. Clock gates are
the platform's ICG behind a wrapper (``umq_clock_gate``), enabled in test
by ``test_mode`` or ``scan_en``.

10.1 Clock trunk
----------------

The top's clock tree is built in two parts. A trunk of fixed buffers,
placed by the clock tree step's own script before the tree builder runs,
carries clk from its pin to 16 taps along the spine, to three taps for the
registers south of the spine in the channels and to the eight bank clock
pins. The tree builder then completes only the nets below the taps. The stock tree
put the banks and the clock gates on one macro tree and spread the spine's
registers over 190 ps or more (Run: top clock tree, trials). The tables
of sections 10.1 to 10.4 were measured on the placed top of run 18, with a
spine of 25 um. The taller spine moves the trunk's centre line to
y = 124.74 um and changes the register counts per tap; the top as routed
is described in its run record (Run: top on the final bank views).

clk enters at the south edge in the central channel. Two buffers, about
60 um apart, carry it up the channel to the root at the spine's centre
(264.25 um, 122.58 um). The register trunk is a one-sided H-tree along the
spine. A head buffer beside the root drives one buffer 131.9 um to each
side, and each level below halves the distance, so that the 16 taps stand
32.96 um apart at the centres of 16 equal regions of the 527.4 um spine.
Every tap is reached through the same five buffers (head, three levels and
the tap) and 247.2 um of wire. The easternmost region holds no register,
so it has no tap, and the last level 3 buffer drives tap 14 alone.

Trunk buffers are BUFx16f_ASAP7_75t_L, placed FIRM on the free sites of
the spine rows nearest to their ideal positions, all within 2.6 um of
them. The trunk nets carry a non-default rule of double width and
spacing on M2 to M7, and repair is kept off them. The levels are as
follows. Arrivals are at the slow corner, midway between early and late,
from placement with the clock wires modelled on M5. They are estimates.

============  ===========  =====  ==============  ============  ============
Level         Cell         Count  Wire out, um    Stage, ps     Output, ps
============  ===========  =====  ==============  ============  ============
input 0       BUFx16f      1      61.2            34.9          34.9
input 1       BUFx16f      1      62.7            30.2          65.1
root          BUFx16f      1      1.8             28.1          93.2
head          BUFx16f      1      131.9 a side    34.0          127.2
level 1       BUFx16f      2      65.9 a side     59.2          186.3
level 2       BUFx16f      4      33.0 a side     36.9          223.2
level 3       BUFx16f      8      16.5 a side     27.5          250.8
tap           BUFx16f      15     0.6 to 6.8      21.6 to 28.7  268.0 to 279.7
============  ===========  =====  ==============  ============  ============

A stage is the delay from the previous level's output to this level's
output, its input wire included. A tap that drives eleven clock gates
comes 7 ps after one that drives its free buffer alone. The lead between
the register trunk and the bank branch is set after the tree (section
10.4), so no delay stage stands in the trunk before it.

The 288 registers more than 10 um south of the spine's band stand in the
central channel and in the channel along the south edge, below the lower
banks (y under 5.0 um). They form three regions: the central channel, and
the south edge west and east of the central channel's centre line. Each
region has its own tap at its registers' centroid, the central one on the
channel's centre line. A stem of three BUFx16f runs down the central
channel from the register trunk's head, 39.2 um apart, to the point on the
centre line from which the three taps' wires differ least (264.32 um,
5.07 um). Its last buffer drives the three taps over 23.2 um (west),
32.3 um (central) and 33.1 um (east). A register north of the spine and
clear of it stops the step, since no tap reaches it.

Stem and taps are as deep as the spine's taps, but their wires are
shorter, so one BUFx4 stage at the stem's first buffer brings the channel
taps to the spine taps. The channel branch's levels are as follows, with
the same conventions.

============  ===========  =====  ==============  ============  ============
Level         Cell         Count  Wire out, um    Stage, ps     Output, ps
============  ===========  =====  ==============  ============  ============
stem delay    BUFx4        1      0.4             44.6          171.7
stem 1        BUFx16f      1      39.2            23.1          194.8
stem 2        BUFx16f      1      39.2            25.3          220.1
stem 3        BUFx16f      1      23.2 to 33.1    29.9          250.0
tap           BUFx16f      3      1.1 to 2.0      25.6 to 26.2  275.6 to 276.2
============  ===========  =====  ==============  ============  ============

The regions' extents on the placed top are as follows. Tap 0, the largest
spine region, is given for comparison.

===========  =========  ================  ===============  =========  ===============
Region       Registers  x, um             y, um            Span, um   Farthest, um
===========  =========  ================  ===============  =========  ===============
channel      108        263.6 to 265.0    5.3 to 78.7      74.8       41.7
edge_west    61         228.7 to 263.8    0.7 to 4.5       38.9       21.8
edge_east    119        264.9 to 319.6    0.7 to 5.0       59.0       32.4
tap 0        591        1.3 to 33.5       109.5 to 136.5   59.1       29.6
===========  =========  ================  ===============  =========  ===============

The span is the half-perimeter of the registers' box, and the farthest
register is measured from the tap's placed cell.

10.2 Taps and clock gates
-------------------------

A register belongs to the tap region that holds the centre of its cell.
Each tap drives one short net to a free buffer beside it and to the clock
gates of its region, which are placed beside it too. The free buffer
drives the region's ungated registers, and each gate its gated registers
in the region. The tree builder gets the list of every free net and every
gated net (and hclk), 99 nets in all, and builds nothing above them. A
gated net left off the list would get no tree.

A clock gate (the ICG inside ``umq_clock_gate``) whose registers lie in
more than one region is cloned into each of them. The clone has the same
cell, the same ENA and SE nets, its CLK on that region's tap net, and the
region's registers on its own GCLK net. The original keeps the region that
holds most of its registers. Clones are named after the gate, and their
nets after the gated net, with ``_tap_N`` added. The 19 gates of the placed
top give 61 clones: the ten ``u_postctl`` place gates in taps 1, 2, 3, 6
and 7, its scan gate in those and in tap 8, and the eight ``u_result``
place gates in taps 11, 12 and 13. The smallest gated branch has two
registers.

The regions hold the following registers on the placed top. Spine taps
stand on the spine's centre line (y = 122.58 um), so only their x is
given.

=========  ==============  ========  =========  ==================
Tap        Centre, um      Free      Gated      Gates
=========  ==============  ========  =========  ==================
0          17.02           591       0          0
1          49.99           309       495        11
2          82.95           59        679        11
3          115.91          13        234        11
4          148.88          270       0          0
5          181.84          378       0          0
6          214.80          195       102        11
7          247.77          114       62         11
8          280.73          148       12         1
9          313.69          277       0          0
10         346.66          403       0          0
11         379.62          92        348        8
12         412.59          118       616        8
13         445.55          128       132        8
14         478.51          16        0          0
channel    264.32, 37.36   108       0          0
edge_west  243.99, 2.21    61        0          0
edge_east  294.37, 2.08    119       0          0
all                        3,399     2,680      80
=========  ==============  ========  =========  ==================

10.3 Branch balance
-------------------

The tree builder balances each listed net alone, so the free and gated
branches of a tap, and the taps among themselves, meet only as the trunk
left them. After the tree is built, and before timing repair, the tree
step measures the mean arrival of every branch over its registers at the
slow corner (rising clk, midway between early and late, placement
parasitics). The latest branch sets the target. Every branch that is
earlier by half a delay stage or more gets BUFx4 stages at its head: the
free buffer's input, or the clock gate's CLK. The branch with the widest
gap is filled one stage at a time, measured at the head's output, which
gives the stage delay used to count the stages of the others. The step
logs every branch's mean before and after.

The project's arrival report (``make top-clock-report``, one corner a
session) prints, for each tap, the count and the least, mean and largest
arrival of the free and the gated registers, and for each bank the pin's
arrival, the view's insertion, their sum and its distance to the top's
mean.

10.4 Bank branch
----------------

The bank clock pins stand in four columns, at the middle of each bank's
spine edge, 65.5 um and 196.4 um each side of the die's centre. A bank
head beside the root drives one buffer between each pair of columns
(133.4 um and 395.2 um), which drives one buffer per column on the
spine's centre line, which drives the north and the south bank pin
12.6 um away. Every pin is reached through the same three buffers after
the root, at 223.6 ps to 224.4 ps at the slow corner with the present
views.

A bank's registers are clocked at the pin's arrival P plus the insertion I
that the bank's timing view gives, taken as the middle of its rising
minimum and maximum clock tree paths. The top's registers are clocked at
their mean arrival R, and P + I must equal R. R is known only once the
tree is built and balanced, because the delay below the taps depends on
the clock gates, on the tree's depth below them and on the latest branch,
to which the balance brings every other. The lead is therefore set once,
in the tree step, after the branch balance (section 10.3). The step
measures P and R there at the slow corner, as the balance measures its
branches, and takes up the lag L = P + I - R with BUFx4 stages at the head
of the earlier side, one stage at a time until the lag left is under half
a stage. A positive L delays the register trunk at its head, which feeds
every spine tap and the channel stem, so every top register moves alike
and the balance holds. A negative L delays the bank head. Nothing inside a
bank is changed for it.

With T the taps' mean arrival, the two sides meet without a stage when
the top's registers come P + I - T after their taps. The figures are as
follows, at the slow corner, for the trial bank views that the top was
placed with and for the present ones.

=============================================  ============  ============
Figure, ps                                     Trial views   Present views
=============================================  ============  ============
Bank pin arrival P                             224.5         223.9
View insertion, least to largest               217.0, 275.9  205.9, 242.7
Insertion I                                    246.5         224.3
Taps T                                         275.3         275.3
Delay below the taps for no stage, P + I - T   195.7         172.9
=============================================  ============  ============

A top whose registers come later than that after their taps gets stages
at the bank head, and one whose registers come earlier gets them at the
register trunk's head. The tree step logs R and L before and after the
lead. The figures above are from the placed top with the trunk built and
no tree below the taps, so R and the stage count are not measured there.

The lead holds at the slow corner only. At the fast corner the top's
trunk keeps 0.62 of its slow delay, while the bank's insertion keeps 0.68
of it with the trial views and 0.65 with the present ones. If the tree
below the taps scales as the trunk does, the banks' registers then come
about 15 ps (trial views) or 6 ps (present views) later than the top's
mean at the fast corner.

11 Test
=======

Scan flops replace every flop but the reset synchronizers, by the project's
own script. Each bank has four chains with pins on its spine edge. The top
joins bank chain ``k`` of every bank, in bank order, ahead of its own clk
flops of chain ``k`` (``scan_in[k]`` to ``scan_out[k]``, k = 0 to 3), so
that each chain ends in a top flop beside the scan pins, and puts its hclk
flops on chain 4. The RTL's comment at the bank instances still gives the
earlier order, top flops first, as the RTL is frozen.

12 ECO
======

Traffic-class matching is delivered as an ECO on the routed banks. The
base bank receives the post's whole key, class included, and stores every
entry's class, so no pin changes. The ECO adds the post's class register
(four flops) and the class compare in the eight lanes, on existing clock
leaves and scan chains, within 2% of the bank's cells. Macros, pins, clock
tree and power grid stay frozen.
