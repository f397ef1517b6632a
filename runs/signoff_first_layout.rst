First sign-off of the routed block
==================================

The first whole sign-off run took the first layout that routed clean (no
router marker, run 5) through every check in 31 minutes on eight jobs. It
ended in ``SIGNOFF FAIL``. Four of the failing checks were the layout's, and
they were mended in two more layouts (runs 7 and 8), each judged again with
``--only`` on the layout, timing, decks and netlist checks in 23 to 24
minutes. The others belong to the RTL, the testbench or the sign-off
configuration and are listed at the end.

Power grid: drop and V6 spacing
-------------------------------

::

   fail drop/VDD: 3.1673 % (at most 2), 22.2 mV at u_decoder/u_llr_mem_c/u_macro (177.724, 89.472)
   fail drop/VSS: 2.4527 % (at most 2), 17.2 mV at u_combiner/u_bank_10/u_macro (43.054, 17.664)
   fail rule/V6.S.1-2-3: 3793 of 'Min. spacing between V6 : 45nm' at (155.41, 62.76) ...
   fail rule/M7.W.2: 6 of 'Max. horizontal width of M7 : 640nm' at (93.58, 62.64) ...

The drop map had one shape: about 17 mV on VDD over the whole north bank band
and on VSS over the whole south band, and under 5 mV in the middle. The grid
joined the M6 mesh straight to the M8 straps, but both run east-west, so they
met only where an M6 line happened to lie under an M8 strap of the same net.
That held for three of the ten straps of each net, at y = 19, 63 and 106 um
for VDD and 37, 80 and 124 um for VSS, which left the north band far from any
VDD joint and the south band far from any VSS joint. The same joints were the
via stacks that broke the V6 spacing and the M7 width rules.

M7 straps (0.544 um, 14.4 um pitch) now join M6 to M8, with V6 cuts at a pitch
of 0.34 by 0.08 um. Both DRC rules are clean, and the drop fell to 0.81% on
VDD and 1.15% on VSS, at the same workload power.

Hold in the shift mode
----------------------

::

   fail hold/shift/SS: -0.090516 ns (at least 0), u_regs/u_port/cross_addr[9]$_DFFE_PP_/QN
        to u_regs/access_addr[9]$_DFFE_PP_/D; 38 of 20320 endpoints miss

The shift mode times ``clk`` and ``reg_clk`` as one clock, so the register port
crossings, which the functional mode leaves out of hold, are timed there. The
``reg_clk`` tree is about 170 ps shorter than the ``clk`` tree at the slow
corner. The flow had repaired hold in the functional mode alone, with
``scan_en`` freed for the scan paths. It now loads both modes at the slow and
fast corners and repairs all four together, which padded the 38 crossings and
leaves the scan paths covered by the shift constraints themselves.

Slew and port buffers
---------------------

::

   fail slew/func/SS: 29 pins over; worst _077038_/D 0.343 ns (at most 0.32)
   fail port_buffers: 110 ports meet logic with no buffer or pad between

The 29 pins were the output of one INVx1 behind the kept
``tie_agree_first`` net and its 28 loads. The net is constant, so repair
passed it by, but sign-off still checks its slew. The clock tree stage now
gives the driver of such a net the x3 size once it has more than 16 loads.

The placement stage now buffers every port, with ``scan_en`` and ``test_mode``
freed from their case values for it. Only the 11 inputs that the RTL does not
read are left without a buffer, and sign-off accepts them.

The next run then failed slew on the ``scan_en`` tree (11 pins at 334 ps),
which is constant in both modes and so also passed by repair after placement.
The clock tree and routing stages now repair slew with ``scan_en`` freed and
with 10% of every limit kept in hand.

Figures
-------

=============================  ===========  ===========  ===========
figure                         run 5        run 7        run 8
=============================  ===========  ===========  ===========
setup slack, func, slow        +123.6 ps    +80.8 ps     +81.3 ps
hold slack, func, fast         +13.0 ps     +13.6 ps     +12.2 ps
hold slack, shift, slow        -90.5 ps     +34.6 ps     +34.4 ps
slew violations (slow)         29           11           0
ports without a buffer         110          0            0
static drop VDD / VSS          3.17/2.45%   0.81/1.15%   0.81/1.15%
DRC (judged rules)             3,799        0            0
router markers                 0            0            0
cell area                      8,056 um2    8,114 um2    8,111 um2
clock skew, registers          25 ps        33 ps        33 ps
clock slew at typical          39.6 ps      40.3 ps      40.3 ps
power at the workload          43.7 mW      43.8 mW      43.8 mW
=============================  ===========  ===========  ===========

Run numbers are those of ``runs.rst``. Run 8 passed every check that it ran:
the layout, timing, decks and netlist groups. ``make layout`` rebuilds its DEF
byte for byte. The GDS merge wrote a time stamp into the file until then, so
it now writes none, and DRC and LVS were run again on the GDS without it.

Not the layout's
----------------

These failed in the first run and were not touched by the layout work:

* ``gatesim``: ``test=core_reset,phase=2.35`` failed on the synthesized
  netlist as well as the final one (``read 0008 gave 00c7ff18, expected
  0007ff18``), so it came from the RTL or the testbench. The testbench has
  since changed, and gatesim then passed all 24 runs on the netlists of run 8.
* ``structure``: 11 unread inputs (``reg_addr[1:0]`` and nine ``reg_wdata``
  bits) not listed under ``[[allow]]``. The configuration has since listed
  them.
* ``crossings``: the register port crossings had no ``[[crossing]]`` entry.
  The configuration has since listed them.
* ``record``: ``runs/signoff.csv`` has no row yet. It needs a whole run with
  ``--record``.

The macros have a typical view only, so every slack through them is an
estimate, and the DRC deck ran on 57 of the die's 285 windows.
