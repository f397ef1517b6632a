Layout runs
===========

Each row is one build from synthesis to the stage named, on the same RTL.
Setup and hold are at the slow and fast corners. Where a sign-off run judged
the layout, its figures are given, since they count. Otherwise they are the
flow's own, on wires extracted after detailed routing. Overflow is the global
router's, after the 25% of each layer that it keeps for the detailed router,
and area is that of the standard cells and macros. The records explain the
runs that decided something.

=====  ===================================  ==========  ==========  ======  ==========  ========  ======  ==========
run    change                               reached     setup WNS   TNS     hold WNS    overflow  DRC     area (um2)
=====  ===================================  ==========  ==========  ======  ==========  ========  ======  ==========
1      first clock tree and routing         route       +120 ps     0       +14 ps      0         1,588   14,444
2      M3 track 4 nm outside macro pins     route       +122 ps     0       +14 ps      0         2,835   14,436
3      M5 track 8 nm outside macro pins     route       +46 ps      0       +13 ps      0         13      14,448
4      M5 track 20 nm outside macro pins    route       +86 ps      0       +13 ps      0         336     14,411
5      tracks 15 nm clear inside the pins   sign-off    +124 ps     0       -91 ps      0         3,799   14,432
6      M7 straps, both modes, port buffers  route       +78 ps      0       +13 ps      0         22      14,465
7      tracks 12 nm clear outside too       sign-off    +81 ps      0       +14 ps      0         0       14,490
8      slew repair on the scan_en tree      sign-off    +81 ps      0       +12 ps      0         0       14,487
9      inferred clock gates                 route       +88 ps      0       +13 ps      0         0       not kept
10     spare flops on trunks only           sign-off    +96 ps      0       +5 ps       0         0       14,155
11     macro clocks fed one level up        sign-off    +95 ps      0       +7 ps       0         0       14,248
12     review cases, spares for 2%          sign-off    +84 ps      0       +3.5 ps     0         0       14,114
13     A1 respin on run 12, 30 spares       sign-off    +38 ps      0       +3.5 ps     0         0       14,114
14     release 1.0, clean clone of 9dfb278  release     +84 ps      0       +3.5 ps     0         0       14,114
15     scan order by tree, hold stage       route       +51 ps      0       +11 ps      0         0       13,855
16     setup and hold repaired together     timing      +87 ps      0       +9.9 ps     0         0       13,845
17     macros aimed ahead on the tree       hold        +36 ps      0       +15 ps      n/a       n/a     not kept
18     macro branch, a buffer per group     hold        +69 ps      0       +15 ps      n/a       n/a     not kept
19     spokes, a buffer per group           hold        +57 ps      0       +15 ps      n/a       n/a     not kept
20     spokes, a buffer per pin             route       +116 ps     0       +8.6 ps     0         0       13,819
21     run 20 with ICGx3 coarse gates       route       +68 ps      0       +9.9 ps     0         0       13,805
22     run 20, spares for 1.12 growth       sign-off    +125 ps     0       +13.6 ps    0         0       13,790
23     release 1.1, clean clone of d023c30  release     +125 ps     0       +13.6 ps    0         0       13,790
24     900 MHz, the 800 MHz settings        timing      +55.6 ps    0       +8.5 ps     0         0       13,826
25     test pins free on routes, spares     sign-off    +73.3 ps    0       +12.7 ps    0         0       13,855
26     hook drivers held at A1 sizes        sign-off    +50.4 ps    0       +12.5 ps    0         0       13,892
27     release 1.2, clean clone of 3ddedfe  release     +50.4 ps    0       +12.5 ps    0         0       13,892
28     compact, lanes arrangement           global      +67.8 ps    0       +15.0 ps    0         n/a     13,871
29     compact, east_span arrangement       global      +70.0 ps    0       +15.0 ps    0         n/a     13,911
30     compact, middle_pairs arrangement    global      +43.0 ps    0       +15.0 ps    0         n/a     13,895
31     compact, east_span, first routed     sign-off    +69.9 ps    0       +13.7 ps    0         0       13,770
32     release 1.3.1, clean clone b05da0d   release     +69.9 ps    0       +13.7 ps    0         0       13,770
33     release 1.4, register-port mend      sign-off    +95.0 ps    0       +14.0 ps    0         0       13,824
=====  ===================================  ==========  ==========  ======  ==========  ========  ======  ==========

