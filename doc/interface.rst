.. ==========================================================================
.. interface.rst : Gilding-UMQ ports, registers and transfer rules
.. ==========================================================================

=====================
Gilding-UMQ Interface
=====================

1 Ports
=======

The block ``umq`` has the following ports. Stream ports are on clk, AHB-Lite
ports on hclk.

======================  =====  =====  ================================================
Port                    Dir    Bits   Meaning
======================  =====  =====  ================================================
clk                     in     1      core clock, 1.0 GHz
rst_n                   in     1      core reset, asynchronous, active low
hclk                    in     1      fabric clock, 500 MHz, asynchronous to clk
ahb_hresetn             in     1      fabric reset, synchronous to hclk, active low
ins_valid               in     1      insert offered
ins_ready               out    1      insert accepted when both are high at a clk edge
ins_key                 in     64     entry key (specification, section 1.1)
ins_desc                in     48     buffer descriptor, returned with a hit
ins_seq                 in     16     arrival sequence, one more than the last accepted insert's
post_valid              in     1      post offered
post_ready              out    1      post accepted when both are high at a clk edge
post_key                in     64     post key
post_mask               in     64     ignore mask, a bit at 1 ignores that key bit
post_tag                in     8      returned on res_tag
res_valid               out    1      answer offered
res_ready               in     1      answer taken when both are high at a clk edge
res_hit                 out    1      1: the fields below are the removed entry's
res_tag                 out    8      the post's post_tag, arbitrary for a flagged post in test mode (section 5.2)
res_key                 out    64     entry key on a hit, 0 on a miss
res_desc                out    48     entry descriptor on a hit, 0 on a miss
res_seq                 out    16     entry sequence on a hit, 0 on a miss
ahb_hsel                in     1      AHB-Lite select
ahb_haddr               in     12     byte address; bits 1:0 are ignored on reads and writes (0x005 addresses CTRL)
ahb_htrans              in     2      transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite              in     1      1 for a write
ahb_hsize               in     3      ignored; every access is a word access
ahb_hwdata              in     32     write data, in the data phase
ahb_hready              in     1      the bus is ready; an address phase is taken only when high
ahb_hreadyout           out    1      always high: no wait states
ahb_hrdata              out    32     read data, in the data phase
ahb_hresp               out    1      always 0 (OKAY)
scan_en                 in     1      scan shift enable
test_mode               in     1      test mode: clock gates on, reset synchronizers bypassed
scan_in                 in     5      chains 0 to 3 on clk, chain 4 on hclk
scan_out                out    5      chain outputs
======================  =====  =====  ================================================

2 Streams
=========

2.1 Handshake
-------------

Each stream is a valid/ready pair. A transfer happens at a clk edge when
``valid`` and ``ready`` are both high. ``ins_ready``, ``post_ready`` and
``res_valid`` are driven by flops. The NIC may raise ``valid`` at any time
and must hold it and its data until the transfer. ``ready`` may fall
without a transfer. The block holds ``res_valid`` and the answer until the
answer is taken.

2.2 Inserts
-----------

``ins_ready`` is low while any of these holds:

* the core is in reset, or ``CTRL.INSERT_EN`` is 0;
* the banks' insert credits could not cover the inserts already accepted
  and the next one: the block is full, or no bank has a free slot in its
  fill row and a free row (specification 5.1: the capacity is 4,096 when
  entries leave in arrival order and at least 504 in any order), and
  ``STATUS.INSERT_STALL`` is set;
* the sequence window guard stalls (specification, section 5.6).

Otherwise the block takes one insert per cycle.

2.3 Posts and answers
---------------------

