Release 1.1 at 900 MHz
======================

Release 1.1's final A0 and A1 databases, with sign-off's extracted
parasitics, were timed unchanged against the 900 MHz constraints. These are
``constraints/func.sdc`` with the core clock at 1.111 ns from
``design_900.json``, and ``constraints/shift.sdc`` with both clocks at
100 MHz as before. Setup was timed at SS and hold at FF, in both modes. A0
was timed once more with ``tie_agree_first`` held at one, the value that A1
gives it. The failing endpoints, sorted into classes, set the fixes of the
900 MHz grade.

Method
------

``flow/timing_classes.tcl`` runs in the layout tool, one session for each
database, corner and mode, on four threads. It reads the corner's libraries
from ``flow/config.tcl``, the database and the sign-off extraction of that
corner (``SS.spef`` or ``FF.spef``). It then marks the clock tree as built,
reads the mode's constraints with propagated clocks and prints both worst
slacks. For every endpoint that fails the corner's check (setup at SS, hold
at FF), it takes the worst path, prints its slack and class, and writes one
row to a table (TSV). A summary per class and the worst path of each class
follow. The tables of this record came from these runs::

   CHECK_DESIGN=<final database>.odb TIMING_SPEF=<sign-off parasitics folder> \
   TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT=a0_func_slow.tsv \
   DESIGN_DESCRIPTION=design_900.json $(LAYOUT_ENV) $(LAYOUT) flow/timing_classes.tcl

With ``GRADE=900``, ``$(LAYOUT_ENV)`` sets ``DESIGN_DESCRIPTION`` itself.
``TIMING_CORNER`` is ``slow`` or ``fast`` and ``TIMING_MODE`` is ``func`` or
``shift``. ``TIMING_TIE_HIGH=1`` holds ``tie_agree_first`` at one, and
``TIMING_SLACK_LIMIT`` (ps) lists every endpoint below that slack instead of
the failing ones only. Run the command from the top of the project, because
``func.sdc`` reads the design description by its relative path. A session
takes under 10 seconds.

An endpoint takes the first class whose rule its worst path meets:

==========  ====================================================================
class       worst path to the endpoint
==========  ====================================================================
port        starts at an input port or ends at an output port
selection   ``u_decoder/path_metric`` or ``u_decoder/penalty_metric`` to
            ``u_decoder/u_select/keep_flag`` or ``path_rank``, or ``path_rank``
            to ``u_decoder/decode_cycles``
sram        starts or ends at a pin of a ``fakeram*`` or ``fakeregfile*`` macro
a1          passes a net of the A1 hooks: ``u_regs/sticky_clear_strobe[3:0]``,
            the outputs of ``u_combiner/evt_clip[3:0]`` (the per-context set
            pulses), ``u_decoder/u_select/tie_agree_first``, or a net that the
            respin adds (``a1_*``)
other       any other path
==========  ====================================================================

The table also lists every class that a path meets. No endpoint in these
runs met more than one.

Check at 1.25 ns
----------------

With ``DESIGN_DESCRIPTION=design.json`` on A0, the script agrees with
release 1.1's sign-off. ``shift.sdc`` does not read the design description,
so its figures are the same at both periods.

==========================  ==============  =============
figure                      this script     sign-off
==========================  ==============  =============
setup, func, SS             +124.8 ps       +124.6 ps
hold, func, FF              +13.6 ps        +13.6 ps
setup, shift, SS            +4,508.0 ps     +4,513.1 ps
hold, shift, FF             +13.6 ps        +13.6 ps
==========================  ==============  =============

Both setup figures come from the same paths as sign-off's (``res_ready`` into
``u_results/head[36]``, and ``llr_valid`` into ``u_input/stream_count[5]``),
and the port budgets count from a clock arrival within 0.3 ps of sign-off's.
In the shift path one AO33x2 stage reads 65.6 ps against sign-off's 60.5 ps.
That difference was not traced further.

Results
-------

Each cell gives the count of failing endpoints and, where there are any, the
worst slack.

A0:

==========  ===============  ===============  ===============  ===============
class       setup, func, SS  setup, shift,    hold, func, FF   hold, shift, FF
                             SS
