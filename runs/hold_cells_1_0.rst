Hold-repair cells of release 1.0
================================

Release 1.1 must bring the hold-repair cells to at most 3,000, and those
that end at scan inputs to at most 1,000. This record measures release 1.0
with the new check ``check-hold-cells`` (``checks/hold_cells.py``), so that
the later figures are taken by the same rule.

What was read
-------------

Release 1.0 is commit 5a031d7. Its design files are those of 9dfb278, since
the commits between them change documents and run records only, and the
release build was made in a clean clone of 9dfb278 (``release_1_0.rst``).
The check read the netlist that ``checks/netlist.tcl`` wrote from that
build's final A0 database (``checks/netlist/final.v`` of the release build
folder), with the kit's RVT, LVT and SLVT cell LEFs for the areas. The
database's SHA-256 begins 53e32235 and the netlist's 6048f973. The command
was::

   make check-hold-cells CHECK_STAGE=release_1_0 \
     CHECK_NETLIST=$RELEASE_BUILD/checks/netlist/final.v

It took 8 s. The netlist was read whole (51,178 instances, 243 port bits,
9,581 sequential cells) and every master was found in the LEFs or among the
three macros.

Result
------

The check fails on both limits::

   hold_cells: hold-repair cells 5121, limit 3000, at scan inputs 2962, limit 1000: FAIL

=========  =====  ========  ===============  =========================
class      cells  area um2  hold cells only  masters
=========  =====  ========  ===============  =========================
scan-in    2,962  227.3     2,962            BUFx2 2,573, BUFx4 389
sram       1,304  106.5     646              BUFx2 913, BUFx4 391
flop-data  814    71.0      770              BUFx2 414, BUFx4 400
port       0      0.0       0
other      41     3.3       743              BUFx2 29, BUFx4 12
total      5,121  408.1     5,121            BUFx2 3,929, BUFx4 1,192
=========  =====  ========  ===============  =========================

The first columns follow each hold cell through further hold cells and
through plain buffers and inverters, as the check does. The column "hold
cells only" stops at the first load that is not a hold cell, which is how an
earlier form of the script counted. Only the SRAM, flip-flop data and other
classes move between the two. The check's own log shows why: 658 of the
1,304 cells at SRAM pins and 44 of the 814 at data pins reach them only
through a buffer or inverter. Of these 702, 666 follow a flip-flop's QN and
end at an inverter (INVx2 in 591 cases), which gives the SRAM or the next
flip-flop the true value. Another 35 sit on input ports, in front of the
port's input buffer.
77 cells reach loads of more than one class and are counted under the first
(52 of them scan-in). No cell drives a port, and none reaches no load.

The scan figures are::

   hold_cells: scan hops with a hold cell 2631 of 9573, 2937 hold cells on them
   hold_cells: scan inputs fed from scan_in ports 8, 8 of them with a hold cell, 25 hold cells on them

Every hold cell is a BUFx2 or BUFx4 (RVT). No delay cell (HB1xp67 to
HB4xp67) occurs, and none of the 471 BUFx3 and 284 BUFx5 of the netlist is a
hold cell.

Against the baseline
--------------------

The architecture plan (section "Release 1.1: scan order and hold recovery")
gives a baseline read from the same netlist.

=====================================  ==================  ===============
figure                                 plan                this check
=====================================  ==================  ===============
hold-repair cells                      5,121               5,121
their area                             about 408 um2       408.1 um2
at scan inputs                         about 2,960         2,962
their area                             about 227 um2       227.3 um2
scan hops with a hold cell             2,639 of 9,581      2,631 of 9,573
at SRAM pins                           about 1,250         1,304
at flip-flop data pins                 about 770           814
other                                  about 140           41
=====================================  ==================  ===============

The total, the area and the scan-in count agree. The plan counts every SI
pin as a hop, the eight chain heads included, and every head carries one to
four hold cells between its ``scan_in`` input buffer and the first
flip-flop (25 in all), so its figures are the check's plus 8. The check
counts as hops only the SI pins fed from another flip-flop, since those are
the connections that scan reordering changes. The other classes depend on how
far a walk looks past inverters, and the plan's figures lie between the
check's two columns. The plan does not state its rule, so the rest of that
difference (about 50 cells at SRAM pins, 100 other) is not explained here.

Not checked
-----------

Only A0's netlist was read. A1 has the same hold cells, since its respin
adds, moves and resizes nothing, but its netlist was not counted. The check
reads connectivity alone, so it says nothing about the hold slack that the
cells buy, and a cell counted under one class may also pad another path
(the 77 cells above).
