900 MHz grade
=============

This record covers the layout runs of the 900 MHz grade (runs 24 to 26 of
``runs.rst``), the A1 respin on them, and the check that the 800 MHz levels
still build as released. The starting point is the timing of release 1.1's
own layouts at 1.111 ns (``baseline_900.rst``): only the port class failed,
21 bits of ``u_results/head`` reached from ``res_ready``, at -14.2 ps on A0
and -14.5 ps on A1. Hold passed in both modes. The survivor selection kept
+8.8 ps and A1's clear strobes +74.9 ps.

Every run builds from the same RTL as release 1.1, with ``GRADE=900``: the
synthesis and every repair see the 1.111 ns clock from ``design_900.json``,
and ``flow/grade_900.tcl`` is read after ``flow/config.tcl``. Slacks are
sign-off's unless a figure says otherwise.

Run 24: the 800 MHz settings at 1.111 ns
-----------------------------------------

The first run changed nothing but the period. Synthesis at 1.111 ns gave
39,308 cells and 5,982.1 um2, against 39,471 cells and 5,975.8 um2 at
1.25 ns, with 3.0% SLVT at that point. The stages then repaired against the
shorter clock, and the port class closed without a step of its own.

==========================  ==================  ==================  ==========
figure                      release 1.1         run 24 A0           run 24 A1
                            at 1.111 ns
==========================  ==================  ==================  ==========
setup at SS (func)          -14.2 ps            +55.6 ps            +55.6 ps
hold at FF (both modes)     +13.6 ps            +8.5 ps             +7.7 ps
worst setup path            ``res_ready`` to    ``final_order`` to  as A0
                            ``head``            ``decode_cycles``
``res_ready`` to ``head``   -14.2 ps            +60.7 ps            as A0
==========================  ==================  ==================  ==========

Release 1.1's ``res_ready`` path met its 20 ps margin at 1.25 ns, so the
repairs had left it alone. Its head load enable took five gates (OR2, AND2,
AND2, NAND2 and an OR3x4 driving 33 loads) and a buffer with 22 more, 313 ps
from the port to the D pin on release 1.1's parasitics. At 1.111 ns the
synthesis and the repairs rebuilt that cone: in run 25 an OAI21 and an OR2x6
feed a buffer with 22 loads, and the same trip takes 227 ps (+73.5 ps to
``head[30]``). The cause was the clock that the repairs had aimed at, not
the placement of ``u_results``, which already stands by its east pins (x from
125 to 162 um on a die 183 um wide, beside the result ports). East
placement, SLVT on failing cones, larger coarse gates and a borrowed cycle
were therefore not needed, and none is in the grade's settings. SLVT stayed
at 2.1% of cells.

The own checks on run 24 all passed: hold-repair cells 1,293 (340 at scan
inputs), spares 2.034% in 116 clusters, SLVT 2.1%, idle power 12.1% of the
workload, and the macro lead inside its window (combiner 56.8 to 86.0 ps,
decoder 109.1 to 120.5 ps at SS). Two things were thin: the spares, 0.034
points above their floor, and hold at FF.

A1 on the first routed A0
~~~~~~~~~~~~~~~~~~~~~~~~~

The respin script ran unchanged on run 24's final database and rewired the
same spare-cell functions as in the 800 MHz grade. Its XOR against A0 was
empty on every base layer and on M1, and 49,318 unchanged nets compared
equal. A1 was then timed at 1.111 ns with sign-off's timing checks, before
any setting of A0 was final. ``flow/timing_classes.tcl`` reports each hook
net with its driver, load and worst setup slack at SS:

