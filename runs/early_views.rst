.. ==========================================================================
.. early_views.rst : early timing views of the bank and the top
.. ==========================================================================

==========================================
Early timing views of the bank and the top
==========================================

Cause
=====

The bank's and the top's timing views are written by
``write_timing_model``, which gives each output one clock-to-output arc
from its latest path and each input a hold constraint at the boundary's
clock slew. Hold timed on them across the bank pins read up to about
40 ps optimistic against flat timing (run 31), and the closing rounds of
the top mended it with delay cells where flat timing failed. The chip
would integrate the top from its own view with the same optimism at the
top's outputs.

Fix
===

An early view is now written beside each late one (``umq_bank_CORNER_min.lib``,
``umq_CORNER_min.lib``), read as the minimum library. The bank's early
view of a corner has a session of its own, which writes the late view
again as its template, so that the top's flow, which reads the late views
only (``make bank-views-late``), does not wait for it.
It is the late view with its clock-to-output and combinational tables
replaced by the earliest arrivals of flat timing in the same session, and
its hold constraints by the requirement of each input's shortest path to
a register. Both are tabulated against the slew at the clock pin. The
pin is driven by a ladder of driving cells and extra loads, since an
ideal ramp at the pin (``set_input_transition``) made OpenSTA add the
whole wire's slew degradation (26 ps on the bank's clock net, against
11 ps behind a BUFx2), which put the clock-to-output delays up to 10 ps
later than behind a driver of the same slew (trial on the bank's clock
tree database with estimated parasitics).

Three further effects made the first versions optimistic against flat
timing of the bank alone, each found by the comparison below and each
mended on the early side:

* The clock-to-output delay counted from the clock edge at the port held
  the driving cell's delay, which a driver outside also gives. It now
  counts from the early arrival at the first cells behind the clock pin.
* The hold constraints counted from the same cells left out the clock
  pin's wire (5.8 ps optimistic at FF). They now count that wire at its
  Elmore delay from an ideal source.
* ``write_timing_model`` gives each input pin the largest capacitance of
  its net with wire, so the driver outside came out slower on the view
  than in flat timing. The early view gives a data pin no capacitance and
  the clock pin its net's least capacitance (9.36 fF at FF against the
  late view's 11.50 fF).

Each view is read back by ``make bank-views-min-check`` under a wrapper
at every point of its tables. On the closed bank (``make bank-close`` in
the main build, views written with ``make -j 3 bank-views
VIEWS_THREADS=1`` in 19.5 min)::

    PASS early_figures 18396 clock to output, 6084 hold and 0 combinational points
    PASS early_clock_to_output 18396 of 18396 points no later than flat, least margin 0.000 ps
    PASS early_hold 6084 of 6084 points no smaller than flat, least margin 0.000 ps
    EARLY VIEW CHECK PASS

The same at every corner. ``make bank-views-min-check-fault``, which
gives the late fast view as the early one, fails as it must::

    FAIL early_clock_to_output 789 of 18396 points no later than flat, least margin -53.579 ps
    FAIL early_hold 0 of 6084 points no smaller than flat, least margin -57.658 ps

Hold on the views against flat hold
===================================

``make bank-hold-views`` times the bank alone twice under its functional
constraints, read before the tree so that both sessions count the port
budgets from the clock port: once as its netlist and SPEF, and once as
its late and early views under a wrapper. Every path across a pin is
judged at the pin. An input's hold slack then reads about minus the
bank's clock insertion, and only the difference between the two sessions
matters. The following table gives the worst twenty pins at FF.

================  ========  ==========  ==========  =============
Pin               Dir       Views (ps)  Flat (ps)   Views - flat
================  ========  ==========  ==========  =============
ins_desc[39]      input     -176.53     -152.64     -23.89
ins_desc[35]      input     -174.55     -147.73     -26.83
ins_key[22]       input     -153.33     -150.45     -2.89
ins_key[16]       input     -153.12     -150.09     -3.03
scan_start        input     -152.88     -150.07     -2.81
ins_key[51]       input     -152.84     -150.08     -2.76
ins_key[14]       input     -152.74     -149.83     -2.90
ins_key[58]       input     -151.88     -148.84     -3.04
ins_key[59]       input     -151.57     -148.61     -2.96
ins_key[62]       input     -151.26     -148.29     -2.97
ins_key[57]       input     -150.93     -147.89     -3.04
ins_key[12]       input     -150.88     -148.05     -2.83
ins_key[49]       input     -150.74     -147.93     -2.81
ins_key[30]       input     -150.66     -147.23     -3.43
post_valid        input     -150.61     -147.60     -3.01
ins_key[6]        input     -150.54     -147.52     -3.02
ins_key[61]       input     -150.49     -147.26     -3.23
ins_key[63]       input     -150.49     -147.67     -2.81
ins_key[54]       input     -150.21     -147.14     -3.07
ins_key[31]       input     -149.59     -146.79     -2.80
================  ========  ==========  ==========  =============

The following table gives the range of views less flat over the 338
inputs and 146 outputs that are timed, before (the late view read as the
minimum library, ``make bank-hold-views-fault``) and after. Ten pins are
untimed in both sessions: ``scan_en`` and ``test_mode``, held by case
analysis, and ``post_key[3:0]`` and ``post_mask[3:0]``, which the base
bank does not read.

===============  =========  ====================  ====================
Views            Corner     Inputs (ps)           Outputs (ps)
===============  =========  ====================  ====================
Late as minimum  FF         +15.08 to +29.58      +16.44 to +23.87
Early            SS         -49.60 to -3.32       -4.78 to -2.04
Early            TT         -34.58 to -2.89       -4.29 to -2.25
Early            FF         -26.83 to -2.61       -4.27 to -2.44
===============  =========  ====================  ====================

Hold on the early views is never more optimistic than flat hold at any
pin, and the verdict reads::

    HOLD_VIEWS PASS bank slow worst views -273.88 ps, largest views-flat -2.04 ps;
    bank typical worst views -210.29 ps, largest views-flat -2.25 ps;
    bank fast worst views -176.53 ps, largest views-flat -2.44 ps

The pessimism that is left is about 2 ps to 5 ps at most pins. The
largest is at pins whose first cell stands far from the pin:
``ins_desc[35]`` carries 12.9 fF to ``input61``, 22.4 ps behind its
driver at FF, and that wire is left out of the constraint while the
view's pin has no capacitance. The fault run fails as it must, with all
484 timed pins more optimistic on the late view.

Not checked
===========

No routed top exists in this build, so the top's early views (``make
top-views``) and ``make top-hold-views TOP_HOLD_RESULTS=DIR`` were not run
on the design. The early-view procedures and ``scripts/hold_views.tcl``
at the top level ran only on a small test block of eight copies of a
three-flop bank, where the top-level comparison passed with the views
0.16 ps to 7.1 ps below flat. The combinational arcs that the top's view
may carry (from ``rst_n``) are handled by the writer but were timed only
on that block. The view sessions take about 19 min for all three corners
on three threads, against a few minutes for the late views alone.
