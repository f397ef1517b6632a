A1 metal respin
===============

A1 is a metal-only revision of A0. It is made by a script on A0's finished
database, so that A0's placement and every layer up to and including M1 stay
as they are. Only spare cells and the nets they join are rewired. Both
revisions ship. A1 carries two changes:

* Survivor selection breaks metric ties toward the candidate that agrees with
  its leaf's hard decision, instead of by path index.
* Each context gets a sticky saturation flag in STATUS, set when an
  accumulate of that context clips and cleared through the register port.

The A1 RTL is A0's RTL with ``eco/a1_rtl.patch`` applied to a copy. The
respin's netlist is proved equivalent to that patched RTL's synthesis.

Function
--------

The tie rule is the one in the specification (survivor selection, A1 tie
rule). A0 takes the tie term of every comparator that it concerns from the
kept net ``u_decoder/u_select/tie_agree_first``. A1 drives that net to one.
The model gives A1's expected results with its ``--tie-agree-first`` option.

The saturation flags take STATUS bits 27:24, which read 0 in A0.

=======  ==================  ======  ===========================================
bits     name                access  set by
=======  ==================  ======  ===========================================
27:24    saturated(c)        W1C     an accumulate of context c clipped since
                                     the flag was last cleared
=======  ==================  ======  ===========================================

A flag is set in the cycle after the combiner's clip pulse for its context
(the pulse that also sets ``clipped(c)``). Writing 1 to the bit clears it. A
clip and a clear in the same cycle leave the flag set. The core reset clears
every flag, and wins over a clip in the same cycle. A register-port reset
alone leaves the flags as they are. Unlike ``clipped(c)``, the flag is not
cleared at the start of an SSB.

Gates
-----

Each change stays within the limit of 30 gates. The script takes every cell
from the spare clusters that A0 placed, and never any other cell.

===========================  =====  ==============================================
change                       cells  cells and their work
===========================  =====  ==============================================
tie rule                     1      one INVx1 whose input is already on its
                                    cluster's tie-low net, so its output is one.
                                    It drives ``tie_agree_first``, and A0's
                                    tie cell is taken off the net.
saturation flags             30     per flag: one SDFHx1 holding the flag F, a
                                    NOR2 giving F and not clear, an AO22 giving
                                    the next state, a NOR2 giving the read term,
                                    an AO22 ORing it into the read-data
                                    register's next state, and two XOR2x2
                                    repeating the clip pulse and F across the
                                    die. For all four flags, one AO22 forms the
                                    load strobe and one NAND2 gates the STATUS
                                    read select with it.
===========================  =====  ==============================================

The flags use these equations, where ``QN`` is the spare flip-flop's output
and ``reset_n`` the synchronized core reset:

* kept = NOR(QN, clear(c)), which is F and not clear,
* next = AO22(reset_n, clip(c), reset_n, kept), which is reset_n and (clip or
  kept),
* load = AO22(load_term, released, 0, 0), with the B inputs left on the
  cluster's tie-low net, which is the read-data registers' load strobe,
* status_load_n = NAND(select, load), shared by the four flags,
* term = NOR(status_load_n, QN), which is the loaded STATUS read and F,
* next_rdata = AO22(term, term, next_old, next_old), which is the old next
  state of ``u_regs/cross_rdata[24 + c]`` or the term, on the register's D
  input.

The read-data registers hold their value unless the port reset or the load
term is true. Synthesis mixes that strobe into the read terms of each bit,
and STATUS bits 27:24 have no read term in A0 at all, so no net in front of
the register carries the read data alone. The flag therefore goes in at the
register's D input, gated by the load strobe, so the register keeps its
value between loads and clears in the port reset as in A0.

The clip pulse and the flag each cross about 90 um between the combiner, the
clear strobe's driver and the read data. Each goes through a spare XOR2x2
whose other input stays on its cluster's tie-low net, so that it passes the
signal on with twice the drive of the x1 cells. Without them the long wires
broke the 320 ps slew limit at the slow corner.

The flag flip-flops keep their places in the scan chains, with their scan
enable and their free-running clock leaf, so the chains do not change.

The script finds every net by query on the A0 database:

==============================  ====================================================
net                             how the script finds it
==============================  ====================================================
tie rule                        the kept net ``u_decoder/u_select/tie_agree_first``
clip(c)                         the output of ``u_combiner/evt_clip[c]``, followed
                                through buffers and inverters to the nearest copy in
                                true polarity