Every accepted post gets exactly one answer. ``post_ready`` is low while the
core is in reset or ``CTRL.POST_EN`` is 0, while the flagged-post queue or
the result queue could not take every post already accepted, or while a
flagged answer waits for the result queue to hold at most one answer, and
high otherwise. The result
queue holds nine answers. ``post_ready`` takes account of ``res_ready`` one
cycle late, so a place that an answer frees at a clk edge can raise
``post_ready`` at the following edge at the earliest (specification,
section 6.2). A post that
no bank flags is answered as a miss with ``res_valid`` high in the sixth
cycle after its acceptance when no earlier answer waits, and within eight
cycles when ``res_ready`` has been high in every cycle from eight cycles
before its acceptance. Flagged posts
are answered in acceptance order among themselves, and may be overtaken by
later unflagged posts.

A hit returns the oldest matching live entry (specification, sections 1.1
and 1.2) and removes it. A miss returns ``res_hit`` = 0 with key,
descriptor and sequence at 0.

3 Where requests meet
=====================

The following table gives the outcome wherever two requests meet on one
entry, bank or register.

==============================================  ===============================================================
Case                                            Outcome
==============================================  ===============================================================
insert and post in the same cycle               the post does not see the insert
insert in cycle ``t``, post in ``t + 1``        the post sees the insert
two posts that match one entry                  the earlier post gets it; the later one gets the next oldest match or a miss
a removal and a later post                      the later post never sees the removed entry
an unflagged post behind a flagged post         the unflagged post may be answered first; it is a miss in either order
a row write and a scan in one bank              the write takes one cycle of the scan, at most once a scan; the scan's result is unchanged
a rebuild and a removal in one bank             the valid bit clears at once; the counters fall only for an entry the rebuild has counted
a rebuild and a post                            the bank flags the post and scans it; the rebuild resumes afterwards
an insert and a full bank                       the insert goes to another bank; with every bank full, ``ins_ready`` is low
a candidate read and a descriptor write         the read goes first; the write waits one cycle in the buffer; a read of that entry is answered from the buffer
two AHB writes to CTRL in a row                 both are taken; the core ends with the second value
an AHB write to CTRL during a core reset        the value is kept and sent to the core once its reset ends
an AHB read of statistics during a core reset   it returns 0, and ``STATUS.CORE_RESET`` is 1
the first AHB transfer after ahb_hresetn rises  it is taken in its first address phase
the first stream transfer after a core reset    it is taken as soon as ``ins_ready`` or ``post_ready`` is high, once CTRL has reached the core
rst_n asserted in mid-traffic                   transfers up to the edge at which the ready outputs fall were made before the reset and are dropped with every entry; none is taken after that edge
==============================================  ===============================================================

4 Registers
===========

The registers are 32 bits wide at word addresses. Reads of unlisted
addresses return 0 and writes to them are ignored. Every response is OKAY
with no wait states. Fields marked "snap" hold the values of the last
snapshot.

=======  =============  ======  ===========  =========================================================
Offset   Name           Access  Reset        Fields
=======  =============  ======  ===========  =========================================================
0x000    ID             RO      0x554D5100   block identifier
0x004    CTRL           RW      0x00000003   [0] INSERT_EN, [1] POST_EN, [2] FILTER_BYPASS, [31:3] read 0
0x008    STATUS         RO      --           [0] CORE_RESET, [1] WINDOW_STALL, [2] SEQ_ERROR, [3] REBUILDING, [4] CTRL_BUSY, [5] SNAP_BUSY, [6] INSERT_STALL
0x00C    SNAPSHOT       WO      --           a write of any value takes a snapshot of the statistics
0x010    INSERT_COUNT   RO      0 (snap)     inserts accepted since the core reset, modulo 2^32
0x014    POST_COUNT     RO      0 (snap)     posts accepted, modulo 2^32
0x018    HIT_COUNT      RO      0 (snap)     hits answered, modulo 2^32
0x01C    FLAGGED_COUNT  RO      0 (snap)     posts that some bank flagged, modulo 2^32
0x020    LIVE_COUNT     RO      0 (snap)     live entries, 0 to 4,096
=======  =============  ======  ===========  =========================================================

