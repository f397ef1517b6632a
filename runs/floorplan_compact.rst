Compact derivative: floorplan
=============================

This record covers the floorplan trials of the compact derivative (runs 28
to 30 of ``runs.rst``): how its outline was derived, what the lane logic
measured, why the released arrangement does not fit, the three arrangements
carried to global route, and the choice. Every trial builds the same netlist
as the 800 MHz grade (``make GRADE=compact synth`` gave a file equal to
``build/flow/synth/pbch_decoder.v`` byte for byte), with
``flow/floorplan_compact.tcl`` and ``flow/grade_compact.tcl``.

Outline
-------

The floorplan stage derives the core from the die goal of 20,700 um2 at the
aspect ratio 1.3 with the 1.08 um margins: the largest whole number of rows
whose die stays within the goal is 460 (124.2 um), and the largest whole
number of sites that keeps it there is 2,993 (161.622 um). The log of every
trial reads::

   floorplan: core 161.622 x 124.200 um (460 rows of 2993 sites, aspect 1.301), die 163.782 x 126.360 um = 20695.5 um2 (goal 20700.0)

At first placement, cells (6,861.5 um2, scan twins and port buffers
included), taps (28.2 um2) and macros (6,260.0 um2) fill 65.5% of the core
(``make check-utilization`` on the first ``lanes`` trial, against the
derivative's own 66 +- 2%). Judged by the released
levels' settings (52 +- 2%), the same placement fails::

   utilization: cells, taps and macros 65.5% of the core, limit 52.0% +- 2.0: FAIL

Measured lane logic
-------------------

``flow/unit_areas.py`` gives each cell of the released 800 MHz layout a unit,
as the layout picture does, and sums the cells in each lane channel (the
space between the two banks of a pair, over the banks' height). On release
1.2's final DEF of the 800 MHz A0:

=============  ==========  ==============================================
lane           used (um2)  units in it (um2)
=============  ==========  ==============================================
0              37 of 641   combiner 26, other 11
1              186 of 643  combiner 175, other 11
2              235 of 641  decoder 176, combiner 46, other 12
3              253 of 643  decoder 227, combiner 14, other 12
4              45 of 641   combiner 33, other 11
5              239 of 643  combiner 224, other 11, input 4
6              211 of 641  combiner 199, other 11
7              104 of 643  results 73, combiner 19, other 11
=============  ==========  ==============================================

The whole combiner is 1,158.9 um2, 145 um2 for each hypothesis's lane (its
read and write registers and saturating adders). The released channels,
19.1 um between the pin edges, were at most 39% full, and the decoder filled
the rest. At the placement density of 0.6 a lane needs about 240 um2, 7.2 um
of the 33.6 um bank height. The fill figures above are over the whole gap
between the pin edges, halos and keep-outs included; over the free 14 um
between the halos, lane 3 was 54% full. The input and mask units are
1,097.9 um2, and the results and register port 428.0 um2.

Why the released arrangement does not fit
-----------------------------------------

The north row holds four pairs, the memory channel and mem a. With a lane
channel ``c`` (free width between the halos) and a memory channel ``m``, it
needs 82.864 + 3.24 + 18.88 + 4c + m um of the 161.622 um row, so
4c + m <= 56.64 um. Between two facing pin edges the row must keep
``row_min_width`` (14 um) with both halos, so c >= 11.084 um (bank halos of
1.458 um), and the memory channel needs m >= 12.92 um for rows beside
mem a's pins (its halo is 1.08 um). Together that is 57.26 um: the released
topology with rows in every channel is 0.62 um too wide, and 13.4 um too wide
with the released 14 um channels.

Snapping costs more than the arithmetic says. The first trial of ``lanes``
used c = 11.124 um: tapcell cut the rows to 259 sites (13.986 um) and
dropped every one of them, and global placement put no cell in any lane (the
middle band took all the logic). The floorplan check's lane-row rule was
seen to fail on that floorplan::

   check: FAIL lane channel of hypothesis 0 holds 0.0 um of rows, under 1708.0

A second trial at 11.232 um (260 sites, 14.04 um) lost the rows again,
although they meet the 14 um setting; tapcell's rule is evidently stricter
than the setting by a site or so, and was not traced further. At 11.34 um the
lane rows are 262 sites (14.148 um) and stay. Both early trials
were stopped after detailed placement and are not in the table.

Arrangements
------------

Each is a branch of ``flow/floorplan_compact.tcl``, chosen by the setting
``floorplan_arrangement`` (a trial sets ``FLOORPLAN_ARRANGEMENT`` in its own
build folder). All keep macros R0 or MY, found by query, with the pin edges
and halos of the released floorplan.

``lanes``
   The released topology: four pairs a row flush with the north and south
   edges, lane channels of 11.34 um, then the memory channel and the memory
   column (mem a north-east, mem c under it, mem b south-east, all facing
   west). The memory channel gets what the row leaves, 11.232 um, so its rows
   beside the bank rows (12.31 um) are dropped; mem a and mem b keep rows in
   front of the 8.4 um of their pin edges that reach the middle band, and
   mem c in front of all of its edge.
``east_span``
   The rows of ``lanes``, with mem c taken out of the east column and set back
   west by an 11 um strip, halfway between mem a and mem b. The east pins then
   span the whole 39.1 um between mem a and mem b. The strip was sized to
   hold the results and register-port cells that the column above and below
   mem c cannot (428 um2 of cells need about 713 um2 at 0.6, the column holds
   about 310 um2), but at 10.5 um inside mem c's keep-out it is under
   ``row_min_width`` and keeps no rows. It carries the pins' wires, and those
   cells take the rows above and below mem c.
``middle_pairs``
   Three pairs a row with the released 14 um lanes, so the rows keep the
   memory column with a 36.4 um memory channel; the pairs of hypotheses 3 and
   7 stand side by side in the middle band, east of a 32.7 um strip for the
   input and mask cells beside the LLR pins (1,098 um2 at 0.6 over the 55.9 um
   band).

Each was carried from synthesis through the hold stage and to global route
with ``make GRADE=compact trial-route`` (``flow/trial_route.tcl``: the routing
stage's global route and its repair on global routes, then stop). Slacks are
the flow's at the slow corner in ``func``. "Edges over" counts the gcell edges
past the adjusted capacity (the 25% held back for the detailed router), as
the router reports them; in every case all had free tracks. The congestion
map is ``flow/congestion_tiles.py`` on the trial's guides, in 5.4 um tiles;
a tile's figure is its demand over its capacity on M2 to M7, with the
standard-cell area of the units in it. The slacks are the flow's, on
estimated wires, and every path that touches an SRAM rests on the SRAMs'
typical-only views, so they are estimates. The trials had no sign-off run,
no detailed routing, no A1 and no own check; those ran on the chosen
arrangement only (``baseline_compact.rst`` and ``compact.rst``).

============================  ===============  ===============  ===============
figure                        lanes (run 28)   east_span        middle_pairs
                                               (run 29)         (run 30)
============================  ===============  ===============  ===============
macro fit                     19 in the core,  19, no overlap   19, no overlap
                              no overlap
lane channel (free, halos     11.34 (15.31     11.34 (15.31     14.0 (18.00
excluded; pin edge to pin     um)              um)              um)
edge)
memory channel                11.23 um,        11.23 um,        36.4 um
                              rowless beside   rowless beside
                              the bank rows    the bank rows
east gap, east pin span       16.4 um          39.1 um          16.4 um
placed setup at SS            +90.4 ps         +121.8 ps        +67.9 ps
setup on global routes,       +11.8 ps         +19.0 ps         +43.0 ps
before repair
setup on global routes,       +67.8 ps         +70.0 ps         +43.0 ps
after repair
hold at FF after repair       +15.0 ps         +15.0 ps         +15.0 ps
edges over, first route       27               21               52
edges over, after repair      14               5                27
router's tightest area        105% at (126.5,  103% at (117.4,  109% at (95.8,
                              68.4)            22.8)            43.3)