clear(c)                        the kept net ``u_regs/sticky_clear_strobe[c]``
STATUS read select              the kept net ``u_regs/status_read_select``
reset_n                         the output of ``u_rst_sync_core/u_bypass``, followed
                                through buffers and inverters to the nearest copy in
                                true polarity
load_term                       the other input of the gate that ORs the port
                                reset synchronizer's QN
                                (``u_regs/u_port_reset_sync/stage_2``) with a term
                                formed from ``u_regs/access_orphan``'s QN
released                        the inverter of that QN
next_old                        the D input of ``u_regs/cross_rdata[24 + c]``
==============================  ====================================================

Each flag's flip-flop is the free spare flip-flop nearest to the driver of
its clear strobe whose clock traces back to ``clk`` through buffers alone.
The NOR2 and AO22 of the next state come from the cluster nearest to that
driver that still has both, and those of the read term from the cluster
nearest to the read-data register. The strobe comes from the address decode late
in the cycle, and in A0 its driver stands about 90 um east of the read-data
capture flip-flops. With the flag beside the capture flip-flop, that long
wire lay on the strobe's path and the flags missed setup by up to 104 ps
(``runs/respin_a1.rst``). The flag's own output, which is early, now makes
the long run to the read data. The
cells taken, with their A0 and A1 use, are listed in the spare-cell map.

Method
------

The respin runs as five steps, each a make target of ``eco/eco.mk``.

#. ``eco/a1.tcl`` reads A0's finished database, takes the spare cells and
   moves their pins and the pins they replace to the new nets. It writes the
   edited design as DEF, with A0's wires on every net, the list of pin moves
   and the spare-cell map.
#. ``eco/a1_wires.py cut`` cuts every changed net's wires back to what still
   joins the pins that stay. A pin that moves keeps its via and the M2 wire
   below the first via up, which then belong to the pin's new net, unless that
   stub would come within 32 nm of wire it no longer joins. The script then
   writes a scratch DEF in which every other net is a special net, with its
   wires as fixed shapes.
#. ``eco/a1_route.tcl`` removes the changed nets' wires in the scratch design
   and routes those nets whole on M2 to M7. It can neither move nor reroute the
   special nets. The global router takes a net that still has wires as routed,
   so new pins far from a kept wire got no guide, and the detailed router then
   ran them over held wires (49 violations). Routed whole, they closed. Where
   markers remain, the held signal nets that they name are taken off the
   special wiring, keeping their connections, and routed again together with
   the changed nets. A held wire can leave no room at a spare cell's pin, or
   end next to a stub that the cut left. The names of those nets go to
   ``route/rerouted.txt``, and the script stops if any marker is left.
#. ``eco/a1_wires.py splice`` puts the routed nets back into the edited DEF,
   the rerouted ones included, checks that each joins all its pins, and that
   every other net is the same text as in A0's DEF.
#. ``eco/a1_finish.tcl`` reads the result, checks placement, routing rules and
   antennas, writes the database, DEF and netlist and times both modes.
   ``eco/a1_wires.py compare`` then checks that die, rows, tracks, components,
   pins, blockages, supply nets and every unchanged net equal A0's, and
   writes the list of rewired nets for the sign-off comparison.

The GDS is merged from the DEF by ``flow/merge_gds.py``, as for A0, and
``eco/xor_layers.py`` compares it with A0's.

Where a pin leaves a net whose wire runs on past it, its via onto the pin is
removed with the wire, and the router reaches the pin again through a new via
on its new net. Every such via's M1 enclosure lies inside the cell's own M1
pin, so the merged M1 shapes do not change, while the number of M1 shapes in
the GDS does. A0's tie cell keeps no wire and drives a net of its own,
``a1_stub_tie_agree_first``, that has no load.

What stays frozen
-----------------

You can read the rules that hold A1 to A0 in ``signoff/pbch_decoder_a1.toml``
under ``[frozen]``. Its start is A0's final DEF (``a0`` under ``[vars]``,
``build/flow/final`` unless you give another). It keeps placement,
base layers, ports, pin shapes, outline and clock tree, and the wires and vias
on M1. The nets that the respin rewires are left out of the comparison of M1,
because their vias onto cell pins change. The respin writes their names to
``build/a1/frozen.toml``, which the configuration includes, with the reason.
The XOR of the GDS then shows that the merged M1 does not change.

