Trial netlist to placement
==========================

The first synthesis of the full RTL at LIST_SIZE = 8 gave 43,652 cells
(43,565 logic cells as sign-off counts), 9,155 registers and 6,584 um2 of
standard cells, with an estimate of about 53,700 placed instances with the
19 macros. The floorplan sized the core to 185.0 x 142.3 um for 52.8%
utilization at first placement.

Placed timing at the slow corner, with scan flops, the three clock gates, 5%
OCV and 40 ps uncertainty, failed on one path group::

   rst_n -> res_valid   slack -258.61 ps
   rst_n -> llr_ready   slack -132.80 ps
   register to register worst slack +92.9 ps

Synthesis had merged the test-mode bypass of the reset synchronizer into one
AO222 with a redundant consensus term, which case analysis on ``test_mode``
could not cut, so the timer saw a path from the reset pin through the
synchronized reset to the gated port outputs. The bypass is now a plain
inverter and AO22 instantiated in ``pbch_reset_sync``. Worst slack became
+127.1 ps, with the selection's first cycle (``u_decoder/penalty_metric`` to
``u_select/keep_flag``) and the flip-flop stage shifts as the worst groups.

=======================  ===========  ===========
figure                   before       after
=======================  ===========  ===========
setup WNS, clk           -258.6 ps    +127.1 ps
TNS                      -391 ps      0
hold WNS (ideal clocks)  +11.8 ps     +11.8 ps
utilization, first       52.8%        52.8%
=======================  ===========  ===========

LIST_SIZE stays at the planned 8. At 53,700 placed instances the block lay
7% over the requirements' estimate of 50,000, which clock gating then
corrected (``clock_gating.rst``).