===========================================  ==========================  =====  ===================
hook net                                     driver in A1                loads  setup slack
===========================================  ==========================  =====  ===================
``u_regs/sticky_clear_strobe[3:0]``          NOR2x2 R (A0's)             1      +136.6 to +209.6 ps
set pulses of ``u_combiner/evt_clip[3:0]``   SDFHx1 R (A0's flip-flop)   3      +428.9 to +482.8 ps
``u_decoder/u_select/tie_agree_first``       INVx1 R (spare)             7      constant
A1's own nets (``a1_*``, 26)                 spare cells                 1-4    +136.6 ps or more
===========================================  ==========================  =====  ===================

No A1 endpoint came within 100 ps of failing through a hook, and A1's worst
path was A0's own (+55.6 ps). A0 timed with ``tie_agree_first`` held at one
gave the same table: the constant turns 1,027 arcs off in the 316 gates
behind the tie and turns none on, so A0 as built already times every arc that
A1 uses, and the comparators behind it keep +76.0 ps either way.

Run 25: test pins free before routing, spares for 1.16 growth
-------------------------------------------------------------

Two settings went into ``flow/grade_900.tcl``:

* The slew repair on global routes frees ``test_mode`` as well as
  ``scan_en``. Case analysis made the nets that only ``test_mode`` drives
  look constant to every repair before the eco stage, which in release 1.1
  caught a 380 ps slew there only after routing. On run 25 the repair on
  global routes found 53 slew misses and resized 54 cells, and the eco stage
  then counted no slew miss with both pins free.
* The spares are sized for 1.16 growth. Run 24 grew from 6,883 um2 of cells at
  the spare stage to 7,566 um2 routed (1.099), so 1.12 left 2.034%. Run 25
  placed 122 clusters.

A whole sign-off run of run 25's A0 passed every check but ``record``,
which had no row yet for the new level: setup +73.3 ps at SS, hold +12.7 ps
at FF, 7,594.6 um2 of standard cells and 1.04% of IR drop. The strobe
drivers had gone back to NOR2x1 in the repair on global routes, and their
shared term to INVx1 (run 26).

The A1 run on it failed three checks, and two of them for one cause:

==============  ================================================================
check           finding
==============  ================================================================
lock            the A1 configuration included A0's locked limits file rather
                than its own, ``pbch_decoder_900_a1.limits.toml``
equiv           1 of 9,383 registers differed from the synthesized A1 netlist:
                ``u_regs.cross_rdata[27]``
power, ir       the workload run with ``+a1=1`` on the final netlist read
                ``07f00000`` from STATUS where ``0ff00000`` was expected
==============  ================================================================

The 900 MHz synthesis maps the gate in front of ``u_regs/cross_rdata[27]``
as an OAI22, which takes its read data inverted, where the 800 MHz netlist
has and-or gates in front of all four bits. The respin script ORed the flag
into that inverted net, so flag 3 cleared bit 27 instead of setting it.
Timing alone, as run on run 24's A1, could not show it. The script now
tells an inverting capture gate by its cell and clears the inverted net
there with two AO22 cells, the same count (``doc/respin.rst``). The 800 MHz
A1 rebuilt with the changed script equalled release 1.1's byte for byte.

Run 26: hook drivers held at A1's sizes
---------------------------------------

The 900 MHz grade now sets ``hook_drivers_fixed``, so the four strobe
drivers and their shared term keep NOR2x2 and INVx3 through every repair
after the scan order stage. The respin ran with the script that handles the
inverting capture gate: bit 27's read term took two AO22 cells, and the flag
change kept 29 cells. A whole sign-off run of run 26's A1 passed every check
but ``record`` (29 passed), equivalence and the workload on the final
netlist included. A0 was judged by the release runs, which rebuilt it byte
for byte (``release_1_2.rst``).

=================================  ===========  ============  ===========
figure                             run 24       run 25        run 26
=================================  ===========  ============  ===========
setup at SS, A0                    +55.6 ps     +73.3 ps      +50.4 ps
hold at FF, A0                     +8.5 ps      +12.7 ps      +12.5 ps
setup at SS, A1                    +55.6 ps     +71.4 ps      +47.2 ps
hold at FF, A1                     +7.7 ps      +12.2 ps      +12.5 ps
worst strobe path in A1            +136.6 ps    +158.0 ps     +191.7 ps
strobe drivers in A0               NOR2x2       NOR2x1        NOR2x2
standard-cell area                 7,566.3 um2  7,594.6 um2   7,632.3 um2
spare cells                        2.034%       not measured  2.121%
hold-repair cells, at scan inputs  1,293, 340   not measured  1,401, 251
SLVT share of cells                2.1%         not measured  1.3%
=================================  ===========  ============  ===========

The figures of run 26 are those of its sign-off runs and of the own checks
on its final database (clock tree, hold cells, SLVT, spares and utilization
in the work tree). Release 1.2 rebuilt it byte for byte, and its own checks
are in ``release_1_2.rst``.

Setup moved between runs as the placement did: the worst path of runs 25 and
26 is the input ``res_ready`` into ``u_results/stored``, where the combined
setup and hold repair on global routes put a delay cell in front of the D
pin. Its slack went from +73.3 to +50.4 ps with no change that aimed at it,
which is the spread to expect between layouts of this block, and the grade
keeps that margin at sign-off.

The 800 MHz levels
------------------

Every change of the grade lives in ``design_900.json`` and
``flow/grade_900.tcl``, or behind a setting whose 800 MHz value gives
release 1.1's commands (``route_slew_free_ports`` is ``scan_en``,
``hook_drivers_fixed`` is 0). The constraints read the period from the design
description, and the synthesis reads that file too. Rebuilt at each step
of this work, the 800 MHz A0 and A1 final DEF files equalled release 1.1's
byte for byte (their checksums are in ``release_1_1.sha256``), and the
synthesized netlist did too. ``make signoff`` rebuilds release 1.1 from its
source commit in a work tree of its own and compares both layouts with it,
the DEF files byte for byte and the GDS files by XOR on every layer.