Building A1
-----------

A1 builds from A0's finished database, by default the one in
``build/flow/final``::

   make a1
   make a1 A0_DIR=path/to/a0/final

=====================================  ===========================================
file                                   content
=====================================  ===========================================
``build/a1/rtl/``, ``design.json``     the patched RTL and its design file
``build/a1/synth/pbch_decoder.v``      synthesis of the patched RTL
``build/a1/final/pbch_decoder.odb``    A1 database, with ``.def``, ``.v`` and
                                       ``.gds`` beside it
``build/a1/spare_cells.csv``           spare-cell map: cluster, cell, master,
                                       place, A0 use and A1 use
``build/a1/xor_layers.csv``            XOR of every base layer and M1 against A0
``build/a1/frozen.toml``               the rewired nets, for sign-off
``build/a1/final/reports/``            routing rules, antennas and timing
=====================================  ===========================================

Every step reruns when the hash of its inputs changes. When a test patch
``eco/a1_tb.patch`` is present, make applies it to copies of ``tb/`` and
``tests/`` in ``build/a1/``, and the A1 design file points the bench there.
Sign-off of A1 is ``signoff run signoff/pbch_decoder_a1.toml``.

Results
-------

These results are from A0's database of run 12 (files of commit 1ba2b30),
which passed sign-off, and the respin of commit 2eb2476.

The edit took 30 spare cells from 12 clusters and moved 92 pins on 56 nets.
The router joined 55 nets, with no rule violation, and every other net is the
same text as in A0's DEF. The cut removed 30 vias onto cell pins, and the
router added the vias onto the new pins, so 48 nets changed vias on M1.

The XOR of the two GDS files is empty on every base layer and on M1:

===============  =================  =================  ===
layer            A0 shapes          A1 shapes          XOR
===============  =================  =================  ===
fin              4,098,950          4,098,950          0
Gate             1,251,925          1,251,925          0
Active           208,185            208,185            0
LIG, LISD, V0    4,559,926          4,559,926          0
M1               1,666,256          1,666,285          0
every other      equal              equal              0
===============  =================  =================  ===

The 29 more M1 shapes of A1 are the M1 enclosures of new vias, which lie
inside the pins. The script was also seen to fail on a bad input: against a
copy of A0's GDS with one 72 by 18 nm M1 shape added, it reported one
differing M1 polygon and exited with 1.

One whole sign-off run of ``signoff/pbch_decoder_a1.toml``, with the same
locked limits as A0, gave SIGNOFF PASS with 29 checks passed
(``runs/respin_a1.rst``, excerpt in ``runs/signoff/``). Antenna, rebuilt,
levels and faults had nothing to judge, and record was written rather than
compared. The bench ran its twelve runs with ``+a1=1`` on the A1 RTL, on the
patched RTL's synthesis and on A1's final netlist.

==================================  =========================================
check                               result
==================================  =========================================
frozen                              0 cells added, removed, resized or moved;
                                    base layers, ports, pins, outline, clock
                                    tree and M1 unchanged outside the 48 listed
                                    nets; 55 nets rerouted
equiv                               9,420 registers' next states, 89 outputs
                                    and 2,560 macro inputs proved equal to the
                                    patched RTL's synthesis
bench, gatesim, coverage, mutants   pass (99.8% lines, 99.6% branches, 28 of
                                    30 and 16 of 20 mutants)
slack                               setup +38.5 ps at SS (a flag's next
                                    state), hold +3.5 ps at FF
electrical, clocks, sdc             pass
ir, power                           0.94% / 0.83%, 39.34 mW on the A1
                                    workload run
drc, lvs                            pass
==================================  =========================================

================  ============  ============
figure            A0            A1
================  ============  ============
setup slack       +84.2 ps      +38.5 ps
hold slack        +3.5 ps       +3.5 ps
signal wire       369,872 um    371,050 um
cell area         7,853.6 um2   7,853.6 um2
power             39.35 mW      39.34 mW
================  ============  ============

The A1 setup slack is A0's less what the flags add: their next state takes
the clear strobe after the STATUS write decode, which in A0 ended at an
unloaded gate. The worst flag path still runs through an INVx1 of A0 that
drives a term shared by the four clear strobes, and a metal-only change
cannot resize it.