hottest tiles (all layers)    77.5% at (124.2, 66.4% at (113.4, 69.5% at (124.2,
                              64.8), decoder;  37.8), decoder;  27.0), decoder;
                              73.2% at (118.8, 65.0% at (140.4, 68.3% at (124.2,
                              64.8), decoder   64.8), over      43.2), decoder
                                               mem c, M5 to M7
survivor selection tiles      mean 31.0%,      mean 43.7%,      mean 31.0%,
                              most 39.1%       most 58.7%       most 54.7%
lane channel tiles            mean 23.0%,      mean 26.9%,      mean 27.1%,
                              most 48.9%       most 62.6%       most 61.3%
tiles above 90%               0 of 744         0 of 744         0 of 744
design area after repair      13,871 um2       13,911 um2       13,895 um2
============================  ===============  ===============  ===============

The released 800 MHz route had 11 and then 1 edge over, and the 900 MHz
grade 57 and 27; both routed clean.

Choice
------

``east_span``. It has the best placed setup (+121.8 ps, 31 ps above
``lanes`` on the same rows), the fewest edges over after the repair (5), the
coolest hottest tile and the widest east pin span: the results and
register-port cells sit in the rows above and below mem c, beside pins that
spread over 39.1 um, instead of in a 16 um gap between two memories. Its cost is a denser survivor selection (43.7% of its tracks
on average, against 31.0%), which stays well below the hot tiles. ``lanes``
is the same floorplan with mem c in the column, and its hottest tiles sit at
the decoder's east edge where mem c's pins meet the memory channel.
``middle_pairs`` cuts the middle band with two pairs, starts from the worst
placed setup and has twice the edges over.

Density and padding: the global placement target stays at the released
0.60, with no padding. On ``east_span``'s global routes the selection
registers' tiles reached at most 58.7% and the lane channels 62.6%, and no
tile passed 90%; a higher target would pack the selection harder, and
nothing there calls for padding.

The spare-cell sizing came from the same trial: 6,899.6 um2 of cells at the
spare stage became 7,651 um2 after the repair on global routes (1.109), so
the derivative sizes its spares for 1.16 growth, as the 900 MHz grade does.
