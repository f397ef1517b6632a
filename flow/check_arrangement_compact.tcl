# Arrangement check of the compact derivative
#
# Sourced by flow/check_floorplan.tcl: fills macro_boxes and appends to failures. The table
# below is the chosen arrangement's: each macro's orientation and the edge it keeps, and the
# channel in front of each pin edge, with the rows there.

# Outline: the core from the die goal on the row and site grid
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$die_area > $die_area_goal + 1e-6} {
  lappend failures [format "die of %.1f um2 is over the goal of %.1f um2" $die_area $die_area_goal]
}
set aspect [expr {[microns [$core dx]] / [microns [$core dy]]}]
if {abs($aspect - $core_aspect) > 0.02} {
  lappend failures [format "core aspect %.3f is not near %.2f" $aspect $core_aspect]
}
puts [format "check: die %.3f x %.3f um = %.1f um2 (goal %.1f), core aspect %.3f" [microns [$die dx]] [microns [$die dy]] \
  $die_area $die_area_goal $aspect]

# Table: macro, orientation, edge it stands flush with (north, south or none), pin halo
# Hypotheses 0 to 3 hold the north row and 4 to 7 the south; bank 2h is the west one of pair h.
# mem a and mem b hold the north-east and south-east corners, mem c stands between them.
set table {}
for {set hypothesis 0} {$hypothesis < 8} {incr hypothesis} {
  set edge [expr {$hypothesis < 4 ? "north" : "south"}]
  lappend table u_combiner/u_bank_[expr {2 * $hypothesis}]/u_macro MY $edge
  lappend table u_combiner/u_bank_[expr {2 * $hypothesis + 1}]/u_macro R0 $edge
}
lappend table u_decoder/u_llr_mem_a/u_macro R0 north u_decoder/u_llr_mem_b/u_macro R0 south u_decoder/u_llr_mem_c/u_macro R0 none

set flush_tolerance 0.050
set macro_boxes [dict create]
foreach {name orient edge} $table {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "macro $name is missing"
    continue
  }
  set box [$inst getBBox]
  dict set macro_boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$inst getOrient] ne $orient} { lappend failures "macro $name is [$inst getOrient], not $orient" }
  if {$edge ne "none"} {
    set offset [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {!($offset >= 0 && [microns $offset] < $flush_tolerance)} { lappend failures "$name is not flush with the $edge edge" }
  }
}

# Channels in front of pin edges
# Each pin edge faces free core: no other macro within two keep-outs and its halo. Lane channels
# keep rows of at least row_min_width between the keep-outs.
set bank_halo [dict get $pin_halo fakeregfile_128x64]
for {set hypothesis 0} {$hypothesis < 8} {incr hypothesis} {
  set west u_combiner/u_bank_[expr {2 * $hypothesis}]/u_macro
  set east u_combiner/u_bank_[expr {2 * $hypothesis + 1}]/u_macro
  if {![dict exists $macro_boxes $west] || ![dict exists $macro_boxes $east]} continue
  set gap [expr {[lindex [dict get $macro_boxes $east] 0] - [lindex [dict get $macro_boxes $west] 2]}]
  # The banks move a few nm off their aimed place to clear the tracks, so the channel is held to
  # the row it must keep rather than to the lane setting.
  set needed [expr {$row_min_width + 2 * $macro_keepout_x - 0.001}]
  if {$gap < $needed} { lappend failures [format "lane channel of hypothesis %d is %.2f um, under %.2f" $hypothesis $gap $needed] }
  # Rows in the channel: tapcell drops a piece under row_min_width once it is snapped to sites
  lassign [dict get $macro_boxes $west] - channel_bottom channel_left channel_top
  set channel_right [lindex [dict get $macro_boxes $east] 0]
  set row_length 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $channel_bottom - 0.001 && [microns [$box yMax]] <= $channel_top + 0.001 &&
        [microns [$box xMin]] >= $channel_left - 0.001 && [microns [$box xMax]] <= $channel_right + 0.001} {
      set row_length [expr {$row_length + [microns [$box dx]]}]
    }
  }
  set rows_needed [expr {(floor(($channel_top - $channel_bottom) / $row_height) - 2) * $row_min_width}]
  if {$row_length < $rows_needed - 0.001} {
    lappend failures [format "lane channel of hypothesis %d holds %.1f um of rows, under %.1f" $hypothesis $row_length $rows_needed]
  }
}
dict for {name macro} $macro_boxes {
  lassign $macro left bottom right top
  set inst [$block findInst $name]
  set depth [expr {2 * $macro_keepout_x + [dict get $pin_halo [[$inst getMaster] getName]]}]
  if {[$inst getOrient] eq "R0"} {
    set front [list [expr {$left - $depth}] $bottom $left $top]
  } else {
    set front [list $right $bottom [expr {$right + $depth}] $top]
  }
  lassign $front fl fb fr ft
  if {$fl < [microns [$core xMin]] - 0.001 || $fr > [microns [$core xMax]] + 0.001} {
    lappend failures "pin edge of $name faces the core edge"
  }
  dict for {other box} $macro_boxes {
    if {$other eq $name} continue
    lassign $box ol ob or ot
    if {$fl < $or - 0.001 && $ol < $fr - 0.001 && $fb < $ot - 0.001 && $ob < $ft - 0.001} {
      lappend failures "pin edge of $name faces $other within [format %.2f $depth] um"
    }
  }
}
