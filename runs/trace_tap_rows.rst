Tap cells in narrow lane rows
=============================

The floorplan stage of every level cuts the rows round the 19 macros with
OpenROAD's ``tapcell``. The settings are a row halo of 0.54 um on every side
(the macro keep-out, not the pin halo), ``-row_min_width 14.0``,
``TAPCELL_ASAP7_75t_R`` as both tap and end cap, and a tap distance of 25 um.
A lane row between two facing banks therefore spans the gap between their
pin edges less two keep-outs. Its start is rounded up and its end rounded down
to the 0.054 um site grid, which starts at the core edge (x = 1.08 um). In
the compact derivative's first two floorplan trials (lane channels of 11.124
and 11.232 um, stopped after detailed placement and not numbered) every lane
row was dropped. At 11.34 um (runs 28, 29 and 31) the rows stay. This record
traces the rule from the floorplan logs and from small OpenROAD floorplans. No
layout of the project was changed.

The rule
--------

A row piece is kept when its length in whole sites, less two sites
(0.108 um), is at least ``-row_min_width``. Equality is kept. With 14.0 um the
shortest kept row is 262 sites (14.148 um), and 261 sites (14.094 um) are
dropped. The test is made on the piece after it is rounded to the site grid,
so a 14.148 um gap that lies off the grid becomes 261 sites and is dropped as
well. The effective minimum is 14.108 um, not 14.0 um.

The flow's tapcell gives the same result as OpenROAD's. Run 31's floorplan was
read into OpenROAD with its rows rebuilt whole and its taps removed, and
``tapcell`` with the project's settings printed the same three lines as the
flow's floorplan log (``build/flow_compact/floorplan/log.txt``)::

   [INFO ODB-0303] The initial 460 rows (1376780 sites) were cut with 19 shapes for a total of 1222 rows (819132 sites).
   [INFO TAP-0004] Inserted 2444 endcaps.
   [INFO TAP-0005] Inserted 561 tapcells.

The 800 and 900 MHz floorplans matched their logs in the same way (1531 rows,
1241744 sites, 3062 end caps, 853 taps).

A test floorplan with two ``fakeregfile_128x64`` banks facing each other (MY
and R0), their edges on the site grid and a lane of N sites between the
halos, then gave the threshold. With the project's settings, lanes of 256 to
261 sites lost all 129 rows, and lanes of 262 to 266 sites kept them, each
with 258 end caps and no tap. The threshold moves with the minimum and keeps
its two-site offset. A 262-site lane is kept at ``-row_min_width 14.040`` and
dropped at 14.041. A 95-site lane (5.130 um) is kept at 5.022 and dropped at
5.023, and at 10.0 the shortest kept lane is 188 sites (10.152 um). Halos of
0.27 and 1.08 um give the same thresholds as 0.54 um. ``cut_rows``, which
takes no tap distance, gives them too, with or without an end cap master. The
halo's rounding, the tap distance and the end cap's width therefore play no
part. The 0.54 um halo is exactly 10 sites, and the Tcl command only converts
the minimum to database units (14000 at 1000 per um).
Moving the pair 0.020 um off the grid turned a 263-site gap into a 262-site
row, which was kept, and a 262-site gap lost its rows. Without
``-row_min_width``, tapcell kept lanes of 259 sites.

The trials
----------

The trials' own floorplans were not kept, so their lanes were rebuilt on run
31's floorplan. Only the eight bank pairs were moved, using the lanes
arrangement's positions and its M3 and M5 track clearance. At 11.34 um this
reproduces run 31's bank positions to the nanometre. The lane rows came out
as follows (lanes 0 to 3 from the west, each holding the north and south pair):

===============  ================  ==========================  ==============================
lane row, sites  um                where                       kept or dropped
===============  ================  ==========================  ==============================
259              13.986            lanes 0, 1, 3 at 11.124 um  dropped, under 14.0 as well
260              14.040            lane 2 at 11.124 um and     dropped, under 14.108
                                   lane 0 at 11.232 um
261              14.094            lanes 1, 2, 3 at 11.232 um  dropped, under 14.108
262              14.148            lane 0 in runs 28, 29, 31   kept, exactly at the threshold
263              14.202            lanes 1 to 3 in runs 28,    kept
                                   29 and 31
228              12.312            memory channel beside the   dropped, as the floorplan
                                   bank rows, run 31           script reports
194              10.476            east of mem c, run 31       dropped, as the settings say
301, 332, 334    16.254 to 18.036  800 and 900 MHz floorplans  kept
===============  ================  ==========================  ==============================

At both early channels OpenROAD reported
``were cut with 19 shapes for a total of 206 rows (552178 sites)``, against
1222 rows at 11.34 um. All 1016 lane rows were gone. The trial record's 259 and
260 sites are the figures for lane 0 alone. The other lanes fall at other
phases of the site grid, and the track clearance moves their banks by a few
nanometres, so their lengths differ.

Note that run 31's lane 0 (hypotheses 0 and 4, x = 10.044 to 24.192 um) sits
at the shortest kept length with no site to spare. A move of more than 30 nm
toward the lane by bank 1 or 9, or more than 48 nm by bank 0 or 8, would drop
those rows. The floorplan script only stops when the lane channel is below
``row_min_width`` less two bank halos (11.084 um). That test counts neither
the rounding nor the two-site offset, and it let both early channels through.
The floorplan check's lane-row rule is what caught the first of them. This
guard is open, not fixed.

The released levels
-------------------

No defect was found at 800 or 900 MHz. Retapping their floorplans with
``-row_min_width 0`` and with 14.0 gave the same 1531 rows, so no piece is
dropped there. The narrowest piece is 301 sites (16.254 um), well above the
threshold. In the compact derivative only the two pieces that its documents
already expect are dropped.

None of the kept lane rows contains a tap at any level (0 ``TAP_TAPCELL_ROW``
instances in a lane piece of any of the three floorplans). Each lane row is
tied only by its two end caps, which are the same ``TAPCELL_ASAP7_75t_R``
cell, so its well ties are 14.1 to 18.0 um apart. In a full row of run 31
the end cap and the first tap are about 50 um apart (row 159, x = 1.080 and
50.976 um). The settings' comment that pieces under 14 um are dropped "because
they get no tap" therefore does not describe what is seen. The test is a
length of 14.108 um, and kept lane rows get no tap either.

Not checked
-----------

- OpenROAD's source and its tap module documentation are not on this
  machine. The rule is taken from the command's behaviour and from its Tcl
  wrapper, not from the C++ code. ASAP7 has one site width, so the runs cannot
  tell whether the offset is two sites or a fixed 0.108 um.
- The trials' own floorplans and logs at 11.124 and 11.232 um no longer
  exist. Their lane lengths are a rebuild on run 31's floorplan. Run 28's
  floorplan was not kept either, and its lane rows are taken to equal run 31's
  because both arrangements place the banks with the same code.
- No well-tap or latch-up rule was checked on the lane rows, because ASAP7
  has no DRC deck for it beyond the flow's.
- The test floorplans and the retap script were scratch runs outside the
  repository and are not part of it.
