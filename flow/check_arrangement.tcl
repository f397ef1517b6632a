# Arrangement check of the released floorplan
#
# Sourced by flow/check_floorplan.tcl: fills macro_boxes and appends to failures.

# Macro orientations and edges
# The west bank of each pair is mirrored so that both pin edges face the channel. Placement
# puts macro pins on the M4 tracks, so a bank may stand up to one M4 pitch inside the core edge.
set flush_tolerance 0.050
set expected [dict create u_decoder/u_llr_mem_a/u_macro R0 u_decoder/u_llr_mem_b/u_macro R0 u_decoder/u_llr_mem_c/u_macro R0]
for {set hypothesis 0} {$hypothesis < 8} {incr hypothesis} {
  dict set expected u_combiner/u_bank_[expr {2 * $hypothesis}]/u_macro MY
  dict set expected u_combiner/u_bank_[expr {2 * $hypothesis + 1}]/u_macro R0
}
set macro_boxes [dict create]
dict for {name orient} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "macro $name is missing"
    continue
  }
  set box [$inst getBBox]
  dict set macro_boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$inst getOrient] ne $orient} { lappend failures "macro $name is [$inst getOrient], not $orient" }
  if {[string match u_combiner/* $name]} {
    set bank [regsub {.*u_bank_([0-9]+).*} $name {\1}]
    set offset [expr {$bank < 8 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    set edge [expr {$offset >= 0 && [microns $offset] < $flush_tolerance}]
    if {!$edge} { lappend failures "bank $bank is not flush with the [expr {$bank < 8 ? "north" : "south"}] edge" }
  }
}

# Channels in front of pin edges
# Each holds the channel width and the pin-side halos clear of the keep-outs.
set bank_halo [dict get $pin_halo fakeregfile_128x64]
set facing {}
for {set hypothesis 0} {$hypothesis < 8} {incr hypothesis} {
  lappend facing u_combiner/u_bank_[expr {2 * $hypothesis}]/u_macro u_combiner/u_bank_[expr {2 * $hypothesis + 1}]/u_macro [expr {2 * $bank_halo}]
}
lappend facing u_combiner/u_bank_7/u_macro u_decoder/u_llr_mem_a/u_macro [dict get $pin_halo fakeram_256x64]
foreach {west east halos} $facing {
  if {![dict exists $macro_boxes $west] || ![dict exists $macro_boxes $east]} continue
  set gap [expr {[lindex [dict get $macro_boxes $east] 0] - [lindex [dict get $macro_boxes $west] 2]}]
  set needed [expr {$channel_width + $halos + 2 * $macro_keepout_x - 0.001}]
  if {$gap < $needed} { lappend failures [format "channel between %s and %s is %.2f um, under %.2f" $west $east $gap $needed] }
}