Runs 1 to 5 are recorded in ``route_macro_pins.rst``, runs 5, 7 and 8 in
``signoff_first_layout.rst``, runs 9 and 10 in ``clock_gating.rst`` and
``signoff_gated_layout.rst``, run 11 in ``macro_clock_feed.rst`` and run 12 in
``review_cases_rebuild.rst``. Run 13 is the A1 respin on the database of run
12 (``respin_a1.rst``).

``make signoff THREADS=8`` was then run once from a clean clone of commit
48a0405, with its build folder on another disk. It rebuilt runs 12 and 13
from the sources, and their final DEF files matched the earlier ones byte for
byte. The sign-off command gave SIGNOFF PASS on both configurations, with
record comparing the figures against ``signoff.csv``::

   SIGNOFF PASS pbch_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbch_decoder_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The eight own checks then passed (``checks: 8 passed, 0 failed``, idle power
12.2%), ``make handoff`` wrote 26 files, and make ended with exit status 0.

Before
them, the trial netlist was taken to detailed placement only
(``placement_trial.rst``). The DRC figure of run 5 is sign-off's count on its
deck (V6 spacing and M7 width in the power grid); the router itself left no
marker there. Run 6 stopped at 22 router markers and was not judged.

Runs 15 to 22 are release 1.1's layout work (``scan_order_hold.rst``) on
the placement of release 1.0, except run 22, whose spare clusters differ. Runs
17 to 19 stopped after the hold stage, so their figures are the flow's
estimates there. The area of runs 15, 20 and 21 is the flow's design area
less the 114 um2 of tap and end cells (3,915 cells of 0.029 um2) that
sign-off leaves out. Run 16 was judged by the sign-off timing checks alone,
and run 22 by whole sign-off runs of A0 and A1 (``release_1_1.rst``).

Run 14 is release 1.0 (``release_1_0.rst``). ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt runs 12 and 13 in a clean clone of commit
9dfb278 from the same RTL and scripts, and sign-off recorded the same
figures. ``signoff run --release`` was then run on both configurations. Its
row gives A0's figures. A1's are those of run 13.

Run 23 is release 1.1 (``release_1_1.rst``). ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt run 22 and its A1 respin in a clean clone of
commit d023c30, and their final DEF files equalled the work tree's byte for
byte. ``signoff run --release`` then gave SIGNOFF PASS on both
configurations. Its row gives A0's figures, and A1's setup and hold slacks
are the same to 0.1 ps.

Runs 24 to 26 are the 900 MHz grade (``grade_900.rst``), built with
``GRADE=900`` from the same RTL, so their slacks are at 1.111 ns. Run 24 was
judged by the sign-off timing checks alone, run 25 by whole sign-off runs of
A0 and A1, and run 26 by a whole sign-off run of its A1 (29 passed, record
failed for want of a row) and by release 1.2's runs, which rebuilt it byte
for byte. Run 27 is release 1.2 (``release_1_2.rst``):
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt run 26 and its A1,
rebuilt the 800 MHz levels, which equalled release 1.1 byte for byte, and
signed off all four levels. Its row gives the 900 MHz A0's figures.

Runs 28 to 30 are the compact derivative's floorplan trials
(``floorplan_compact.rst``), built with ``GRADE=compact`` from the 800 MHz
netlist and carried to global route by ``make trial-route``. Their slacks are
the flow's on global routes after the repair there, and their area is the
flow's design area, taps included. Run 31 is the chosen arrangement carried
to GDS, with its A1 (``baseline_compact.rst`` and ``compact.rst``), judged by
whole sign-off runs of A0 and A1.

Run 32 is release 1.3.1 (``release_1_3_1.rst``): one ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit b05da0d rebuilt every
level from the sources, found each final DEF and GDS equal to release 1.3's
checksums, signed off all six levels with the release bars and passed the
own checks of all three grades, in 3 h 14 min with at most 30.5 GiB of the
machine in use. Its row gives the compact A0's figures, which equal run
31's. Its stage table is in ``release_1_3_1.rst`` and its phases in
``signoff_schedule.rst``.

Run 33 is release 1.4 (``release_1_4.rst``): the register block keeps an
access that waits in the core through a register-port reset, so the three
grades and their A1 were laid out again from commit 21093e6 with release
1.3's settings, the A1 script of commit f8dc734, and one sign-off run with
``--record`` on each of the six levels. Its row gives the 800 MHz A0's
figures; the 900 MHz A0 has +34.9 ps and +13.1 ps, the compact A0 +110.8 ps
and +13.8 ps.