==========  ===============  ===============  ===============  ===============
port        21, -14.2 ps     0                0                0
selection   0                0                0                0
sram        0                0                0                0
a1          0                0                0                0
other       0                0                0                0
WNS         -14.2 ps         +4,508.0 ps      +13.6 ps         +13.6 ps
==========  ===============  ===============  ===============  ===============

A1:

==========  ===============  ===============  ===============  ===============
class       setup, func, SS  setup, shift,    hold, func, FF   hold, shift, FF
                             SS
==========  ===============  ===============  ===============  ===============
port        21, -14.5 ps     0                0                0
selection   0                0                0                0
sram        0                0                0                0
a1          0                0                0                0
other       0                0                0                0
WNS         -14.5 ps         +4,507.8 ps      +13.6 ps         +13.6 ps
==========  ===============  ===============  ===============  ===============

A0 with ``tie_agree_first`` held at one gave the A0 table again, figure for
figure.

Every failing endpoint is a bit of the result queue's head, reached from
``res_ready``::

   timing_classes: func slow setup WNS -14.2 ps, hold WNS 37.8 ps
   timing_classes:    -14.2 ps  port      u_results/head[36]$_SDFFE_PP0P_/D from res_ready
   timing_classes:    -13.6 ps  port      u_results/head[26]$_SDFFE_PP0P_/D from res_ready
   timing_classes: func slow setup, 21 endpoints failing

Because only one class fails, the runs were repeated on the functional mode
with ``TIMING_SLACK_LIMIT`` at +100 ps for setup and +20 ps for hold, to show
the classes that come next. Hold in the shift mode gave the same figures as
in the functional mode.

==========  ======================  ======================  ======================
class       A0, setup, SS,          A1, setup, SS,          A0, hold, FF,
            below +100 ps           below +100 ps           below +20 ps
==========  ======================  ======================  ======================
port        68, -14.2 ps            68, -14.5 ps            5, +16.0 ps
selection   62, +8.8 ps             62, +8.6 ps             0
sram        0                       0                       11, +15.9 ps
a1          0                       1, +74.9 ps             0
other       993, +12.6 ps           996, +12.6 ps           1,246, +13.6 ps
==========  ======================  ======================  ======================

Worst paths
-----------

``res_ready`` into ``u_results/head[36]``, -14.2 ps on A0 (-14.5 ps on A1).
The input delay of 625 ps counts from the mean clock arrival, 347.6 ps, so
the data leave the port at 972.6 ps. The port's driver and its 14.9 fF of
wire take 52 ps. The input buffer, an OR2 and the AND2, AND2 and NAND2 that
form the head's load enable (a pop, or an empty head, with a result to take)
take 111 ps. An OR3x4 that drives 33 loads takes 71 ps, and a buffer among
them, with 22 loads of its own, 40 ps. An OA332x1 (64 ps) and an AND3 and an
inverter (27 ps) reach the D pin at 1,337.4 ps. The head flip-flop's clock
arrives at 280.7 ps, 67 ps ahead of the mean, so after 40 ps of uncertainty
and 28.5 ps of setup the data are required at 1,323.1 ps. The other 20
failing head bits hang on the same enable.

``u_decoder/penalty_metric[1]`` into ``u_decoder/u_select/keep_flag[1]``,
+8.8 ps, the worst selection path. The launch clock arrives at 349.6 ps and
the flip-flop takes 73 ps. A BUFx3 with 34 loads and an INVx1 with 17 loads
(137 ps of slew) take 134 ps. An AO32 and eight OA332 cells, the comparator's
ripple, take 502 ps, and an AND2, three full-adder stages, two majority
gates and an AO32, which count the candidates ahead, take 296 ps. The
capture clock arrives at 288.2 ps, 61 ps before the launch, of which 33 ps
come back as common-path pessimism.

``u_decoder/unit_second[57]`` into
``u_decoder/slot_stages[7].u_stages/small_level[4].second_half[58]``, +12.6
ps, the worst path of the other class. It runs through 18 gates from an LLR
update unit's register into the flip-flop stages, and its capture clock is
also 62 ps ahead of its launch.

