PBCH decoder integration notes
==============================

The block is hardened flat as one hard macro, ``pbch_decoder``, on ASAP7, in
two speed grades: 800 MHz and 900 MHz.
Both grades have the same die, pins, floorplan and function. Its die is 182.952 by 141.210 um with a core of 180.792 by 139.050 um, and it
holds 16 register file banks along the north and south edges and three decoder
SRAMs in the east. A compact derivative of the 800 MHz grade puts the same
block in a die of 20,695.5 um2 (see the section on it below). This note tells
you what the layout flow hands over, how
the clock tree and routing are built, and what the next level must allow for.

Building the views
------------------

You build the layout and the views from a clean checkout with::

   make layout views picture THREADS=8

``make layout`` runs every stage from synthesis to the merged GDS, each stage
only when the content of its inputs has changed. Add ``GRADE=900`` to any
target for the 900 MHz grade, whose files lie under ``build/flow_900/``
and ``build/a1_900/`` in place of ``build/flow/`` and ``build/a1/``, or
``GRADE=compact`` for the compact derivative (``build/flow_compact/`` and
``build/a1_compact/``). On eight threads the stages
after synthesis take about five minutes together. Tool versions and the tool
behind each step are listed in ``tools/README.rst``.

==========================================  ============================================
file (under ``build/flow/``)                contents
==========================================  ============================================
``final/pbch_decoder.gds``                  layout with the kit's cells merged in; the
                                            SRAM and register file macros stay empty
                                            boxes, since the kit gives them no layout
``final/pbch_decoder.def``                  final placement and routing, fill included
``final/pbch_decoder.odb``                  final database
``synth/pbch_decoder.v``                    synthesized netlist
``views/pbch_decoder.lef``                  abstract, M1 to M9 blocked over the whole
                                            die
``views/pbch_decoder_CORNER.lib``           timing model, for slow, typical and fast
``views/pbch_decoder_CORNER.spef``          extracted parasitics at that corner
``views/pbch_decoder.v``                    final netlist, fill left out
``views/pbch_decoder.sdc``                  functional constraints as the views were
                                            timed
``views/clock_CORNER.txt``                  clock pin slew, skew and latency at that
                                            corner
==========================================  ============================================

Each timing model is written in a session that loads only its own corner.
With several corners loaded, the fast model takes the slow corner's
clock-to-output and hides hold misses at the next level. The models are
timed from a copy of the functional constraints without
``set_driving_cell``, because the model would otherwise count the port
driver's delay into every arc. You add your own driver at the next level.

Note that the macros have a typical view only, so every figure on a path
through a macro is an estimate at the slow and fast corners.

Pins and supplies
-----------------

Signal pins sit on M4 and M5. The LLR stream, ``clk``, ``rst_n``, the scan
inputs, ``scan_en`` and ``test_mode`` are on the west edge, and the results,
the register port, ``reg_clk``, ``reg_rst_n`` and the scan outputs are on the
east edge. Signals route on M2 to M7, and M1 carries only cell pins and rails.

The supply pins are the grid's M9 straps, 1.6 um wide at a pitch of 14.4 um
and running north-south, with M8 straps of the same size under them running
east-west. Connect the block from M9 or above. Below the straps the grid has
M1 and M2 rails, an M5 and M6 mesh, and M7 straps that join M6 to M8. Each
macro is fed from its own M4 stripes through M5 straps.

Clock tree
----------

``clk`` enters on the west edge and is buffered to a root near the die centre.
The three coarse clock gates (``u_cg_front``, ``u_cg_combiner`` and
``u_cg_decoder``) stand side by side at the centre, and the tree builder
balances their branches against the free-running one. The tree is built of
LVT buffers, and its wires are estimated on M5, where the trunks run.

The macro clock pins are taken off the gated clocks before the tree is built,
since on their own tree the macros were clocked far earlier or later than the
flip-flops that feed them. Once the register tree stands, each coarse gate
that clocks macros gets a branch of its own for them: a root buffer beside the
gate, fed from its output, a spoke buffer beside the root for each group of
macro pins within 30 um, and a buffer at each pin. No macro buffer loads a net
of the register tree, so the tree keeps the balance the tree builder gave it.
A port clock that ends up driving registers directly gets a root buffer, so
that ``reg_clk`` (79 registers) always has a tree.

