Routing onto the macro pins
===========================

The first detailed route of the full block did not close. It left 1,588
markers, and every one of them sat on M4 or the vias next to it at two bank
columns: the west edge of banks 1 and 9 (x = 29.43 um) and the east edge of
banks 4 and 12 (x = 85.03 um). The router's own summary named the cause::

   Violations left: 724 Metal Spacing on M4, 247 Lef58SpacingEndOfLine on M4, 202 Lef58EolKeepOut on M4,
   156 Short on M4, 149 Corner Spacing on M4, 32 Lef58EolKeepOut on M5, 27 Cut Spacing on V4, 25 DeadEnd.
     30 at ( 84.93 121.20 ) - ( 85.14 122.42 ): pins or wires hemmed in by obstructions or supply wires

Cause
-----

A register file pin is a 24 nm wide M4 shape on the macro edge, and the
macro's own M4 supply stripes start 24 nm behind it. The markers paired a pin's
access wire with a VDD or VSS stripe. The two columns had nothing in common
but their position against the vertical track grids: at both, an M5 track
crossed the pins 2 to 8 nm inside their outer edge. The router then landed
its via on the pin there, and the via's M4 enclosure reached the stripes.
The other columns, whose tracks fell elsewhere, routed clean.

Four more routes on the same netlist narrowed the rule down. Moving the banks
so that an M3 track ran 4 nm outside each edge made it worse, because it moved
other columns onto M5 tracks. Holding an M5 track 8 nm or 20 nm outside each
edge cleared most columns but not all, and the columns that still failed had
an M3 track 7 nm inside the edge. Keeping both M3 and M5 tracks 15 nm clear
inside every edge closed the route on the first grid. On the second grid the
router then also used M5 tracks 1 nm outside two R0 edges for two pins at
once, so tracks are now kept 12 nm clear outside as well.

Fix
---

``flow/floorplan.tcl`` moves each macro by the smallest amount, at most a few
nanometres so far, that keeps every M3 and M5 track at least 12 nm outside and
15 nm inside its pin edge. The channel widths and the flush edges are
unchanged, and the floorplan check still passes.

========================================  ==========  ============  ============
banks placed with                         markers     setup (ps)    hold (ps)
========================================  ==========  ============  ============
channel widths alone                      1,588       +120          +14
M3 track 4 nm outside                     2,835       +122          +14
M5 track 8 nm outside                     13          +46           +13
M5 track 20 nm outside                    336         +86           +13
M3 and M5 15 nm clear inside              0           +109          +14
same, with the M7 power straps            22          +78           +13
12 nm outside and 15 nm inside            0           +97           +14
========================================  ==========  ============  ============

Slack is the flow's own, at the slow corner for setup and the fast one for
hold, on wires extracted after detailed routing. It moves with the placement
from run to run, not with the pin rule. The marker counts are the router's
own, and sign-off's routing check agreed with the clean runs.
