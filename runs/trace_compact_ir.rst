Compact IR drop
===============

The compact A0 of release 1.3 (run 31) signed off with a static drop of
0.69% on VDD and 0.66% on VSS. The release 1.3 plan had scaled release 1.1's
0.94% by the standard cells' power density, about 1.37 times on the same
grid, to about 1.3%. The 800 MHz A0 rebuilt for release 1.3, whose layout
equals release 1.1's, still reads 0.94% / 0.82%. The cause below is traced
from the sign-off reports of the release 1.3 clean clone (commit b64839a).
No layout was changed and no analysis was run again.

Where the worst drop sits
-------------------------

Both layouts have their worst point on both rails at the same macro, the
decoder SRAM ``u_decoder/u_llr_mem_c/u_macro`` (fakeram7_128x64, mem c).
From the ir check of release 1.3's ``build/signoff/pbch_decoder/report.json``::

   0.93543 % (at most 2), 6.55 mV at u_decoder/u_llr_mem_c/u_macro (173.477, 86.208)
   0.82471 % (at most 2), 5.77 mV at u_decoder/u_llr_mem_c/u_macro (173.477, 85.824)
   static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9

and from release 1.3's ``build/signoff/pbch_decoder_compact/report.json``::

   0.68686 % (at most 2), 4.81 mV at u_decoder/u_llr_mem_c/u_macro (143.318, 63.168)
   0.65586 % (at most 2), 4.59 mV at u_decoder/u_llr_mem_c/u_macro (143.318, 62.784)
   static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9

The location is the macro's centre. The voltage files list every macro once,
at its centre on M1, so the analysis ties the 28 M4 supply stripes of mem c
to one node and draws the whole macro current there. From release 1.3's
``ir/VDD.voltage.csv`` of the two levels::

   u_decoder\/u_llr_mem_c\/u_macro,VDD,M1,173.4770,86.2080,0.693452
   u_decoder\/u_llr_mem_c\/u_macro,VDD,M1,143.3180,63.1680,0.695192

The IR scripts (``ir/VDD.tcl``) charge mem c with 3.448 mW, which is 4.93 mA
in 361 um2 (13.6 uA/um2). The standard cells draw 0.41 uA/um2 over the rows
outside the macros on the 800 MHz layout and 0.56 uA/um2 on the compact one.
The 0.94% that the plan scaled is therefore a macro figure that standard-cell
density never set. The worst standard cells of the 800 MHz layout (3.12 mV,
0.45%) sit against the west edge of mem c at (164.13, 84.51) and are pulled
down by it.

The density rise is visible where the cells set the drop. The average drop
in release 1.3's ``ir/VDD.log`` rises from 0.798 mV to 0.986 mV, and the
median standard-cell drop from 0.58 to 0.82 mV on VDD (1.42 times) and from
0.53 to 0.76 mV on VSS. The plan's scaling holds for the cells, but the cells
stay below the macro on both layouts.

Why mem c drops less on the compact layout
------------------------------------------

Both layouts use one grid. ``flow/config.tcl`` sets every pitch (M5 2.16 um,
M6 4.32 um, M7, M8 and M9 14.4 um), and ``flow/grade_compact.tcl`` changes
none of them. The M9 pin shapes, which the analysis holds at the ideal
supply, keep their 14.4 um pitch, so there are 11 a net instead of 13 because
the die is narrower. M6 and M8 are not joined directly (``flow/pdn.tcl``), so
the macro current goes up through M4, V4, the macro grid's M5 and V5 into the
M6 mesh, runs along M6 to an M7 strap of its net, along M7 to an M8 strap and
along M8 to an M9 pin shape. The current files hold vias between adjacent
layers only, so every path passes an M6-to-M7 via.

The difference is where the centre of mem c falls in that 14.4 um lattice.
On the 800 MHz layout mem c is the middle macro of the east memory column,
1.1 um from the die's east edge. The last VDD M7 strap is at x = 170.68 and
the next one would fall outside the die, so the east 11.2 um of the macro is
fed along M6 from the west only. Over mem c's rows 3.64 mA rises through that
one strap and 1.18 mA through the strap at x = 156.28. The nearest VDD M8
strap crosses 4.5 um north of the centre, and the nearest M7-to-M8 via is
7.3 um from it. The current then runs 6.2 um of M8 to the VDD pin shapes at
x = 162.68 to 164.28 and 177.08 to 178.68. From release 1.3's
``build/signoff/pbch_decoder/ir/VDD.current.csv``::

   M6,170.6800,84.2400,M6,172.1370,84.2400,4.077e-04
   M7,170.6800,88.5600,M7,170.6800,90.7000,8.961e-04
   M8,170.9140,91.9480,M8,177.1390,92.1070,9.380e-04

