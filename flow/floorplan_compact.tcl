# PBCH decoder floorplan of the compact derivative
#
# The derivative keeps the released netlist in a smaller outline, so only its arrangement is
# its own: the core comes from the die goal, and the macros follow floorplan_arrangement.

source flow/config.tcl
set stage_dir $flow_dir/floorplan
file mkdir $stage_dir

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $dont_use_cells
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Core from the die goal on the row and site grid
# The die is the core with core_margin on every side. The core height is the largest whole
# number of rows whose die, at the set aspect ratio, stays within the goal; the width is then
# the largest whole number of sites that keeps the die within it.
set margins [expr {2 * $core_margin}]
set height_limit [expr {(-($margins * (1 + $core_aspect)) + sqrt(pow($margins * (1 + $core_aspect), 2) \
  - 4 * $core_aspect * ($margins * $margins - $die_area_goal))) / (2 * $core_aspect)}]
set rows [expr {int(floor($height_limit / $row_height + 1e-9))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(floor(($die_area_goal / ($core_height + $margins) - $margins) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + $margins}]
set die_height [expr {$core_height + $margins}]

# Count cell area with every flip-flop at its scan twin, for the starting utilization
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.1f um2 (%d flip-flops as scan twins), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites, aspect %.3f), die %.3f x %.3f um = %.1f um2 (goal %.1f)" \
  $core_width $core_height $rows $sites [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] $die_area_goal]
if {$die_width * $die_height > $die_area_goal + 1e-6} { error "floorplan: the die exceeds its goal" }

# Make the die, rows and tracks
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

# Macro outlines
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [macro_size fakeregfile_128x64] bank_width bank_height
lassign [macro_size fakeram_256x64] ram_width ram_height
lassign [macro_size fakeram7_128x64] small_width small_height
set bank_halo [dict get $pin_halo fakeregfile_128x64]
set ram_halo [dict get $pin_halo fakeram_256x64]
set small_halo [dict get $pin_halo fakeram7_128x64]

# Find the macros by master and instance name
set banks [dict create]
set memories [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [regexp {^u_combiner\\?/u_bank_([0-9]+)\\?/u_macro$} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {$master in {fakeram_256x64 fakeram7_128x64} && [regexp {^u_decoder\\?/u_llr_mem_([abc])\\?/u_macro$} $name -> memory]} {
    dict set memories $memory $inst
  } elseif {[$inst isBlock]} {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
if {[dict size $banks] != 16 || [dict size $memories] != 3} {
  error "floorplan: found [dict size $banks] banks and [dict size $memories] decoder memories"
}

# Keep vertical tracks off the pin edges, as the released floorplan does
set track_grids {}
foreach layer $pin_track_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  lappend track_grids $origin $step
}
proc clear_of_tracks {x width orient} {
  global track_grids pin_track_outside pin_track_inside x0 x1
  set x [ord::microns_to_dbu $x]
  set width [ord::microns_to_dbu $width]
  set outside [ord::microns_to_dbu $pin_track_outside]
  set inside [ord::microns_to_dbu $pin_track_inside]
  set low [ord::microns_to_dbu $x0]
  set high [ord::microns_to_dbu $x1]
  for {set shift 0} {$shift < 1000} {incr shift} {
    foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
      if {$candidate < $low || $candidate + $width > $high} continue
      set clear 1
      foreach {origin step} $track_grids {
        if {$orient eq "MY"} {
          set into [expr {($candidate + $width - $origin) % $step}]
        } else {
          set into [expr {($origin - $candidate) % $step}]
        }
        if {$into < $inside || $step - $into < $outside} { set clear 0 }
      }
      if {$clear} { return [ord::dbu_to_microns $candidate] }
    }
  }
  error "floorplan: no place near $x keeps the tracks clear of the pins"
}

# Widths along a row
# A pair is two banks with their pin edges facing a lane channel: keep-outs, halos and the
# channel between them. The pieces of row between two pin edges must reach row_min_width, or
# tapcell drops them and the halos lose their rows.
proc snap_down {value} {
  global site_width
  expr {floor($value / $site_width + 1e-9) * $site_width}
}
set north_y [expr {$y1 - 0.048}]
set south_y $y0
set lane_floor [expr {$row_min_width - 2 * $bank_halo}]
if {$lane_channel < $lane_floor} { error "floorplan: lane channel $lane_channel um leaves rows under $row_min_width um" }
proc pair_width {channel} {
  global bank_width macro_keepout_x bank_halo
  expr {2 * $bank_width + 2 * $macro_keepout_x + $channel + 2 * $bank_halo}
}

# Place one bank pair: hypothesis h, west edge x, bottom y
set placed {}
proc place_pair {hypothesis west_x y channel} {
  global banks bank_width macro_keepout_x bank_halo placed
  set west_bank [dict get $banks [expr {2 * $hypothesis}]]
  set east_bank [dict get $banks [expr {2 * $hypothesis + 1}]]
  set east_x [expr {$west_x + $bank_width + 2 * $macro_keepout_x + $channel + 2 * $bank_halo}]
  place_macro -macro_name [$west_bank getName] -location [list [clear_of_tracks $west_x $bank_width MY] $y] -orientation MY
  place_macro -macro_name [$east_bank getName] -location [list [clear_of_tracks $east_x $bank_width R0] $y] -orientation R0
  lappend placed $west_bank $east_bank
}
proc place_memory {memory x y orient} {
  global memories placed
  set inst [dict get $memories $memory]
  lassign [macro_size [[$inst getMaster] getName]] width height
  place_macro -macro_name [$inst getName] -location [list [clear_of_tracks $x $width $orient] $y] -orientation $orient
  lappend placed $inst
}

# Arrangements
# FLOORPLAN_ARRANGEMENT in the environment picks another one for a trial in its own folder.
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)]} { set floorplan_arrangement $::env(FLOORPLAN_ARRANGEMENT) }
puts "floorplan: arrangement $floorplan_arrangement"
set row_pairs {0 1 2 3}
switch $floorplan_arrangement {
  lanes - east_span {
    # lanes: the released topology with narrower lane channels. Four pairs a row, then the
    # memory channel and the memory column: mem a in the north-east corner, mem c under it and
    # mem b in the south-east corner, all facing west. The lanes get lane_channel, and the
    # memory channel what the row leaves, down to whole sites.
    # east_span: the same rows, with mem c taken out of the column and set back west by
    # east_strip, so that the east pins span the whole gap between mem a and mem b and the
    # results and register-port logic has a strip beside them.
    set memory_channel [snap_down [expr {$x1 - $x0 - 4 * [pair_width $lane_channel] - 3 * 2 * $macro_keepout_x \
      - 2 * $macro_keepout_x - $ram_halo - $ram_width}]]
    puts [format "floorplan: lane channels %.3f um, memory channel %.3f um" $lane_channel $memory_channel]
    if {$memory_channel + $ram_halo < $row_min_width} {
      puts [format "floorplan: the memory channel's rows beside the bank rows are %.3f um and are dropped" \
        [expr {$memory_channel + $ram_halo}]]
    }
    for {set pair 0} {$pair < 4} {incr pair} {
      set west_x [expr {$x0 + $pair * ([pair_width $lane_channel] + 2 * $macro_keepout_x)}]
      place_pair $pair $west_x [expr {$north_y - $bank_height}] $lane_channel
      place_pair [expr {$pair + 4}] $west_x $south_y $lane_channel
    }
    set memory_x [expr {$x1 - $ram_width}]
    place_memory a $memory_x [expr {$north_y - $ram_height}] R0
    place_memory b $memory_x $south_y R0
    if {$floorplan_arrangement eq "lanes"} {
      place_memory c $memory_x [expr {$north_y - $ram_height - 2 * $macro_keepout_y - $small_height}] R0
      set east_low [expr {$y0 + $ram_height + $macro_keepout_y}]
      set east_high [expr {$y1 - $ram_height - 2 * $macro_keepout_y - $small_height - $macro_keepout_y}]
    } else {
      set gap_low [expr {$y0 + $ram_height}]
      set gap_high [expr {$north_y - $ram_height}]
      place_memory c [expr {$x1 - $east_strip - $small_width}] [expr {($gap_low + $gap_high - $small_height) / 2.0}] R0
      set east_low [expr {$y0 + $ram_height + $macro_keepout_y}]
      set east_high [expr {$y1 - $ram_height - $macro_keepout_y}]
    }
    set west_low [expr {$y0 + $bank_height + $macro_keepout_y}]
    set west_high [expr {$y1 - $bank_height - $macro_keepout_y}]
  }
  middle_pairs {
    # Three pairs a row with the released lane width, the memory column as released, and the
    # pairs of hypotheses 3 and 7 side by side in the middle band, east of a strip of
    # west_strip for the input and mask logic beside the LLR pins.
    set fixed_width [expr {3 * [pair_width $channel_width] + 2 * 2 * $macro_keepout_x + 2 * $macro_keepout_x \
      + $ram_halo + $ram_width}]
    set memory_channel [snap_down [expr {$x1 - $x0 - $fixed_width}]]
    puts [format "floorplan: lane channels %.3f um, memory channel %.3f um" $channel_width $memory_channel]
    for {set pair 0} {$pair < 3} {incr pair} {
      set west_x [expr {$x0 + $pair * ([pair_width $channel_width] + 2 * $macro_keepout_x)}]
      place_pair $pair $west_x [expr {$north_y - $bank_height}] $channel_width
      place_pair [expr {$pair + 4}] $west_x $south_y $channel_width
    }
    set band_low [expr {$y0 + $bank_height + $macro_keepout_y}]
    set band_high [expr {$north_y - $bank_height - $macro_keepout_y}]
    set middle_y [snap_down [expr {($band_low + $band_high - $bank_height) / 2.0}]]
    set middle_x [expr {$x0 + $west_strip}]
    place_pair 3 $middle_x $middle_y $channel_width
    place_pair 7 [expr {$middle_x + [pair_width $channel_width] + 2 * $macro_keepout_x}] $middle_y $channel_width
    set memory_x [expr {$x1 - $ram_width}]
    place_memory a $memory_x [expr {$north_y - $ram_height}] R0
    place_memory c $memory_x [expr {$north_y - $ram_height - 2 * $macro_keepout_y - $small_height}] R0
    place_memory b $memory_x $south_y R0
    set west_low [expr {$y0 + $bank_height + $macro_keepout_y}]
    set west_high [expr {$y1 - $bank_height - $macro_keepout_y}]
    set east_low [expr {$y0 + $ram_height + $macro_keepout_y}]
    set east_high [expr {$y1 - $ram_height - 2 * $macro_keepout_y - $small_height - $macro_keepout_y}]
  }
  default { error "floorplan: no arrangement $floorplan_arrangement" }
}
set fixed $placed
if {[llength $fixed] != 19} { error "floorplan: [llength $fixed] of 19 macros placed" }
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %-32s %-2s x %8.3f to %8.3f, y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
foreach a $fixed {
  foreach b $fixed {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      error "floorplan: [$a getName] overlaps [$b getName]"
    }
  }
  set box [$a getBBox]
  if {[ord::dbu_to_microns [$box xMin]] < $x0 - 1e-6 || [ord::dbu_to_microns [$box xMax]] > $x1 + 1e-6 ||
      [ord::dbu_to_microns [$box yMin]] < $y0 - 1e-6 || [ord::dbu_to_microns [$box yMax]] > $y1 + 1e-6} {
    error "floorplan: [$a getName] leaves the core"
  }
}
puts [format "floorplan: west pins %.3f to %.3f um, east pins %.3f to %.3f um (%.1f um)" $west_low $west_high \
  $east_low $east_high [expr {$east_high - $east_low}]]

