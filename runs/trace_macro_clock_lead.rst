Compact decoder SRAM clock lead
===============================

The decoder's three single-port SRAMs (``u_llr_mem_a`` and ``u_llr_mem_b``,
both ``fakeram_256x64``, and ``u_llr_mem_c``, a ``fakeram7_128x64``) are
clocked from the decoder's coarse gate ``u_cg_decoder`` through a branch of
their own. The branch has a root buffer and three spoke buffers beside the
gate and one buffer at each clock pin. It is built after the register tree
and is not balanced against it. The own clock-tree check takes a pin's lead
as the mean arrival at the trunk's flip-flops less the arrival at the pin.
On run 31, the compact A0, the check reads 129.2 to 143.1 ps at the slow
corner, against 114.5 to 124.5 ps on the release layout of the 800 MHz
grade. This record traces the difference on the release 1.3 layouts (release
commit b64839a, the build folder of its clean clone) from their reports and
from read-only timing queries. No layout was changed.

Two kinds of query were run on each level's final layout. The first was a
copy of the clock-tree check with added lines that print each macro pin's
arrival and the branch's arrival stage by stage. It uses the check's own
extraction and reproduces its figures exactly. The second was OpenROAD's
timer on the sign-off database with the sign-off ``SS.spef`` and
``constraints/func.sdc``. It walked the decoder trunk from the gate's
``GCLK`` to all of its flip-flops and ran ``report_checks -path_delay min
-format full_clock_expanded`` into each SRAM's ``we_in``. The hold check uses
the late capture clock, which is the arrival that the check reads.

Cause
-----

The check's own lines, from ``build/checks/clock_tree/final_slow.log`` and
``build/checks_compact/clock_tree/final_slow.log``::

   800 MHz:  clock_tree: slow decoder   5804 flip-flops, insertion 343.3 to 360.8 ps (mean 350.6), skew 17.5 ps, 3 macro pins 226.1 to 236.1 ps
             clock_tree: slow decoder macro lead 114.5 to 124.5 ps on 3 clock pins, window 0.0 to 160.0 ps: PASS
   compact:  clock_tree: slow decoder   5788 flip-flops, insertion 348.9 to 365.2 ps (mean 354.5), skew 16.3 ps, 3 macro pins 211.5 to 225.3 ps
             clock_tree: slow decoder macro lead 129.2 to 143.1 ps on 3 clock pins, window 0.0 to 160.0 ps: PASS

The lead grows because the SRAM pins come 10.8 to 14.6 ps earlier
and the trunk's mean comes 3.9 ps later. The clock reaches the gate 4.2 ps
earlier on the compact layout (``GCLK`` at 118.3 ps against 122.5 ps). This
is because the root wire from the clock buffer at the west pin to the buffer
that feeds the decoder gate is 95.8 um long instead of 121.5 um. That
part is common to the trunk and the branch, so it does not change the lead.
Below the gate, the lead grows by about half in each part. The trunk's
flip-flops take 8.1 ps more after the gate (228.1 to 236.2 ps), and the SRAM
branch takes 6.6 to 10.4 ps less.

