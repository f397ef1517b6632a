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
saturation flags             29     per flag: one SDFHx1 holding the flag F, a
                                    NOR2 giving F and not clear, an AO22 giving
                                    the next state, a NOR2 giving the read term,
                                    an AO22 ORing it into the read data, and two
                                    XOR2x2 repeating the clip pulse and F across
                                    the die. One INVx1 inverts the STATUS read
                                    select for all four flags.
===========================  =====  ==============================================

The flags use these equations, where ``QN`` is the spare flip-flop's output
and ``reset_n`` the synchronized core reset:

* kept = NOR(QN, clear(c)), which is F and not clear,
* next = AO22(reset_n, clip(c), reset_n, kept), which is reset_n and (clip or
  kept),
* term = NOR(select_n, QN), which is the STATUS read select and F,
* read = AO22(old, old, term, term), which is the old read term of bit 24 + c
  or the flag.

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
old read term of bit 24 + c     the input of the gate in front of
                                ``u_regs/cross_rdata[24 + c]`` that no other of
                                the four gates shares and that does not come back
                                from the flip-flop's own output
==============================  ====================================================

Each flag's flip-flop is the free spare flip-flop nearest to the driver of
its clear strobe whose clock traces back to ``clk`` through buffers alone.
The NOR2 and AO22 of the next state come from the cluster nearest to that
driver that still has both, and those of the read term from the cluster
nearest to the capture gate. The strobe comes from the address decode late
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
   ran them over held wires (49 violations). Routed whole, they closed.
#. ``eco/a1_wires.py splice`` puts the routed nets back into the edited DEF,
   checks that each joins all its pins, and that every other net is the same
   text as in A0's DEF.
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
unloaded gate. The worst flag path still runs through A0's INVx1 that
drives all four clear strobes, which a metal-only change cannot resize.