# Keep the pin sides clear for hold buffers
foreach inst $fixed {
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  set depth [expr {$macro_keepout_x + [dict get $pin_halo [[$inst getMaster] getName]]}]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list [expr {$left - $depth}] $bottom $left $top] -soft
  } else {
    create_blockage -region [list $right $bottom [expr {$right + $depth}] $top] -soft
  }
}

# Cut rows round the macros and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_keepout_x -halo_width_y $macro_keepout_y -row_min_width $row_min_width

# Swap every flip-flop for its scan twin
# SDFH stores SE ? SI : D and drives QN like DFFHQN, so the swap keeps the function with scan_en
# low. The twin has two more pins, so each flop is rebuilt under its own name.
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $scan_enable
}
puts "floorplan: [llength $flops] flip-flops swapped for scan flip-flops"

# Give every inferred clock gate scan_en as its test enable
# Synthesis ties the test pin of the gates it infers to a constant, which would stop their
# registers during shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}
puts "floorplan: $gates inferred clock gates given scan_en"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    puts "floorplan: removing unloaded [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
read_sdc $sdc_file

# Keep the A1 hook nets as synthesis left them
set_dont_touch [get_nets {u_regs/sticky_clear_strobe* u_regs/status_read_select u_decoder/*tie_agree_first}]

# Place the pins by side, each in the band that the arrangement leaves it
set west_ports [get_ports $west_pins]
set east_ports [get_ports $east_pins]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.3f-%.3f" $west_low $west_high]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.3f-%.3f" $east_low $east_high]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:* -exclude bottom:*

# Build the power grid
source flow/pdn.tcl

# Report and save
report_design_area
puts "floorplan: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
