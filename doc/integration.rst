PBCH decoder integration notes
==============================

The block is hardened flat as one hard macro, ``pbch_decoder``, on ASAP7. Its
die is 182.952 by 141.210 um with a core of 180.792 by 139.050 um, and it
holds 16 register file banks along the north and south edges and three decoder
SRAMs in the east. This note tells you what the layout flow hands over, how
the clock tree and routing are built, and what the next level must allow for.

Building the views
------------------

You build the layout and the views from a clean checkout with::

   make layout views picture THREADS=8

``make layout`` runs every stage from synthesis to the merged GDS, each stage
only when the content of its inputs has changed. On eight threads the stages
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
flip-flops that feed them. Afterwards each pin gets a buffer of its own. It is
fed from the parent net of the nearest tree buffer that clocks registers of
the same coarse gate directly, or from the net one level above, whichever
brings its arrival at the slow corner nearer to those registers, and it takes
the size that does the same. The search never passes an inferred clock gate,
so a macro never hangs behind a register group's own enable. A port clock
that ends up driving registers directly gets a root buffer, so that
``reg_clk`` (79 registers) always has a tree.

The figures below are from sign-off, as the mean arrival at the registers.

=========  =======  =========  =======
clock      slow     typical    fast
=========  =======  =========  =======
clk        303 ps   222 ps     177 ps
reg_clk    244 ps   175 ps     136 ps
=========  =======  =========  =======

Skew between registers on a path is 36 ps, and the largest clock pin slew at
typical is 42 ps. The registers at the ports lie within 8.6 ps of the mean
arrival of their clock. These figures are from the whole sign-off run of
``runs/review_cases_rebuild.rst``.

The worst slacks at sign-off, over both modes, are these. A1 differs from A0
only on the rewired flag paths, which set its setup figure.

========  ==================  ==================
revision  setup (slow)        hold (fast)
========  ==================  ==================
A0        +84.2 ps            +3.5 ps
A1        +38.5 ps            +3.5 ps
========  ==================  ==================

Sign-off times the flat layout one corner at a time, with its own extraction
of the routed wires, 5% on-chip variation and the clock uncertainties of the
constraints (40 ps setup, 10 ps hold). The figures come from the release
runs of ``runs/release_1_0.rst``, and equal those of the whole sign-off runs
of ``runs/review_cases_rebuild.rst`` (A0) and ``runs/respin_a1.rst`` (A1). The views are timed in the same way from the
final database, one corner in each session, with the flow's own extraction
and the functional constraints without ``set_driving_cell``.

The hold margin of 3.5 ps is thin. Flat timing at the next level can read
hold inside a block a few picoseconds worse than the block alone, so time
hold flat across the block as well as on the fast model. A hold miss on a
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
                                              from their Liberty view
slew margin                         10%       sign-off read 334 ps on a net that the
                                              estimate had kept under 320 ps
global routing adjustment           25%       the platform's value for M2 to M7
macro pin track clearance           12, 15    nm outside and inside each pin edge
==================================  ========  ===============================================

Hold is repaired in both modes at the slow and fast corners together. The
shift mode times ``clk`` and ``reg_clk`` as one, so its repair also pads the
register port crossings, which the functional mode leaves out of hold. In run
11 of ``runs/runs.rst`` about 5,700 hold buffers were added, about 3,300 of
them on scan paths and the rest before macro inputs and register data pins.

The flow's own timing on extracted wires came within 2 ps of sign-off's on
the layout of run 11 in ``runs/runs.rst`` (93.9 against 95.4 ps of setup
slack, 8.8 against 6.8 ps of hold slack), so ``build/flow/eco/reports`` can be
trusted between sign-off runs.

The macro positions along the edges are moved by up to a few nanometres so
that no M3 or M5 track runs close to a macro pin edge. Where one did, the
router dropped vias onto the pin that broke spacing to the macro's own M4
supply stripes, and the route did not close.

Routed timing fixes
-------------------

The eco stage times the routed database and changes it only where setup or
hold misses. It then repairs slew, setup and hold, takes the wires off every
net whose pins changed or moved, and routes those nets again. To time it with
a sign-off run's own parasitics rather than the flow's extraction, you name
that run's folder::

   make layout ECO_PARASITICS=build/signoff/NAME/parasitics

What the next level must allow for
----------------------------------

* The static drop limit of 2% per rail is shared between the levels, because
  their drops add. Fed over all of its M9 straps, the block drops 0.94% on VDD
  and 0.83% on VSS at its workload power of 39.35 mW (typical corner, with the
  specification's estimate for each macro), so the level above has 1.06% and
  1.17% left.
* The block's clock latency is the one in the table above. Balance the top's
  tree to it, and read hold from the fast model.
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
* Firmware must wait for ``STATUS.clear_busy`` to fall after a START before it
  sends the new cell's SSBs into that context, because a START of the context
  being decoded waits for the command's last load.

Revisions
---------

A1 is a metal-only respin of A0 (``doc/respin.rst``). Both revisions ship
and have the same die, pins, abstract and placement. Their timing models
differ only on the paths of the rewired nets. ``make handoff`` puts both
databases, DEF and GDS files and view sets in ``build/handoff/a0`` and
``build/handoff/a1``, with A1's spare-cell map and its XOR against A0 and a
list of checksums.