The macros are clocked ahead of the flip-flops of their trunk on purpose.
Every macro input needs 50 ps of hold, while the macros' write paths keep
over 450 ps of setup slack at 800 MHz (about 310 ps at 900 MHz) and their
read paths over 750 ps, so the lead saves hold cells and costs no setup
that matters. The own clock-tree check holds every macro clock pin's lead on
the mean of its trunk's flip-flops between 0 and 160 ps at the slow corner
and between 0 and 110 ps at the fast one. It gives these arrivals on the
final 800 MHz layout, with extracted wires:

========  ======  =================  =================
trunk     corner  flip-flops         macro clock pins
========  ======  =================  =================
combiner  slow    330.4 to 346.1 ps  263.1 to 293.3 ps
combiner  fast    187.1 to 199.9 ps  150.1 to 177.0 ps
decoder   slow    332.0 to 360.6 ps  221.8 to 236.3 ps
decoder   fast    187.3 to 203.9 ps  127.7 to 138.7 ps
========  ======  =================  =================

The 900 MHz layout gives these, from its own clock-tree check. Its leads
are 58.3 to 131.0 ps at the slow corner and 22.8 to 68.6 ps at the fast
one:

========  ======  =================  =================
trunk     corner  flip-flops         macro clock pins
========  ======  =================  =================
combiner  slow    346.6 to 360.1 ps  265.6 to 297.3 ps
combiner  fast    193.8 to 207.6 ps  151.4 to 179.5 ps
decoder   slow    348.2 to 370.9 ps  224.1 to 240.2 ps
decoder   fast    192.6 to 209.9 ps  130.4 to 143.3 ps
========  ======  =================  =================

The figures below are from sign-off, as the mean arrival at the registers.
The trees of the two grades are built the same way, and differ only as
their placements do.

=========  =====  =======  =========  =======
clock      grade  slow     typical    fast
=========  =====  =======  =========  =======
clk        800    307 ps   223 ps     177 ps
clk        900    320 ps   232 ps     182 ps
reg_clk    800    179 ps   128 ps     100 ps
reg_clk    900    185 ps   131 ps     102 ps
=========  =====  =======  =========  =======

At 800 MHz, skew between registers on a path is 42.6 ps, and the largest
clock pin slew at typical is 42.3 ps. The registers at the ports lie within
21.6 ps of the mean arrival of their clock. At 900 MHz the same figures are
38.2 ps of skew, 37.9 ps of slew and 20.8 ps at the ports. These figures are
from the A0 sign-off runs of ``runs/release_1_4.rst``.

The worst slacks at sign-off, over both modes, are these. A1 differs from A0
only on the rewired flag paths, which keep 62.7 ps of setup slack or more at
900 MHz (110.4 ps at 800 MHz), since A0 sizes the drivers that they share
with it.

=====  ========  ==================  ==================
grade  revision  setup (slow)        hold (fast)
=====  ========  ==================  ==================
800    A0        +95.0 ps            +14.0 ps
800    A1        +95.0 ps            +14.0 ps
900    A0        +34.9 ps            +13.1 ps
900    A1        +35.7 ps            +13.1 ps
=====  ========  ==================  ==================

Sign-off times the flat layout one corner at a time, with its own extraction
of the routed wires, 5% on-chip variation and the clock uncertainties of the
constraints (40 ps setup, 10 ps hold). The figures come from the sign-off
runs of ``runs/release_1_4.rst``. The views are timed in the same way from the
final database, one corner in each session, with the flow's own extraction
and the functional constraints without ``set_driving_cell``.

The hold margins of +14.0 ps (800 MHz) and +13.1 ps (900 MHz) leave room
for flat timing at the next level,
which can read hold inside a block a few picoseconds worse than the block
alone. Time hold flat across the block as well as on the fast model. A hold miss on a
path inside the block cannot be mended at the top, only by a change of the
block's own layout.

