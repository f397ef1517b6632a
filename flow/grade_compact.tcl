# Compact derivative settings
#
# The derivative keeps the 800 MHz grade's netlist, clocks and constraints in a smaller
# outline. Only flow/floorplan_compact.tcl and the settings here differ from the released levels.

# Outline
# The core is derived from the die goal on the row and site grid at the released aspect ratio.
set die_area_goal 20700.0

# Planned utilization
# Cells, taps and macros at first placement fill this share of the derivative's core (the
# released levels' outline plans 52%). The utilization check judges each level by its own.
set target_utilization 0.66

# Arrangement
# lanes: the released topology with narrower lane channels; east_span: the same rows with mem c
# set back so the east pins span the gap between mem a and mem b; middle_pairs: three pairs a row
# and the pairs of hypotheses 3 and 7 in the middle band. runs/floorplan_compact.rst compares them
# at global route; east_span had the best placed setup, the fewest gcell edges over the adjusted
# capacity and the coolest hottest tile.
set floorplan_arrangement east_span

# Lane channels
# The lane logic of one hypothesis (its read and write registers and adders) measured 145 um2 in
# the released layout (1,159 um2 of combiner cells over eight lanes), and the most that any
# 1.1 channel held was 253 um2 in 643 um2. At the placement density of 0.6 a lane needs about
# 240 um2, 7.2 um of the 33.6 um bank height. The row between two facing pin edges must still
# reach row_min_width with both halos once its ends are snapped to whole sites inside the
# keep-outs. Rows of 259 and 260 sites (13.986 and 14.04 um) were dropped by tapcell, and the
# first two trials of the lanes arrangement placed no cell in any lane; 11.34 um gives rows of
# 262 sites (14.148 um), which stay.
set lane_channel 11.34

# Strip east of mem c (east_span)
# The results and register-port cells measured 428 um2 (713 um2 at a density of 0.6); the column
# above and below mem c holds about 310 um2 of rows, and 11 um over the 38 um east gap was to take
# the rest. The strip keeps no rows, though (10.5 um inside the keep-out, under row_min_width), so
# it carries the east pins' wires, and those cells take the rows above and below mem c.
set east_strip 11.0

# Strip west of the middle pairs (middle_pairs)
# The input and mask cells measured 1,098 um2, 1,830 um2 at a density of 0.6, over the 55.9 um
# middle band: 32.7 um.
set west_strip 32.7

# Floorplan check table of the arrangement
set arrangement_check flow/check_arrangement_compact.tcl

# Placement density and padding
# The released 0.60 stays, with no padding. On the east_span trial's global routes, the tiles
# of the survivor selection registers averaged 43.7% of their tracks (at most 58.7%) and the lane
# channels 26.9% (at most 62.6%); no tile was above 90%. A higher density would pack the
# selection harder, and nothing there calls for padding.

# Spare cells
# In the east_span trial, 6,899.6 um2 of cells at the spare stage became 7,651 um2 after the
# repair on global routes (1.109), before detailed routing and the eco stage. Sizing for 1.16
# holds the share near 2.1%, as in the 900 MHz grade.
set spare_area_growth 1.16

# Slew repair before routing
# Case analysis holds test_mode as well as scan_en, so the nets that only test_mode drives escape
# every repair before the eco stage (the 800 MHz grade mends them there). Both are freed on
# global routes, as in the 900 MHz grade.
set route_slew_free_ports {scan_en test_mode}

# A1 hook drivers
# Held at the sizes chosen for A1's load, as in the 900 MHz grade: A0 gives the strobes no load,
# and the repair on global routes would otherwise take them back to x1.
set hook_drivers_fixed 1