Worst setup path
~~~~~~~~~~~~~~~~

In the A1 sign-off run of release 1.0, the worst setup path in ``func`` at SS
ends at the flag of context 1 (``spare_48_flop_a``) with +38.5 ps. It starts
at the address register ``u_regs/access_addr[10]``, decodes the STATUS write
and reaches the flag's next state through the clear strobe
``u_regs/sticky_clear_strobe[1]``. Both flip-flops hang on the leaf
``clknet_leaf_26_clk``. The launch clock reaches ``access_addr[10]`` at
325.6 ps.

The table gives each stage as the sign-off report does, so a stage's delay
includes the wire into its cell. The net names are those of the same
database. Stages 1 to 16 are A0 cells that A1 leaves as they are, and stages
17 to 19 are spare cells that A1 takes.

=====  ================================  =========  ======  =====  =====  ===  ======  ===============================
stage  pin                               master     cell    delay  slew   fan  load    net driven
                                                            (ps)   (ps)   out  (fF)
=====  ================================  =========  ======  =====  =====  ===  ======  ===============================
1      ``u_regs/access_addr[10]`` QN     SDFHx1 R   A0      100.6  54.6   3    2.52    ``_02163_``
2      ``_45597_/Y``                     AND4x1 SL  A0      88.1   141.1  2    12.62   ``_14816_``
3      ``_45598_/Y``                     AND2x2 R   A0      72.4   34.8   4    3.33    ``_14817_``
4      ``_45601_/Y``                     AND5x1 L   A0      90.3   128.2  2    9.41    ``_14820_``
5      ``_45602_/Y``                     INVx1 R    A0      53.6   48.7   3    1.83    ``_14821_``
6      ``_45604_/Y``                     OR3x1 R    A0      71.7   47.6   5    3.42    ``_14823_``
7      ``_45615_/Y``                     AND4x1 L   A0      27.7   15.4   2    1.08    ``_14834_``
8      ``_45623_/Y``                     OA21x2 R   A0      37.4   14.2   1    0.51    ``_14842_``
9      ``_45625_/Y``                     OA211x2 R  A0      54.4   26.4   3    1.64    ``_14844_``
10     ``_45626_/Y``                     INVx1 R    A0      19.4   21.3   2    0.94    ``_14845_``
11     ``_45627_/Y``                     OR2x2 R    A0      37.7   25.3   4    2.36    ``_14846_``
12     ``_53303_/Y``                     INVx1 R    A0      27.2   33.5   5    2.78    ``_23272_``
13     ``_53770_/Y``                     AND3x1 L   A0      63.7   97.8   13   10.69   ``_23740_``
14     ``rebuffer2247/Y``                BUFx2 SL   A0      61.8   83.2   5    18.60   ``net2247``
15     ``_71407_/Y``                     INVx1 R    A0      126.4  177.6  4    11.08   ``_42151_``, the shared term
16     ``_71409_/Y``                     NOR2x1 R   A0      94.1   96.6   1    5.09    ``u_regs/sticky_clear_strobe[1]``
17     ``spare_47_nor/Y``                NOR2x1 R   spare   28.7   34.9   1    0.65    ``a1_flag_1_kept``
18     ``spare_47_mux/Y``                AO22x1 R   spare   69.1   78.4   1    4.65    ``a1_flag_1_next``
19     ``spare_48_flop_a`` D             SDFHx1 R   spare   1.7    78.5                arrival 1,451.7 ps
=====  ================================  =========  ======  =====  =====  ===  ======  ===============================

The capture clock reaches ``spare_48_flop_a`` at 1,529.2 ps. Less 40 ps of
uncertainty and 45.6 ps of setup, and with 46.6 ps of common-path
pessimism given back, the data are required at 1,490.2 ps. The next worst
path takes the same cells through the strobe of context 3, with +75.8 ps.

Two A0 cells stand out. The STATUS write crosses about 95 um
from its decode (``rebuffer2247`` at x = 80 um) to the four strobe drivers
(x = 175 to 178 um). On the way, the INVx1 of stage 15 forms its inverse,
the term that all four strobe drivers share, and drives 11.1 fF with it, so
its output slews at 178 ps. The NOR2x1 of stage 16 drives nothing in A0. In
A1 it drives the spare NOR2 of the flag's next state, a load of 5.1 fF.