The status bits have the following meaning.

=============  ===========================================================================
Bit            Meaning
=============  ===========================================================================
CORE_RESET     the core is in reset; statistics read 0
WINDOW_STALL   the sequence window guard holds ``ins_ready`` low
SEQ_ERROR      an accepted insert broke the sequence rule; cleared by a core reset
REBUILDING     some bank is rebuilding its filters
CTRL_BUSY      a CTRL value is on its way to the core, also from a core reset until CTRL has reached the core again
SNAP_BUSY      a snapshot is being taken; the statistics registers may change
INSERT_STALL   no bank can take an insert; drain with a post whose mask is all ones (class zero in the ECO revision)
=============  ===========================================================================

A value written to CTRL reaches the core through a handshake while clk
runs, within 12 hclk cycles of the write's data phase, also when the
handshake of an earlier CTRL write is still in flight. The core's copy of
CTRL resets to zero with the core, so after a core reset both ready outputs
stay low until the register's value arrives again, within about 10 hclk
cycles of the reset's end.

A snapshot completes within 6 hclk cycles from an idle handshake and within
15 when an earlier snapshot is still in flight. Software writes SNAPSHOT,
waits for ``SNAP_BUSY`` to clear, then reads the statistics. They read 0
while ``SNAP_BUSY`` is set, and after a core or fabric reset until a
snapshot started after the reset completes. Each count moves within two clk
cycles of its event. An insert or post counts at its acceptance, a flagged
post in its cycle 5 and a hit when its answer is taken at the result port.
A live entry counts from its insert's acceptance until its removal command
leaves the top. After a fabric reset no handshake starts until the core's
acknowledge of any earlier request has been seen low, which needs clk
running, and ``SNAP_BUSY`` stays set meanwhile.

5 Test ports
============

5.1 Scan shift
--------------

In mode shift ``scan_en`` and ``test_mode`` are 1, both resets are
inactive and both clocks run at 100 MHz. Chains 0 to 3 shift on clk and
chain 4 on hclk. The ASAP7 scan flop has an inverting output, so a chain
may invert; the chain order and polarity are written by the stitching
script. In mode func both test inputs are 0.

5.2 Test mode with scan_en low
------------------------------

While ``test_mode`` is 1 and ``scan_en`` is 0, as in the capture cycles of
a scan test, the flops take their functional inputs and ``rst_n`` reaches
the core without its synchronizer. The clock gates are all open, so a
register behind a gate loads at each clk edge and keeps no value from one
cycle to the next. In each bank these are the staging row, the data
registers of the key and descriptor SRAMs and the scan key. At the top
they are the flagged-post queue, the scan port register and the result
buffer. The block does not match in this mode.

Test mode is entered only with the block idle, that is with no insert or
post in flight, every answer taken and ``STATUS.REBUILDING`` clear. No
insert is offered in test mode. Posts in test mode are accepted at least 80
cycles apart, and the block returns to mode func no sooner than 80 cycles
after the last of them. With ``res_ready`` high each such post is answered
as the following table gives, and it removes no entry.

==================  =================================================================
Post                Answer
==================  =================================================================
no bank flags it    a miss, ``res_valid`` high in the sixth cycle after its
                    acceptance, as in mode func
some bank flags it  a miss with an arbitrary ``res_tag``, ``res_valid`` high in the
                    tenth cycle after its acceptance, whatever the banks' scans find
==================  =================================================================

After test mode, entries in rows already written to the key SRAMs are kept.
Keys in the staging rows are lost, and an entry whose staged key was lost is
read, matched and removed as whatever key its slot then holds. Each bank
that holds a live entry rebuilds its filters on the keys as they then read
(specification, section 4.4). ``STATUS.REBUILDING`` is set from the end of
test mode until those rebuilds end, and from the cycle after test mode ends
every bank that holds a live entry flags every post until its rebuild ends.