The branch is shorter because the compact floorplan puts the SRAMs nearer the
gate at the die centre. The spoke buffers stand beside the gate, so each
spoke-to-pin feed crosses the whole distance alone on M6 and M7. The feeds
shrink from 92.9, 98.9 and 134.9 um (mem c, b, a) to 56.8, 80.4 and 97.8 um.
Each feed is then quicker, and the slew at the pin buffer falls from 41.5 to
60.8 ps to 24.0 to 38.8 ps, which takes another 2.6 to 6.3 ps off the pin
buffers. The compact layout gives part of this back at ``u_llr_mem_a`` only.
Its clock pin, near the top of the macro's west edge, faces the 13.4 um
column between bank 7 and the SRAM, and that column holds no rows. The pin
buffer ``macro_clock_buffer_34`` is placed by ``flow/cts.tcl`` at the pin,
and detailed placement moved it 23.5 um west to the end of the lane row
between banks 6 and 7. Its output net then runs 22.7 um on M6 back to the
pin, which costs 9.1 ps against 1.9 ps. In the 800 MHz layout all three pin
buffers stand within 2 um of their pins. The query's capture path into
``u_llr_mem_c``, from the gate down, on the 800 MHz layout and then on run
31::

   800 MHz:  2    4.6   72.0   48.4  122.5 ^ u_cg_decoder_u_cell/GCLK (ICGx1_ASAP7_75t_R)
             3    7.2   16.0   31.3  153.7 ^ macro_clock_root_1/Y (BUFx12f_ASAP7_75t_L)
             1   17.0   25.3   23.1  176.8 ^ macro_clock_spoke_8/Y (BUFx12f_ASAP7_75t_L)
             1   25.1   34.5   49.4  226.2 ^ macro_clock_buffer_32/Y (BUFx12f_ASAP7_75t_L)
                        26.1    1.7  227.9 ^ u_decoder_u_llr_mem_c_u_macro/clk (fakeram7_128x64)
   compact:  2    4.8   75.4   49.6  118.9 ^ u_cg_decoder_u_cell/GCLK (ICGx1_ASAP7_75t_R)
             3    7.1   15.9   31.8  150.7 ^ macro_clock_root_1/Y (BUFx12f_ASAP7_75t_L)
             1   10.3   18.6   21.7  172.3 ^ macro_clock_spoke_8/Y (BUFx12f_ASAP7_75t_L)
             1   25.1   33.2   38.0  210.4 ^ macro_clock_buffer_32/Y (BUFx12f_ASAP7_75t_L)
                        25.2    2.0  212.4 ^ u_decoder_u_llr_mem_c_u_macro/clk (fakeram7_128x64)

The trunk's flip-flops do not follow the gate. The tree builder balances
every register of ``clk`` to one latency, and the clock tree stage logs
(``build/flow/cts/log.txt`` and ``build/flow_compact/cts/log.txt``) give the
tree 323.7 to 335.7 ps on the 800 MHz layout and 321.1 to 336.4 ps on run
31. The target hardly moved while the gate came earlier, so the stages below
the gate had to carry more.
Both trunks have the same depth below the gate: five buffers and an inferred
gate on 5,119 flip-flops, and six buffers on the rest. The compact trunk is
sparser in its upper levels, though. Its second buffer drives 4 branches
instead of 9. The level that drives the inferred gates has 47 buffers instead
of 122, with nets of 37.5 um and 15.1 loads on average instead of 12.6 um and
5.6. The slew at the inferred gates' clock pins rises from 29.0 to 45.5 ps on
average. On the sign-off SPEF, averaged over all flip-flops, the level that
drives the inferred gates and the gates themselves add 12.5 ps, and the
second buffer, with its lighter load, gives back 6.0 ps. The decoder's
flip-flops also lie farther from the gate.
Their mean distance is 57.7 um against 50.6 um, their centroid is west of the
gate rather than east of it, and the leaf nets hold 9,813 um of wire against
8,197 um. The query's path to a decoder flip-flop at the trunk's mean, the
same register in both layouts::

   800 MHz:  9   50.5   64.1   38.4  190.8 ^ clkbuf_2_0_0__10510_/Y (BUFx12f_ASAP7_75t_L)
            11   24.9   35.3   51.1  241.9 ^ clkbuf_3_8__f__10510_/Y (BUFx12f_ASAP7_75t_L)
             6   14.4   34.8   39.6  281.6 ^ clkbuf_leaf_121__10510_/Y (BUFx6f_ASAP7_75t_L)
             1    2.4   40.5   41.4  323.0 ^ u_decoder_clockgate$_51/GCLK (ICGx1_ASAP7_75t_R)
             8    5.0   12.4   25.9  348.9 ^ clkbuf_0__10624_/Y (BUFx12f_ASAP7_75t_L)
                        12.4    0.2  349.1 ^ u_decoder_decisions_129_$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
   compact:  4   27.8   37.8   32.4  182.7 ^ clkbuf_2_0_0__10510_/Y (BUFx12f_ASAP7_75t_L)
            10   46.6   59.6   50.4  233.2 ^ clkbuf_3_3__f__10510_/Y (BUFx12f_ASAP7_75t_L)
            14   30.1   40.1   49.9  283.1 ^ clkbuf_leaf_43__10510_/Y (BUFx12f_ASAP7_75t_L)
             1    2.4   40.1   44.1  327.1 ^ u_decoder_clockgate$_51/GCLK (ICGx1_ASAP7_75t_R)
             8    6.9   14.4   26.7  353.8 ^ clkbuf_0__10624_/Y (BUFx12f_ASAP7_75t_L)
                        14.5    0.6  354.4 ^ u_decoder_decisions_129_$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The lead is thus a balanced trunk less an unbalanced branch, so it grows