Hook drivers in A0
~~~~~~~~~~~~~~~~~~

Release 1.1 gives the drivers that A1's worst path goes through the size
that A1's load needs, because the respin can only rewire them. The table
lists every A0 net that A1 loads, apart from the spare clusters' tie nets.
Its loads were read from the release 1.0 databases with the sign-off
parasitics of the A0 and A1 runs at SS, and the slew is A1's worst at the
driver.

========================================  =========================  ====================  ====================================  ============  ===========
hook net                                  A0 driver                  A0 load               A1 load                               A1 slew (ps)  release 1.1
========================================  =========================  ====================  ====================================  ============  ===========
``u_regs/sticky_clear_strobe[3:0]``       NOR2x1 R                   none                  1 pin, 2.2 to 5.1 fF                  68 to 109     NOR2x2 R
shared term of the four strobes           INVx1 R                    4 pins, 11.0 fF       as in A0, on the flags' paths         178           INVx3 R
``u_regs/status_read_select``             AND3x1 R                   6 pins, 3.7 fF        7 pins, 4.5 fF                        76            AND3x1 R
clip(c), from ``u_combiner/evt_clip[c]``  INVx1 R                    1 pin, 0.4 fF         2 pins, 2.3 to 3.5 fF                 46 to 62      INVx1 R
reset_n, the copy that A1 takes           INVx3 SL                   12 pins, 21.1 fF      20 pins, 33.4 fF                      146           INVx3 SL
old read term of bit 24 + c               OR4x1, AO221x1 or INVx1 R  1 pin, 1.3 to 2.2 fF  2 pins, 2.3 to 5.4 fF                 38 to 85      as in A0
QN of the four flag flip-flops            spare SDFHx1 R             1 pin, 0.6 to 1.0 fF  3 pins, 3.0 to 8.1 fF                 60 to 133     SDFHx1 R
``u_decoder/u_select/tie_agree_first``    TIELOx1 R                  13 pins, 13.9 fF      13 pins, 16.7 fF, from a spare INVx1  constant      TIELOx1 R
========================================  =========================  ====================  ====================================  ============  ===========

Only the strobes and their shared term lie on a path that A1 makes tight.
The other hooks keep about 150 ps of setup slack or more in A1, and their
slews stay far below the 320 ps limit. ``tie_agree_first`` is constant,
and in A1 a spare inverter drives it in place of A0's tie cell, so no A0
size reaches it. The reset copy is a repair buffer, not a kept net, and A1
picks whichever copy lies nearest.

You set the sizes in ``hook_driver_sizes`` in ``flow/config.tcl``. Each
entry names a net pattern, the size for the drivers of the nets that it
matches and, where it has a second size, the size for the driver of the one
input net that all those drivers share. After the clock tree is built, and
before setup is repaired, the layout sources ``flow/hook_drivers.tcl``. It
finds the strobes by their names, which come from the RTL and are kept
through synthesis and layout, and finds the shared term as the one input
common to their four drivers, since that net's name is made by synthesis.
Each driver takes the named size in its own threshold flavour, and a driver
that is already as large keeps its size. The script prints every swap and
stops when a pattern matches no net, a net has no driver, the drivers share
no single input, or a driver is of another function than its size. The
placement that follows setup repair legalizes the larger cells.

The strobes drive nothing in A0, so A0's own timing never reaches these
cells and repair would never size them.

Release 1.1
~~~~~~~~~~~

In release 1.1 the A1 script ran unchanged on the new A0's routed database.
It took the same 30 spare cells by role (1 for the tie rule, 29 for the
flags), moved 92 pins on 55 nets, and its XOR against A0 is empty on every
base layer and on M1. The A1 bench ran its twelve runs with ``+a1=1``.

================  ============  ============
figure            A0            A1
================  ============  ============
setup slack       +124.6 ps     +124.6 ps
hold slack        +13.6 ps      +13.6 ps
signal wire       378,633 um    379,858 um
cell area         7,530.2 um2   7,530.2 um2
power             39.35 mW      39.35 mW
================  ============  ============

