Scan order and hold recovery
============================

Release 1.0 carried 5,121 hold-repair cells (408.1 um2), 2,962 of them at
scan inputs, and its hold slack at the fast corner was +3.5 ps. The record
"Hold paths of release 1.0 before repair" shows why: the chains were stitched
by location before the tree existed, so most hops joined flip-flops under
different gates, and the register files were clocked 36 ps after the
flip-flops that write them. This record covers the layout changes of release
1.1 and the runs that chose them (runs 15 to 22 of ``runs.rst``). Every run
starts from the same synthesized netlist and placement as release 1.0, except
run 22, whose spare clusters differ.

Changes
-------

The tree stage no longer repairs hold. A new stage after it (``make order``)
walks each clock tree depth first, from the clock port down, and at every net
takes the load nearest to the last flip-flop taken. Flip-flops of one leaf
therefore follow each other, leaves of one gate follow each other, and the
walk between them goes by location. The walk on ``clk`` is cut into seven
chains of equal length (1,349 or 1,350 flip-flops in run 22) and ``reg_clk``
gives chain 7 (81). Only scan inputs are reconnected, and a chain that would
end on a synchronizer's first stage swaps its last two flip-flops. The same
stage then sizes the A1 hook drivers, repairs slew and setup, and saves its
database. Hold is repaired in a stage of its own (``make hold``), with the
kit's delay cells HB1xp67 to HB4xp67 freed for that repair alone.