whenever the SRAMs come nearer the gate. Run 31 brought them nearer, and its
tree builder also put 8.1 ps more into the trunk below the gate. None of these
lines shows a defect in the released 800 MHz level. Its branch is built as
``flow/cts.tcl`` intends, with every pin buffer at its pin, and its lead is
inside the window. The compact lead leaves 16.9 ps below the 160 ps ceiling.

Figures
-------

Arrivals are late, at the slow corner. Delays and slews marked (check) come
from the check's own extraction and the others from the sign-off SPEF. Wire
lengths and distances come from the final DEF.

==============================================  ===================  ===================
quantity                                        800 MHz release      compact, run 31
==============================================  ===================  ===================
lead, mem a / b / c (check)                     114.5 / 119.2 /      129.2 / 135.3 /
                                                124.5 ps             143.1 ps
SRAM clock pins, mem a / b / c (check)          236.1 / 231.3 /      225.3 / 219.2 /
                                                226.1 ps             211.5 ps
trunk flip-flops, mean (check)                  350.6 ps             354.5 ps
gate ``GCLK`` (check)                           122.5 ps             118.3 ps
root wire, west clock buffer to gate feed       121.5 um             95.8 um
branch, gate to pin, mem a / b / c (check)      113.6 / 108.8 /      107.0 / 100.9 /
                                                103.6 ps             93.2 ps
feed wire, spoke to pin buffer, mem a / b / c   134.9 / 98.9 /       97.8 / 80.4 /
                                                92.9 um              56.8 um
slew at pin buffer, mem a / b / c (check)       60.8 / 50.2 /        38.8 / 34.5 /
                                                41.5 ps              24.0 ps
mem a pin net, wire and delay (check)           0.8 um, 1.9 ps       22.7 um, 9.1 ps
trunk, gate to flip-flops, mean (check)         228.1 ps             236.2 ps
trunk buffers at the third and fourth levels    9 and 122            4 and 47
nets driving the inferred gates, mean           12.6 um, 5.6 loads   37.5 um, 15.1 loads
slew at inferred gate clock pins, mean          29.0 ps              45.5 ps
flip-flop distance to the gate, mean            50.6 um              57.7 um
leaf wire of the decoder trunk                  8,197 um             9,813 um
==============================================  ===================  ===================

The sign-off SPEF puts the SRAM pins 0.3 to 4.0 ps later than the check's
extraction (``u_llr_mem_a`` at 240.1 ps against 236.1 ps on the 800 MHz
layout), and the trunk's mean 1.5 ps earlier on the 800 MHz layout. The
split below the gate agrees within 1 ps (trunk +8.9 ps against +8.1 ps).

Not checked
-----------

* The fast corner was read only from the check's logs (a lead of 56.9 to
  65.3 ps on the 800 MHz layout and 67.0 to 78.5 ps on run 31). It was not
  traced stage by stage.
* The 900 MHz layouts were not compared, so nothing here speaks for or against
  that level.
* The reports do not show why the tree builder made the compact decoder
  trunk's upper levels sparser, or why the decoder's flip-flops lie farther
  from the gate. The narrower middle band of the compact floorplan is a
  likely reason for the spread, but it is not shown.
* No layout was changed, so no part of the split was confirmed by a rebuild,
  for example with a row beside ``u_llr_mem_a``'s clock pin.
* The queries used the platform's slow libraries, as the check does. Sign-off
  timing reads its own copies of the sequential libraries, whose clock pin
  loads were not compared.