In A1, ``u_regs/access_addr[11]`` through the STATUS write decode, the shared
INVx6 term, the strobe's NOR2x2 and the spare NOR2 and AO22 into the flag
``spare_58_flop_b``, +74.9 ps. The worst hold path at FF is a scan hop in
``u_decoder/slot_stages[6]``, +13.6 ps in both modes, as at 1.25 ns.

The tie rule
------------

A1 drives ``tie_agree_first`` to one where A0's tie cell holds it at zero,
and the timer propagates A0's constant. Arcs that only a one turns on would
therefore go untimed in A0. In this netlist there are none. Synthesis put the
net into OR terms of the comparators, so a one holds more arcs off, not
fewer::

   timing_classes: tie_agree_first driven by u_decoder/u_select/u_tie_agree_first/u_cell/L (TIELOx1_ASAP7_75t_R), 308 gates in its fanout
   timing_classes: 133 arcs in that fanout are held off by constants as built
   timing_classes: tie_agree_first held at one on u_decoder/u_select/u_tie_agree_first/u_cell/L, 0 arcs turned on and 1023 turned off in its fanout
   timing_classes: 294 switching outputs behind tie_agree_first, worst setup slack through them 8.8 ps

The worst path through the comparators reads +8.8 ps either way, and A1,
whose spare inverter drives the net, reads +8.6 ps. A0 as built therefore
times every comparator arc that A1 uses. The 900 MHz A0 is synthesized
again, and another mapping can turn arcs on, so each new A0 should still be
timed with ``TIMING_TIE_HIGH=1``.

What the classes suggest
------------------------

Port paths are the only failure. The head's load enable, which
``res_ready`` reaches after five gates, drives 33 loads and a buffer with 22
more, and the head flip-flops are clocked 67 ps ahead of the mean arrival
from which the budget counts. Placing ``u_results`` and its port registers
by their east pins, splitting that fan-out and bringing the head's clock
nearer the mean each act on this path. Threshold has little left to give,
because the enable is SLVT already and only the OA332x1 at each head bit is
RVT.

The selection keeps +8.8 ps on sign-off's extraction. The scan order stage
of the release 1.1 layout read +52.1 ps into the selection at 1.25 ns on its
wire estimate (``scan_order_hold.rst``), which would be about -87 ps at
1.111 ns. This run does not separate how much of that gap comes from the
later stages and how much from the extraction. The margin is thin, and a
change elsewhere in the decoder can take it. Its levers are the comparator's
ripple of eight OA332 cells, mostly RVT, and the clock of
``u_select``, which captures 61 ps before the metrics launch.

No SRAM path comes within 100 ps of setup. Eleven SRAM write-data inputs lie
within 20 ps of hold at FF, so SLVT placed near the memories must be checked
for hold. These figures rest on the macros' typical-only views and are
estimates.

A1's flag path keeps +74.9 ps, release 1.1's +213.9 ps at 1.25 ns less the
139 ps of the shorter period, so the hook drivers that release 1.1 sized need
no change for the baseline. They must be timed again once A0's 900 MHz
changes are in.

No path of the other class fails, but 993 endpoints lie within 100 ps of
setup. Most are the LLR update units into the flip-flop stages and the
combiner's sign flip into its write data, with a worst of +12.6 ps. Any
change for the port or selection paths must not push these below zero. At
FF, 1,016 of the 1,246 endpoints within 20 ps of hold are scan inputs. SLVT
speeds up those hops as well.

Bad inputs and limits
---------------------

The script was seen to fail with exit status 1 on a bad input. With a
parasitics folder that holds no ``SS.spef``, it stopped with ``cannot read
.../SS.spef``. With ``TIMING_CORNER=typical``, and again with a misspelt
``slwo``, it stopped with ``corner typical is not one of slow fast``, and
without ``TIMING_CORNER`` with ``TIMING_CORNER is not set``. With A1's
parasitics read on A0's database, it stopped on the 15 drivers whose nets
did not match. With ``TIMING_TIE_HIGH=1`` on A1, it stopped because an
inverter, not a tie cell, drives ``tie_agree_first``.

Only the check of each corner was classed (setup at SS, hold at FF). Hold at
SS (+37.8 ps) and setup at FF (+201.5 ps on A0) were printed but not classed.
The typical corner was not timed. No sign-off run was made at 900 MHz.
