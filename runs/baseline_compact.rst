Compact derivative: baseline
============================

The first routed compact A0 is run 31 of ``runs.rst``: the ``east_span``
arrangement of ``floorplan_compact.rst``, built with ``GRADE=compact`` from
the 800 MHz grade's netlist. The A1 respin ran on it unchanged (``make
GRADE=compact a1 a1-gds``) before anything else was settled, and both were
timed on the parasitics of their own first sign-off runs. This record gives
the failing endpoints of both by class, as ``baseline_900.rst`` did for the
900 MHz grade.

Method
------

``flow/timing_classes.tcl`` ran once for each database, corner and mode,
with the sign-off extraction of that run (``SS.spef`` for setup at the slow
corner, ``FF.spef`` for hold at the fast one), exactly as in
``baseline_900.rst``::

   CHECK_DESIGN=build/flow_compact/final/pbch_decoder.odb \
   TIMING_SPEF=build/signoff/<A0 run>/parasitics TIMING_CORNER=slow TIMING_MODE=func \
   TIMING_OUT=a0_func_slow.tsv DESIGN_DESCRIPTION=design.json \
   GRADE_SETTINGS=flow/grade_compact.tcl $(LAYOUT_ENV) $(LAYOUT) flow/timing_classes.tcl

A1 takes ``build/a1_compact/final/pbch_decoder.odb``, its own sign-off
parasitics and ``DESIGN_DESCRIPTION=build/a1_compact/design.json``.

Failing endpoints
-----------------

Each cell gives the failing endpoints and, after the comma, the worst slack
of the mode and corner.

==========  ===============  ===============  ===============  ===============
class       setup, func, SS  setup, shift,    hold, func, FF   hold, shift, FF
                             SS
==========  ===============  ===============  ===============  ===============
A0
port        0                0                0                0
selection   0                0                0                0
sram        0                0                0                0
a1          0                0                0                0
other       0                0                0                0
WNS         +69.0 ps         +4,460.4 ps      +13.7 ps         +13.7 ps
A1
port        0                0                0                0
selection   0                0                0                0
sram        0                0                0                0
a1          0                0                0                0
other       0                0                0                0
WNS         +69.0 ps         +4,460.3 ps      +13.7 ps         +13.7 ps
==========  ===============  ===============  ===============  ===============

Detailed routing left no marker (``route: 0`` violations after the last
iteration), and global routing left 12 gcell edges over the adjusted
capacity before the repair on global routes and 3 after it, all with free
tracks. A0 with ``tie_agree_first`` held at one gave the same table; the one
turns no arc on and 1,022 off::

   timing_classes: tie_agree_first held at one on u_decoder/u_select/u_tie_agree_first/u_cell/L, 0 arcs turned on and 1022 turned off in its fanout
   timing_classes: 294 switching outputs behind tie_agree_first, worst setup slack through them 94.8 ps

Since nothing fails, the functional mode was timed again with
``TIMING_SLACK_LIMIT`` at +100 ps for setup and +20 ps for hold, to show the
classes that come next.

==========  ================  ================  ================  ================
class       A0, setup, SS,    A1, setup, SS,    A0, hold, FF,     A1, hold, FF,
            below +100 ps     below +100 ps     below +20 ps      below +20 ps
==========  ================  ================  ================  ================
port        52, +69.8 ps      52, +69.6 ps      13, +14.7 ps      11, +14.1 ps
selection   2, +94.8 ps       2, +95.0 ps       0                 0
sram        0                 0                 1, +15.3 ps       1, +15.3 ps
a1          0                 0                 0                 0
other       16, +69.0 ps      16, +69.0 ps      1,229, +13.7 ps   1,227, +13.7 ps
==========  ================  ================  ================  ================

The worst setup paths are the released ones: ``u_decoder/unit_second[57]``
into the flip-flop stages of slot 7 (+69.0 ps) and ``res_ready`` into the
result queue's head (+69.6 ps). The survivor selection keeps +94.8 ps, 70 ps
more than in the released layout, because its registers now sit closer
together. The worst hold paths are scan hops between the decoder's
flip-flop stages at +13.7 ps in both modes, as at 800 MHz.

A1's hooks
----------

A1's new paths all pass with room:

====================================  ==============  ==============
hook                                  setup, SS       hold, FF
====================================  ==============  ==============
clear strobes (NOR2x2, held sizes)    +195.5 ps       +61.3 ps
clip pulses into the flags            +586.9 ps       +23.0 ps
flag next-state terms                 +204.3 ps       +51.7 ps
STATUS read terms                     +516.9 ps       +96.1 ps
``tie_agree_first``                   constant        constant
====================================  ==============  ==============

Closure
-------

No class fails at either corner or in either mode, on A0 or A1, so run 31
needed no timing fix. Its full sign-off runs and the own checks are in
``compact.rst``.
