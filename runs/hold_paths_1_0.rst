Hold paths of release 1.0 before repair
=======================================

Release 1.0 spent 5,121 hold-repair cells, most of them at scan inputs
(``hold_cells_1_0.rst``). The architecture plan (section "Release 1.1: scan
order and hold recovery") blames the scan order. This record reads the hold
paths that the repair was given, to confirm or correct that cause.

What was read
-------------

The database is release 1.0's clock tree stage before hold repair: the tree
stage script of release 1.1, which is 1.0's less the hold repair, run on
1.0's placement and its chains stitched by location. Its SHA-256 begins
be477aad (synthesized netlist 837a2d1b). It was read as ``flow/hold.tcl``
reads its input, in both modes at the slow and fast corners, on the
placement's wire estimate.

A script outside the project ran ``report_checks -path_delay min`` at
``func_fast`` and ``shift_fast``, one path per endpoint below the repair's
15 ps margin with the clock paths expanded, and the three worst per class
with ``-fields {slew cap fanout}``, in 25 s. The classes are the SI pins of
the 9,581 scan flops (every flop is one), the 2,525 signal inputs of the
macros, the D pins, and the rest (906 clock gate enables, output ports).

Counts
------

===========================  ===========  ===========  =========  ==========
class, fast corner           mode         below 15 ps  below 0    worst, ps
===========================  ===========  ===========  =========  ==========
scan-in, hops                shift        2,467        116        -26.41
scan-in, chain heads         shift        7            7          -31.35
SRAM inputs                  func, shift  808          199        -13.19
flip-flop data               func         166          97         -41.03
flip-flop data               shift        204          136        -48.42
other                        func, shift  0            0          +24.75
===========================  ===========  ===========  =========  ==========

The SI hold arc is unconditional, so ``func`` times the scan paths too
(2,468 hops and the same 7 heads). The 38 extra data pins in ``shift`` are
the register port crossings below. The worst of the rest is a clock gate
enable in ``u_input``, and the output ports pass by 56.7 ps or more.

Scan hops
---------

Of the 9,573 hops from flop to flop, 4,260 join two flops on one leaf
buffer, and 3 of these fall below the margin, none below zero. Of the 5,067
hops between flops under different clock gates, 2,400 fall below it and 114
below zero. The worst hop, and the median one of those below the margin,
with times at the flop pins in ps::

   worst    u_decoder/slot_stages[2]...second_half[9] -> u_combiner/read_word[253]
            launch 167.60  capture 216.55  split clkbuf_leaf_0_clk/Y
            uncommon 121.35 / 163.35, 9 stages each, CRPR 6.95
            clock-to-QN 34.23  wire 0.04  SI hold 8.69  slack -26.41
   typical  u_decoder/slot_stages[3]...first_quarter[44] -> slot_stages[4]...first_quarter[62]
            launch 167.33  capture 196.53  split clkbuf_4_4__f__10510_/Y
            uncommon 51.16 / 61.77, 4 stages each, CRPR 18.59
            clock-to-QN 35.78  wire 0.08  SI hold 3.71  slack 11.54

The typical hop splits inside the decoder trunk and reaches its flops
through different leaf buffers and inferred gates. The worst splits at the
root and ends in the combiner trunk, whose gate hangs one root buffer lower
than the decoder's and whose leaf buffers drive further buffers (the last,
``clkbuf_leaf_36__10511_``, takes 29.05 ps into 33 loads). That trunk's
flops are clocked from 165.6 to 187.5 ps early and 194.0 to 219.5 ps late,
against 164.9 to 175.5 and 193.5 to 204.5 ps in the decoder trunk. The
wire from QN to SI is 0.1 ps, so a hop's delay is its clock-to-QN alone.

==========================================  =============  =============
median of the hops                          0 to 15 ps     below 0
==========================================  =============  =============
hops                                        2,351          116
uncommon clock path, launch / capture       50 / 60 ps     121 / 148 ps
derate on the uncommon paths                5.5 ps         13.4 ps
nominal skew, capture minus launch          4.3 ps         14.9 ps
CRPR credit                                 19.1 ps        7.0 ps
clock-to-QN / SI hold time                  34.7 / 4.1 ps  36.2 / 6.6 ps
==========================================  =============  =============