Margins
-------

==================================  ========  ===============================================
setting                             value     reason
==================================  ========  ===============================================
tree skew limit                     30 ps     half of the 62.5 ps that port registers may lie
                                              from their clock's mean arrival
tree slew target                    60 ps     met at the slow corner, so typical stays near
                                              40 ps against its 60 ps limit
setup margin                        20 ps     kept for the change from estimated to
                                              extracted wires
hold margin                         15 ps     the same, and the macros' 50 ps hold is met
                                              by their clocks' lead and the repair
slew margin                         10%       sign-off read 334 ps on a net that the
                                              estimate had kept under 320 ps
global routing adjustment           25%       the platform's value for M2 to M7
macro pin track clearance           12, 15    nm outside and inside each pin edge
==================================  ========  ===============================================

Hold is repaired in both modes at the slow and fast corners together, in a
stage of its own after the scan chains have been reordered along the clock
tree, with the kit's delay cells HB1xp67 to HB4xp67. The shift mode times
``clk`` and ``reg_clk`` as one, so its repair also pads the register port
crossings, which the functional mode leaves out of hold. The final 800 MHz
layout carries 1,425 hold cells (91.1 um2), 230 of them at scan inputs, 302
at macro inputs and 878 at register data pins (``make check-hold-cells``).

On the final 800 MHz layout the flow's own timing on extracted wires read
+81.2 ps of setup and +14.3 ps of hold, against sign-off's +95.0 and
+14.0 ps. The flow's setup figure reads lower than sign-off's and its hold
figure 0.3 ps higher, so ``build/flow/eco/reports`` is a guide between
sign-off runs that needs a few ps of hold margin.

The macro positions along the edges are moved by up to a few nanometres so
that no M3 or M5 track runs close to a macro pin edge. Where one did, the
router dropped vias onto the pin that broke spacing to the macro's own M4
supply stripes, and the route did not close.

Routed timing fixes
-------------------

The eco stage times the routed database and changes it only where setup or
hold misses, or where a net misses its slew limit once ``scan_en`` and
``test_mode`` are free of their case values. Case analysis makes the nets
that only those pins drive look constant to every repair before routing,
while sign-off checks their slew. The stage repairs slew, then setup and hold
where they miss, takes the wires off every net whose pins changed, moved or
took another master, and routes those nets again. On release 1.1's layout it
resized the ``test_mode`` inverter that selects both reset bypasses, whose
100 um net had read 380 ps at sign-off against 320 ps, and routed two nets
again. On the final layouts of all three grades it found nothing to repair.
The 900 MHz grade frees both test pins for the slew repair on global routes
as well, so such nets are repaired before routing. To time it with
a sign-off run's own parasitics rather than the flow's extraction, you name
that run's folder::

   make layout ECO_PARASITICS=build/signoff/NAME/parasitics

The compact derivative
----------------------

The compact derivative (``GRADE=compact``, levels ``pbch_decoder_compact``
and ``pbch_decoder_compact_a1``) is the 800 MHz block in a smaller outline,
with the same netlist, pins, function, clocks and port budgets. Its files lie
under ``build/flow_compact/`` and ``build/a1_compact/``, and its views are
made the same way.

Its die is 163.782 by 126.360 um (20,695.5 um2) with a core of 161.622 by
124.200 um. The pairs of register file banks stand along the north and south
edges as in the released layout, with narrower lanes, and the decoder SRAMs
are in the east: mem a in the north-east corner, mem b in the south-east
corner and mem c between them, set back 11 um from the east edge. The pins
keep their sides and layers. The west pins lie between 35.2 and 91.1 um from
the die's south edge, and the east pins between 43.6 and 82.7 um, where the
released layout had a 16 um gap for them. The supply grid is the released
one, with its M9 straps at the same pitch, cut to the smaller die.

Its clock tree is built the same way. From sign-off, the mean arrival at the
registers is:

=========  =======  =========  =======
clock      slow     typical    fast
=========  =======  =========  =======
clk        322 ps   233 ps     183 ps
reg_clk    133 ps   95 ps      73 ps
=========  =======  =========  =======

Skew between registers on a path is 31.8 ps, the largest clock pin slew at
typical is 37.0 ps, and the registers at the ports lie within 19.0 ps of
their clock's mean arrival. The own clock-tree check gives these arrivals,
with the decoder SRAMs leading their trunk by 133.7 to 143.0 ps at the slow
corner and 68.9 to 77.2 ps at the fast one:

========  ======  =================  =================
trunk     corner  flip-flops         macro clock pins
========  ======  =================  =================
combiner  slow    359.5 to 369.0 ps  281.1 to 307.9 ps
combiner  fast    200.2 to 210.8 ps  160.4 to 183.8 ps
decoder   slow    351.9 to 366.7 ps  214.4 to 223.7 ps
decoder   fast    194.3 to 204.8 ps  122.1 to 130.4 ps
========  ======  =================  =================

The worst slacks at sign-off, over both modes, are +110.8 ps of setup at
the slow corner on A0 (+111.2 ps on A1) and +13.8 ps of hold at the fast corner
on A0 (+13.8 ps on A1). The rewired flag paths of A1 keep 176.0 ps of setup
slack or more. Fed over all of its M9 straps at its workload power of
39.37 mW, the derivative drops 0.68% on VDD and 0.65% on VSS, so the level
above has 1.32% and 1.35% of the 2% left. The figures are from the sign-off
runs of ``runs/release_1_4.rst``.

What the next level must allow for
----------------------------------

* The static drop limit of 2% per rail is shared between the levels, because
  their drops add. Fed over all of its M9 straps, the 800 MHz block drops
  0.94% on VDD and 0.83% on VSS at its workload power of 39.45 mW (typical
  corner, with the specification's estimate for each macro), so the level
  above has 1.06% and 1.17% left. The 900 MHz block drops 1.04% / 0.92%.
* The block's clock latency is the one in the table above for its grade.
  Balance the top's tree to it, and read hold from the fast model of the
  grade that you place.
* The abstract blocks M1 to M9 over the whole die, so the top routes no
  signal across the block.
* Each reset pin must be held low for at least four cycles of its own clock,
  with that clock running, because both resets are synchronized on both
  edges. ``llr_ready`` and ``res_valid`` fall two or three ``clk`` edges after
  ``rst_n`` falls, and ``reg_ack`` two or three ``reg_clk`` edges after
  ``reg_rst_n`` falls.
* The register port's initiator must drop an outstanding request when
  ``reg_rst_n`` asserts. A request held high through that reset is never
  served, and the port takes the next request only after ``reg_req`` has been
  low.
* At power-up, hold ``rst_n`` and ``reg_rst_n`` low together for at least four
  ``reg_clk`` cycles, so that the register block starts with no access
  waiting in its core.
* A register-port reset does not cancel a START or CTX_PERIOD write that has
  reached the core. It still runs, without an acknowledge, and the next access
  waits for it. After such a reset, read CTX_STATE or ``STATUS.clear_busy``
  back rather than writing the command again.
* Firmware must wait for ``STATUS.clear_busy`` to fall after a START before it
  sends the new cell's SSBs into that context and before it writes another
  START, because a START of the context being decoded waits for the command's
  last load.

Revisions
---------

A1 is a metal-only respin of A0 (``doc/respin.rst``). Both revisions ship
and have the same die, pins, abstract and placement. Their timing models
differ only on the paths of the rewired nets. ``make handoff`` puts both
levels' databases, DEF and GDS files and view sets in
``build/handoff/800mhz/a0``, ``build/handoff/800mhz/a1``,
``build/handoff/900mhz/a0``, ``build/handoff/900mhz/a1``,
``build/handoff/compact/a0`` and ``build/handoff/compact/a1``, with each A1's
spare-cell map and its XOR against its A0, and one list of checksums. Each
level's Liberty views are timed at that level's clock.