The frozen check found 0 cells added, removed, resized or moved, and 55 nets
routed again. A1's worst setup path is now A0's own, from ``res_ready`` into
``u_results/head``. Timed with the A1 sign-off run's parasitics at SS, the
paths through the four clear strobes keep +301.1, +252.8, +294.4 and
+213.9 ps, against +38.5 ps for the worst of them in release 1.0. Figures are
from the A1 release run of ``runs/release_1_1.rst``.

The 900 MHz grade
~~~~~~~~~~~~~~~~~

The same script makes the 900 MHz grade's A1 from that grade's A0, with
``GRADE=900``. It first ran unchanged on the first routed 900 MHz A0 (run 24
of ``runs/runs.rst``), and A1 was timed at 1.111 ns before any setting of A0
was final. Every hook path kept at least +136 ps there, so no hook needed a
new size for timing. Two things came up on the later runs
(``runs/grade_900.rst``):

* The 900 MHz synthesis maps the capture gate of STATUS bit 27 as an OAI22,
  and the script now clears that inverted net instead of ORing into it (see
  Gates above). The earlier A1 failed sign-off's equivalence check there.
* The repair on global routes sees no load on the clear strobes in A0 and
  took their drivers back to NOR2x1 and the shared term to INVx1. The 900 MHz
  grade sets ``hook_drivers_fixed``, which holds the drivers that
  ``flow/hook_drivers.tcl`` sizes through every later repair.

On the release layout (run 26), with A1's sign-off parasitics at SS and the
core clock at 1.111 ns, the hooks read as follows:

========================================  =========================  =====  ==================
hook net                                  driver in A1               loads  setup slack
========================================  =========================  =====  ==================
``u_regs/sticky_clear_strobe[3:0]``       NOR2x2 R, held from A0     1      +191.7 to +254.6 ps
set pulses of ``u_combiner/evt_clip[c]``  A0's SDFHx1 R flip-flop    3      +445.1 to +500.7 ps
``u_decoder/u_select/tie_agree_first``    spare INVx1 R              7      constant
read terms and read data of bits 24-27    spare NOR2x1 and AO22x1 R  1-2    +283.0 ps or more
========================================  =========================  =====  ==================

A1's worst path is A0's own, ``res_ready`` into ``u_results/stored[2]``, as
in A0. The worst path through a hook runs from the STATUS write decode
through the strobe of context 3 into its flag, +191.7 ps:

======  ==========================================================  =====  =======
stage   cells (A0 unless named spare)                               delay  arrival
                                                                    (ps)   (ps)
======  ==========================================================  =====  =======
1       ``u_regs/access_addr[9]``, SDFHx1 R, QN                     114.6  423.6
2-5     address decode: AND4x1, AND5x1, AND2x2, OR4x1, AOI21x1 R    279.8  703.4
6-9     STATUS write decode: OA211x2, INVx1, OR2x2, INVx1 R         144.1  847.5
10      ``_53516_``, AND3x2 R, 16 loads                             75.7   923.2
11      shared term ``_53540_``, INVx3 R                            57.4   980.6
12      strobe 3 driver ``_71071_``, NOR2x2 R                       39.1   1019.7
13      ``spare_55_nor``, NOR2x1 R, flag kept unless cleared        21.2   1040.9
14      ``spare_55_mux``, AO22x1 R, next state                      83.4   1124.3
15      wire to ``spare_68_flop_b`` D, SDFHx1 R                     3.0    1127.3
======  ==========================================================  =====  =======

The launch clock arrives at 309.1 ps. The capture clock reaches the flag at
1,377.4 ps, and after 40 ps of uncertainty, 35.6 ps of common-path
pessimism given back and 54.0 ps of setup, the data are required at
1,319.0 ps. The figures come from ``flow/timing_classes.tcl`` and a path
report on the A1 sign-off parasitics of run 26, which the release rebuilt
byte for byte.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

The same script makes the derivative's A1 from its A0, with
``GRADE=compact``. It ran unchanged on the first routed compact A0 (run 31 of
``runs/runs.rst``) before any setting of A0 was final, and the derivative
holds the clear-strobe drivers at NOR2x2 and their shared term at INVx3
through every repair, as the 900 MHz grade does. The synthesis is the
800 MHz grade's, so the capture gates of bits 24 to 27 are the and-or cells
of that grade.