The east_span arrangement places mem c 12.1 um back from the east edge, with
the east strip (no rows) beside it. Its rows are fed by three VDD M7 straps,
at x = 127.44, 141.88 and 156.28 (0.79, 2.72 and 0.89 mA). A VDD M8 strap
crosses the strap at x = 141.88 within 1.6 um of the macro centre and carries
the current to the pin shapes at x = 133.88 to 135.48 and 148.28 to 149.88.
From release 1.3's ``build/signoff/pbch_decoder_compact/ir/VDD.current.csv``::

   M6,141.8800,62.6400,M6,144.1380,62.6400,3.005e-04
   M8,142.1140,62.6800,M8,142.1140,63.1480,1.101e-03
   M8,142.1140,63.1480,M8,148.3390,63.3070,8.845e-04

The 800 MHz layout has a 2.1 um run of M7 carrying 0.90 mA between the M6
line at y = 88.56 and the M8 strap, which the compact layout does not have.
At the script's 0.401 ohm per square and the drawn 0.544 um width, that
segment alone gives about 1.4 mV, close to the 1.74 mV by which the VDD
figures differ. This is an estimate from one segment, without vias. The VSS
lattice sits 1.12 um east and 3.6 um north of the VDD one, so mem c gains
less on VSS (M7-to-M8 via at 6.0 um against 3.0 um), and its drop falls less,
from 5.77 to 4.59 mV. On the 800 MHz layout the largest resistor current of
the VSS grid, 1.36 mA, runs on the M8 strap at y = 81.2 from the M7 strap at
x = 171.8 to the pin shape at x = 166.28 to 167.88. On the compact layout
1.06 mA runs from the M7 strap at x = 143.0 along the M8 strap at y = 66.8 to
the pin shape at x = 137.48 to 139.08.

The other explanations do not hold. The total current is the same, 56.2 mA
a rail at 39.35 and 39.34 mW. The source pitch did not change. The smaller
die does not bring mem c nearer a source, because its centre is 5.0 um from
the nearest VDD pin shape on the compact layout against 3.6 um on the
800 MHz one. Only the paths from the macro centre up to M8 are shorter. The
800 MHz worst point does sit in a region that the derivative lacks, a
high-density macro in the die-edge column past the last M7 strap. The
compact mem a and mem b stay at the edge, but at 57% of mem c's power
density they read 3.9 mV.

No defect of a released level was found. The 800 MHz A0 and A1 read the
same point and figures, and the 900 MHz A0 reads 1.04% / 0.92% at the same
mem c centre. Every level takes its M9 pin shapes as ideal sources along
their whole length, so no drop on M9 or above is counted. That is the
block-level convention, and the integration notes ("What the next level
must allow for") give the remainder of the 2% to the level above on that
basis. The grid was left as it is.

=================================  =========================  ==========================
figure                             800 MHz A0                 compact A0, run 31
=================================  =========================  ==========================
worst drop, VDD                    6.55 mV (0.94%)            4.81 mV (0.69%)
worst drop, VSS                    5.77 mV (0.82%)            4.59 mV (0.66%)
worst instance                     mem c, centre              mem c, centre
                                   (173.477, 86.208)          (143.318, 63.168)
mem c from the east die edge       1.1 um                     12.1 um
nearest M9 pin shape, VDD / VSS    3.6 / 5.6 um               5.0 / 4.2 um
nearest M7-to-M8 via, VDD / VSS    7.3 / 6.0 um               1.6 / 3.0 um
VDD M7 straps over mem c's rows    2 (1.18, 3.64 mA)          3 (0.79, 2.72, 0.89 mA)
M9 pin shapes a net                13, 139.1 um long          11, 124.2 um long
M7, M8 and M9 pitch                14.4 um                    14.4 um
die                                182.952 x 141.21 um        163.782 x 126.36 um
                                   (25,834.7 um2)             (20,695.5 um2)
power, current a rail              39.35 mW, 56.2 mA          39.34 mW, 56.2 mA
macros, standard cells             33.89 mW, 5.46 mW          33.89 mW, 5.46 mW
mean current density over the die  2.18 uA/um2                2.72 uA/um2
cells over rows outside macros     0.41 uA/um2                0.56 uA/um2
median cell drop, VDD / VSS        0.58 / 0.53 mV             0.82 / 0.76 mV
worst cell drop, VDD               3.12 mV, beside mem c      2.34 mV, lane channel of
                                                              banks 0 and 1
=================================  =========================  ==========================

Distances are taken from the macro centre, to the edge of the nearest pin
shape of the same net in x, and to the via in Manhattan distance.

Not checked
-----------

* The voltage files hold instance terminals only, so the drop was not split
  by layer from node voltages. The M7 segment figure is an estimate from the
  current file, the drawn width and the sheet resistance, without vias.
* The single node per macro is read from the voltage files. The fake SRAM
  views have no internal grid, so the drop inside a real mem c, and where
  its current enters, were not modelled.
* No analysis was run with sources other than the M9 pin shapes or with a
  model of the level above.
* The IR scripts charge each macro with its Liberty power at the workload
  plus the limits' estimate (0.220 + 1.2 = 1.420 mW a bank, 2.248 + 1.2 =
  3.448 mW for mem c, 2.250 + 1.6 = 3.850 mW for mem a). That is inferred
  from the sums and not read from the sign-off command. It makes the figures
  pessimistic against the specification's estimates, while the integration
  notes describe them as taken with the estimate alone.
* The 900 MHz levels and both A1 levels were read only for their ir items.
