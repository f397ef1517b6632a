Compact derivative
==================

This record covers the layout runs of the compact derivative after its
floorplan trials (``floorplan_compact.rst``, runs 28 to 30): the first routed
A0 (run 31) and its A1, their sign-off runs and own checks, and the check
that the four released levels still build as released. The baseline of run
31 by endpoint class is in ``baseline_compact.rst``.

Run 31: the first routed compact A0
-----------------------------------

Run 31 is the ``east_span`` arrangement with the settings of
``flow/grade_compact.tcl``: lanes of 11.34 um, the released placement
density of 0.60, spares for 1.16 growth, ``test_mode`` free with ``scan_en``
for the slew repair on global routes, and the A1 hook drivers held at NOR2x2
and INVx3. Synthesis gave the 800 MHz grade's netlist byte for byte.

Global routing left 12 gcell edges over the adjusted capacity before the
repair on global routes and 3 after it, all with free tracks, and detailed
routing ended with no marker. The flow's own timing on extracted wires read
+59.6 ps of setup at SS and +14.1 ps of hold at FF, and the eco stage found
nothing to repair::

   route: func_slow setup 59.6 ps, hold 38.8 ps
   route: func_fast setup 320.6 ps, hold 14.1 ps
   eco: nothing to repair, keeping the routed database
   finish: 47402 cells, 3005 taps, 155681 fillers, 19 macros

The A1 respin ran on it unchanged (``make GRADE=compact a1 a1-gds``): 1 cell
for the tie rule and 29 for the sticky flags from 123 clusters, 56 nets
routed again, every other net equal to A0's, and the XOR against A0 empty on
the 20 layers through M1::

   a1 wires: 49443 unchanged nets compared, 0 differ
   xor: 0 differences on 20 layers, written to build/a1_compact/xor_layers.csv.new

Nothing failed at either corner or in either mode on A0 or A1
(``baseline_compact.rst``), so run 31 needed no timing fix and became the
derivative's release layout.

Sign-off
--------

Whole sign-off runs of A0 and A1 passed every check but ``record``, which
fails for want of the derivative's rows in ``signoff.csv`` until a run with
``--record`` writes them::

   SIGNOFF FAIL pbch_decoder_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pbch_decoder_compact_a1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

=============================  ==================  ==================
figure                         A0                  A1
=============================  ==================  ==================
setup at SS, both modes        +69.9 ps            +69.9 ps
hold at FF, both modes         +13.7 ps            +13.7 ps
die area                       20,695.5 um2        20,695.5 um2
standard-cell area             7,509.9 um2         7,509.9 um2
placed cells                   47,402              47,402
DRC, router markers            0, 0                0, 0
static IR drop, VDD / VSS      0.69% / 0.66%       0.69% / 0.66%
power at the workload          39.34 mW            39.34 mW
clock skew, port skew          35.7 ps, 19.8 ps    36.1 ps, 19.9 ps
mutants caught                 93.3%, control      93.3%, control
                               80.0%               80.0%
=============================  ==================  ==================

The plan scaled release 1.1's 0.94% by the standard cells' power density to
about 1.3%. The drop came out at 0.69%, lower than the 800 MHz grade's
0.94% on the same grid; the reason was not analysed. The grid was left as it
is. A1's frozen check found no cell added, removed, resized or moved.

Own checks
----------

``make GRADE=compact checks`` on run 31's final database:

=========================  ============================================  ==========
check                      figure                                        limit
=========================  ============================================  ==========
reset                      0 unknown control outputs (RTL and netlist)   0
scan shift                 8 of 8 chains (7 on ``clk`` of 1,351 or       8
                           1,352, 81 on ``reg_clk``)
utilization                66.0% at first placement                      66 +- 2%
SLVT share                 1.8% of 47,402 cells                          28%
spares                     2.173% of 7,509.9 um2, 123 clusters, largest  2%, 20 um
                           distance 10.56 um, 0 faults
signal layers              no wire or patch on M1                        none
clock tree, macro lead     combiner 61.4 to 90.8 ps, decoder 129.2 to    0 to 160 ps
                           143.1 ps (SS)
clock tree, macro lead     combiner 25.5 to 51.2 ps, decoder 67.0 to     0 to 110 ps
                           78.5 ps (FF)
port registers             within 5.2 ps (SS) and 6.7 ps (FF) of the     62.5 ps
                           mean arrival
hold-repair cells          1,348, of them 353 at scan inputs             3,000, 1,000
idle power                 12.6% of the workload's standard-cell power 15%
=========================  ============================================  ==========

The decoder memories lead their trunk by more than in the released 800 MHz
layout (129.2 to 143.1 ps at SS, against 114.5 to 124.5 ps). The cause was
not traced; the lead stays inside the window.

The released levels
-------------------

The shared files that release 1.3 changes are the Makefile, ``verify.mk``,
the own checks' make file, the utilization check and the floorplan check
(split into ``flow/check_arrangement.tcl`` without a change of rule). No
layout stage script of the released levels changed. With the content stamps,
``make GRADE=800 layout a1-gds`` reran only synthesis, whose netlist came out
equal, and ``make GRADE=900 layout a1-gds`` rebuilt the 900 MHz levels from
the spare stage on. All four final DEF files equal the checksums of release
1.2's clean clone (``runs/release_1_2.sha256``)::

   5854f124...  build/flow/final/pbch_decoder.def
   cb79bf87...  build/a1/final/pbch_decoder.def
   2ef9c671...  build/flow_900/final/pbch_decoder.def
   f6df59e2...  build/a1_900/final/pbch_decoder.def

``make signoff`` makes the full comparison from a clean clone: it rebuilds
every level from the sources and release 1.2 from its commit, compares the
final DEF files byte for byte and the GDS files by XOR on every layer.