On global routes, setup and hold are repaired in one call with the delay
cells freed. Setup repair on its own was taken back in run 15 ("it cost hold
slack"), because the hold stage had already brought hold down to its margin,
and the routed setup slack stayed at +50.8 ps.

The macro clock pins now hang on a branch of their own from each coarse gate
(run 20 on): a root buffer beside the gate, a spoke buffer beside the root
for each group of pins within 30 um, and a buffer at each pin.

Hold cells by run
-----------------

Counts are those of ``check-hold-cells`` on each run's hold stage database
and, where the run was routed, on its final database. Setup and hold are the
flow's own at the hold stage (estimated wires) or after routing (extracted),
in ps.

===  ===========================================  =====  =======  =====  =========  =====  =====  ======  =====
run  change                                       stage  scan-in  SRAM   flop data  other  total  setup   hold
===  ===========================================  =====  =======  =====  =========  =====  =====  ======  =====
1.0  release 1.0                                  final  2,962    1,304  814        41     5,121  +72.0   +5.5
15   scan order by tree, hold stage, delay cells  hold   209      732    290        5      1,236  +52.2   +15.0
15                                                final  261      1,387  625        10     2,283  +50.8   +11.3
16   setup and hold repaired together on routes   final  231      1,332  597        5      2,165  +80.9   +7.8
17   macros aimed 80 ps ahead, on the tree        hold   218      31     387        8      644    +36.2   +15.0
18   macro branch, one buffer per group           hold   210      440    377        10     1,037  +69.4   +15.0
19   spokes, one buffer per group                 hold   209      323    348        11     891    +56.7   +15.0
20   spokes, one buffer per pin                   hold   203      212    350        8      773    +54.1   +15.0
20                                                final  241      222    762        8      1,233  +116.3  +8.6
21   run 20 with ICGx3 coarse gates               final  266      455    770        14     1,505  +68.1   +9.9
22   run 20 with spares for 1.12 growth           hold   204      294    387        22     907    +51.7   +15.0
22                                                final  239      386    778        23     1,426  +108.8  +13.7
===  ===========================================  =====  =======  =====  =========  =====  =====  ======  =====

The 1.0 row counts the release netlist ("Hold-repair cells of release 1.0")
and gives the flow's routed figures of that build. Runs 16 to 21 were built
in scratch folders from the working files of their time. Run 22 was built
twice, in a scratch worktree and from commit dd3ecad in the project, and the
two final DEF files are equal byte for byte.

Scan order
----------

Before the reorder, 2,453 scan inputs of run 22 were below the 15 ps hold
margin at the fast corner (worst -51.9 ps). After it, 204 were (worst
-22.9 ps), and 239 hold cells end at scan inputs in the final netlist, on 226
of its 9,517 hops. The rest of the hold cells at scan inputs sit where a
chain passes from one leaf or gate to the next.

The kit's scan flip-flop drives QN only, so each hop loads the launching
flip-flop's functional net, and every reordered flip-flop's net changed. The
order stage times setup at the slow corner before and after the reorder and
after its repair (run 22, estimated wires)::

   order: before the reorder, setup slack at the slow corner 45.8 ps, into the survivor selection 50.5 ps
   order: after the reorder, setup slack at the slow corner 31.7 ps, into the survivor selection 52.1 ps
   order: after setup repair, setup slack at the slow corner 51.7 ps, into the survivor selection 52.1 ps

The survivor selection's worst paths run from ``u_decoder/path_metric`` and
``u_decoder/penalty_metric`` to ``u_decoder/u_select/keep_flag`` and
``path_rank``, and from ``path_rank`` to ``u_decoder/decode_cycles``
(``build/flow/order/reports/setup_selection_*.txt``). In run 21 the reorder
took the selection from +47.4 to -32.9 ps before repair, which then brought it
back to +47.9 ps, so the repair after the reorder is needed.

Combiner trunk
--------------

With 1.0's tree, the combiner trunk's 1,646 flip-flops arrived from 337.5 to
370.7 ps (mean 352.7) at the slow corner on estimated wires, against 10 to
18 ps of spread on the other trunks. The latest were free-running flip-flops
under the nets that also fed the macro clock buffers, the spare flip-flops at
the west edge, and the bank clock pins themselves. Taking the 35 macro clock
buffers off the built tree moved the flip-flops to 334.9 to 354.6 ps (mean
343.4): the buffers, 18 of them BUFx12f with 2.26 fF inputs, loaded the shared
tree nets after the tree builder had balanced them. Moving each buffer beside
its leaf driver instead of the pin (run 16) changed nothing (338.3 to
371.6 ps), so the load was the buffers' inputs, not the wire to the pins.

Aiming the macro clocks 80 ps ahead of the trunk's mean by feeding them
higher up the same tree (run 17) removed almost every hold cell at the SRAM
pins, but 26 BUFx12f then hung on the trunk's root net. The whole trunk moved
44 ps later (384.1 to 414.9 ps) and setup fell to +36.2 ps at the hold stage.
A branch of its own off each coarse gate keeps that load off the register
tree. One root buffer driving all eight groups stretched its net over the
die and the groups came 73 ps apart (run 18). A spoke buffer for each group
beside the root fixed that (run 19), and a buffer at each pin replaced the
group buffers that had driven four pins with 126 ps of slew (run 20).

In run 22 the combiner flip-flops arrive from 363.3 to 375.9 ps (12.6 ps of
spread, mean 367.7) and its 32 bank clock pins from 292.7 to 334.0 ps, 34 to
75 ps ahead of the mean. The trunk as a whole is about 15 ps later than in
1.0, because the coarse gate, an ICGx1 from the RTL, now drives the branch's
root buffer as well as the tree's. Giving the coarse gates the ICGx3 size
before the tree (run 21) cost 48 ps of routed setup slack against run 20 and
more hold cells, and was not kept.

The macros' lead costs setup only on their input paths, which have room for
it. On the final database of run 22, timed at the slow corner on the flow's
wire estimate, the register files' inputs keep 467 ps of setup slack or more
and their outputs 828 ps, and the decoder memories' 716 and 788 ps.

Spare cells
-----------

With hold repaired by delay cells, the cell area grows less after the spare
stage: 6,880 um2 at global placement became 7,530 um2 in run 22 (+9.5%),
against +14.7% in 1.0. The spares are now sized for a growth of 1.12 in
place of 1.25, which gives 116 clusters instead of 144. In run 22 they take
153.9 um2, 2.044% of the final cell area, with every cell within 12.1 um of a
cluster (``check-spares``).

Not checked
-----------

The counts of runs 16 to 21 come from scratch builds, whose folders are not
kept. The arrivals of the combiner trunk come from the tree stage on
estimated wires, at the slow corner only. Runs 17 to 19 stopped after the
hold stage and were not routed. In run 22 the hold repair also resized 66
input port buffers to delay cells, and the combined repair on global routes
took HB1xp67 for two of its setup buffers. The hold-cell count includes
neither, since their names are not those of hold cells.