At 66% utilization the spare clusters next to the register block are fewer
and farther apart. The script took 1 cell for the tie rule and 29 for the
sticky flags from 123 clusters, with the gates of flag 3 in a cluster
27.8 um from its flop (19.5 um for flag 1; the 800 MHz A1 used clusters
within 12 um). The router rewired 56 nets, and the frozen check found no
cell added, removed, resized or moved and the other 49,443 nets equal to
A0's. The XOR against A0 is empty on all 20 layers that it compares, the base
layers and M1.

With A1's sign-off parasitics at SS, the hooks read as follows:

========================================  =========================  =====  ==================
hook net                                  driver in A1               loads  setup slack
========================================  =========================  =====  ==================
``u_regs/sticky_clear_strobe[3:0]``       NOR2x2 R, held from A0     1      +195.5 to +249.2 ps
set pulses of ``u_combiner/evt_clip[c]``  A0's SDFHx1 R flip-flop    3      +586.9 to +592.5 ps
``u_decoder/u_select/tie_agree_first``    spare INVx1 R              13     constant
read terms and read data of bits 24-27    spare NOR2x1 and AO22x1 R  1-2    +516.9 ps or more
========================================  =========================  =====  ==================

A1's worst path is A0's own, from ``u_decoder/unit_second[57]`` into the
flip-flop stages of slot 7, +69.0 ps as in A0. The worst path through a hook
runs from the STATUS write decode through the strobe of context 3 into its
flag, +195.5 ps:

======  ==========================================================  =====  =======
stage   cells (A0 unless named spare)                               delay  arrival
                                                                    (ps)   (ps)
======  ==========================================================  =====  =======
1       ``u_regs/access_addr[10]``, SDFHx1 R, QN                    106.8  438.8
2-6     address decode: AND4x1, AND2x2, AND5x1 L, INVx1, OR3x1 R    335.2  774.0
7-10    STATUS write decode: AND4x1, OA21x2, OA211x2, INVx1 L       113.8  887.8
11-13   OR2x2, INVx1, AND3x1 R                                      97.9   985.7
14      repair buffer, BUFx2 R, 17 loads                            60.9   1046.7
15      shared term ``_71407_``, INVx3 SL                           46.3   1092.9
16      strobe 3 driver ``_71411_``, NOR2x2 R, 7.5 fF of wire       109.2  1202.2
17      ``spare_43_nor``, NOR2x1 R, flag kept unless cleared        30.4   1232.5
18      ``spare_43_mux``, AO22x1 R, next state                      54.6   1287.1
19      wire to ``spare_44_flop_b`` D, SDFHx1 R                     0.6    1287.8
======  ==========================================================  =====  =======

The launch clock arrives at 332.0 ps. The capture clock reaches the flag at
1,533.8 ps, and after 40 ps of uncertainty, 30.9 ps of common-path
pessimism given back and 41.4 ps of setup, the data are required at
1,483.3 ps. The strobe driver's stage is the longest of the hook, because
its new wire runs 27.8 um to the cluster, and it still leaves 195 ps.
Hold on every hook is +23.0 ps or more at FF, the set pulses being the
closest. The figures come from ``flow/timing_classes.tcl`` and a path report
on the A1 sign-off parasitics of run 31 (``runs/baseline_compact.rst``).

Release 1.4
~~~~~~~~~~~

Release 1.4 lays every A0 out again from the mended register block, and the
script makes each grade's A1 from it with the read path described under
Gates above. The figures in the sections before this one are those of the
layouts they name. On the release 1.4 layouts the script took 1 cell for the
tie rule and 30 for the flags on each grade, and the XOR against A0 is empty
on all 20 layers that it compares. On the 900 MHz grade the first route of
the changed nets left 7 markers against two held nets, which were routed
again with them (see Method).

With each A1's sign-off parasitics and the core clock of its grade, the
hooks read as follows (``flow/timing_classes.tcl``):

=========================================  ==============  ==============  ==============
worst slack through the hooks              800 MHz         900 MHz         compact
=========================================  ==============  ==============  ==============
clear strobes and flag next states (SS)    +131.4 ps       +62.7 ps        +304.1 ps
read terms and read data (SS)              +110.4 ps       +97.0 ps        +176.0 ps
comparators behind the tie rule (SS)       +91.6 ps        +66.7 ps        +130.4 ps
every hook, hold at FF                     +27.5 ps        +22.9 ps        +24.6 ps
=========================================  ==============  ==============  ==============