Of the 116, 108 split at ``clkbuf_leaf_0_clk`` or ``clkbuf_leaf_1_clk``,
between two coarse gates, and 74 end under ``u_cg_combiner``. The 7 failing
chain heads start at ``scan_in`` ports, whose input delay counts from the
mean clock arrival (170.2 ps, a pin in ``u_mask``), and the worst head flop
(``spare_49_flop_a``, in the combiner trunk) is clocked at 206.2 ps.

SRAM inputs
-----------

The library asks 50 ps of hold at every input of all three masters, at
every slew, and the constraints leave that value without derate. Of the
808 pins below the margin, 783 are on ``fakeregfile_128x64`` (773 of them
``wdata_in``), 16 on ``fakeram_256x64`` (none below zero) and 9 on
``fakeram7_128x64``. Their median clock arrivals are 178.0, 169.7 and
174.0 ps at the launching flops and 214.3, 205.5 and 203.8 ps at the macro
clock pins. The worst path::

   u_combiner/write_data[385] -> u_combiner/u_bank_12/u_macro/wdata_in[1]
   launch 177.28  capture (wclk) 215.90  split clkbuf_leaf_8__10511_/Y, CRPR 21.76
   clock-to-QN 41.60  INVx2 20.39  wire 1.69  library hold 50.00  slack -13.19
   macro_clock_buffer_24 on clkbuf_leaf_11__10511_ (16 loads, 51.6 fF, 33.9 ps slew): 29.50

Flip-flop data
--------------

Of the 166 data pins below the margin in ``func``, 102 are fed from input
ports, 96 of them below zero (worst ``llr_data[3]`` into
``u_input/capture_llr[3]``). These ports count from the mean arrival at
170.2 ps, and the capture flops behind ``u_input/clockgate$_2`` are clocked
at 208.7 ps. Of the 64 fed from flops, 49 end in the combiner trunk (41
from ``u_mask/masked_*`` into ``u_combiner/accumulate_*``). One is below
zero, and its capture clock is late because of the trunk's spread::

   u_combiner/add_context[0] -> u_combiner/clip_context[0]
   launch 168.13  capture 214.47  split clkbuf_2_0__f__10511_/Y, CRPR 16.85
   uncommon 64.5 / 94.0 ps, nominal skew 21.6 ps  slack -0.75

Register port crossings
-----------------------

``func`` times no hold on the crossings. ``shift`` has none of its
exceptions and times 39 paths from ``reg_clk`` to ``clk`` (``access_wdata``
23, ``access_addr`` 14, ``access_write`` and ``u_request_sync/stage_1``)
and 33 back (``reg_rdata`` 32 and ``u_ack_sync/stage_1``). 38 of the first
are below zero, the 39th is at +16.9 ps, and the second pass by 75.1 ps or
more. The two clocks enter at their own ports, so there is no CRPR credit::

   u_regs/u_port/cross_addr[6] -> u_regs/access_addr[6]
   launch (reg_clk) 126.68  capture (clk) 209.79  CRPR 0.00
   clock-to-QN 41.98  OAI22x1 8.59  library hold 5.92  slack -48.42

Cause as found
--------------

The plan names the right hops: all but 3 of the hops below the margin join
flops under different gates or leaves. Its arithmetic does not hold for
most of them. On the typical failing hop, derate (5.5 ps) and uncertainty
(10 ps) come to 15.5 ps, far less than the 35.9 ps of clock-to-QN and wire.
That hop misses only the margin: the margin, the uncertainty and the SI
hold time leave a median of 8.8 ps for the clock paths, which derate on a
50 to 60 ps uncommon path and 4 ps of real skew use up. This is so for
2,351 of the 2,467. The 116 hops below zero split at the root and mostly end
in the combiner trunk, where real skew (median 15 ps, up to 28 ps) adds to
13 ps of derate. The trunk's spread also sets the worst flop-to-flop data
path and part of the SRAM clocks' lateness. The chain heads and the port
inputs depend on the port budgets, which a new scan order does not change.
The crossings are those that the design review (row T3) keeps timed in
``shift``, and the repair must pad all 38.

Not checked
-----------

Only the fast corner was read, on the placement's wire estimate, with one
path per endpoint. The database was taken as given, not rebuilt, and A1
was not read. No reordered netlist was timed, so what a tree-aware order
gains is inferred from the hops within one leaf, not measured.
