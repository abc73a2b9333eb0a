.. ==========================================================================
.. integration.rst : notes for placing Gilding-UMQ in the NIC
.. ==========================================================================

===============================
Gilding-UMQ Integration Notes
===============================

1 Block
=======

Gilding-UMQ is delivered as one hardened block ``umq`` with eight copies of
the hardened partition ``umq_bank`` inside. The NIC places two blocks, one
per port. The ports, registers and transfer rules are in the interface
document (Gilding-UMQ Interface), and the behaviour in the specification
(Gilding-UMQ Block Specification).

2 Clocks and resets
===================

clk runs at 1.0 GHz and hclk at 500 MHz, with no phase relation. Both must
run whenever either reset is released, because the control register reaches
the core through a handshake on both clocks.

The following sequence brings the block up.

1. Hold ``rst_n`` and ``ahb_hresetn`` low together for at least four hclk
   cycles with both clocks running.
2. Release ``ahb_hresetn`` on an hclk edge and ``rst_n`` at any time.
3. ``ins_ready`` and ``post_ready`` rise once the control register's reset
   value (both streams enabled) has reached the core, within about ten hclk
   cycles.

A core reset alone needs ``rst_n`` low for at least four clk cycles. It
drops every entry and every pending post, so the NIC must treat every post
without an answer as lost and repost it after the reset.

3 Stream timing
===============

The port budgets count from the mean clock arrival at the block's port
registers. The following table gives the time the block leaves to the NIC
in mode func.

=====================================  =========  =============
Ports                                  Direction  Budget
=====================================  =========  =============
ins_*                                  in         450 ps
post_*, res_ready                      in         500 ps
res_*, ins_ready, post_ready           out        550 ps
ahb_*                                  in, out    900 ps (hclk)
=====================================  =========  =============

Every port is timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load. The
stream outputs come from flops, and ``ins_ready``, ``post_ready`` and
``res_valid`` change only on clk edges, also when ``rst_n`` falls.

4 Sequence numbers
==================

``ins_seq`` must rise by exactly one with every accepted insert. A break
sets ``STATUS.SEQ_ERROR`` and voids the oldest-first order. When
``STATUS.WINDOW_STALL`` or ``STATUS.INSERT_STALL`` is set, the NIC drains
the oldest entry with a post whose mask is all ones (and, in the ECO
revision, whose class is zero).

5 Physical
==========

The top is about 465 um by 232 um in ASAP7, with the stream ports on the
west and east edges within the spine's height and AHB-Lite, clocks, resets
and test ports at the south edge. Signals use M2 to M7, and the block's
supply straps are on M7 to M9. Static drop is budgeted as 2.0% in the top
and 1.0% in each bank, 3% together, at 3 mW per SRAM. The figures of the
current layout, and what is still open, are in the README and the run
records.

6 Test
======

In mode shift ``scan_en`` and ``test_mode`` are 1, both resets are
inactive, and both clocks run at 100 MHz. Chains 0 to 3 shift on clk and
chain 4 on hclk. The SRAM chip enables are off while ``scan_en`` is high.
The reset synchronizer's two flops are not on a chain.
