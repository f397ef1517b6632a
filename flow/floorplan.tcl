# PBCH decoder floorplan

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

# Count cell area with every flip-flop at its scan twin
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

# Size the core for the target utilization at the set aspect ratio
# Taps stand every two tap_distances along a row, staggered between rows, with an end cap at
# each end of every row piece; macros cut most rows into three or four pieces.
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_aspect * $core_height}]
  set tap_count [expr {($core_height / $row_height) * ($core_width / (2.0 * $tap_distance) + 6.0)}]
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $target_utilization}]
}

# Macro outlines and the north edge
# From west to east: four bank pairs, each facing its own channel, then a channel before mem a
# in the north-east corner. mem c stands under mem a with its pins on the same side, because
# side by side the two would need a wider core than 52% gives.
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [macro_size fakeregfile_128x64] bank_width bank_height
lassign [macro_size fakeram_256x64] ram_width ram_height
lassign [macro_size fakeram7_128x64] small_width small_height
set bank_halo [dict get $pin_halo fakeregfile_128x64]
set ram_halo [dict get $pin_halo fakeram_256x64]
set pair_base [expr {2 * $bank_width + 2 * $macro_keepout_x + $channel_width + 2 * $bank_halo}]
set memory_base [expr {2 * $macro_keepout_x + $channel_width + $ram_halo + $ram_width}]
set north_base [expr {4 * $pair_base + 3 * 2 * $macro_keepout_x + $memory_base}]

# Widen the core where the north edge needs more than the target gives
if {$core_width < $north_base} {
  puts [format "floorplan: widening the core from %.3f to %.3f um for the north macros" $core_width $north_base]
  set core_width $north_base
  set core_height [expr {$core_width / $core_aspect}]
}
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_aspect * $rows * $row_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2 (%d flip-flops as scan twins), macros %.1f um2, taps about %.0f" $cell_area $flop_count $macro_area $tap_count]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $rows $sites]

# Make the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Core corners
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

# Share the spare width among the five channels of the north edge
set extra [expr {floor(($x1 - $x0 - $north_base) / 5.0 / $site_width) * $site_width}]
set bank_gap [expr {2 * $macro_keepout_x + $channel_width + 2 * $bank_halo + $extra}]
set memory_gap [expr {2 * $macro_keepout_x + $channel_width + $ram_halo + $extra}]
puts [format "floorplan: channels %.3f um between bank pins, %.3f um before mem a" $bank_gap $memory_gap]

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

# Keep vertical tracks off the pin edges
# The macro pins are 24 nm wide on M4, and the macro's own M4 supply stripes start 24 nm behind
# them. Where an M3 or M5 track runs close to a pin edge, the router drops its vias there and
# breaks spacing to the stripes or to the next pin (300 to 700 faults at each such bank column),
# so each macro moves by the least amount that keeps every such track pin_track_outside clear of
# the edge outside the macro and pin_track_inside clear inside it. Pins are on the west edge in
# R0 and on the east edge in MY.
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

# Place the bank pairs
# Hypotheses 0 to 3 take the north edge and 4 to 7 the south. Bank 2h is the west one of pair h.
# place_macro moves each macro up to the next M4 track for its pins, so the north ones are
# aimed one track pitch below the core edge to keep that move inside.
set north_y [expr {$y1 - 0.048}]
set south_y $y0
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [expr {$x0 + $pair * ($pair_base + $extra + 2 * $macro_keepout_x)}]
  set east_x [expr {$west_x + $bank_width + $bank_gap}]
  foreach hypothesis [list $pair [expr {$pair + 4}]] {
    set y [expr {$hypothesis < 4 ? $north_y - $bank_height : $south_y}]
    set west_bank [dict get $banks [expr {2 * $hypothesis}]]
    set east_bank [dict get $banks [expr {2 * $hypothesis + 1}]]
    place_macro -macro_name [$west_bank getName] -location [list [clear_of_tracks $west_x $bank_width MY] $y] -orientation MY
    place_macro -macro_name [$east_bank getName] -location [list [clear_of_tracks $east_x $bank_width R0] $y] -orientation R0
  }
}

# Place the decoder memories
# All three face their pins west to the decoder: mem a in the north-east corner with mem c
# under it, and mem b in the south-east corner.
set memory_x [clear_of_tracks [expr {$x1 - $ram_width}] $ram_width R0]
place_macro -macro_name [[dict get $memories a] getName] -location [list $memory_x [expr {$north_y - $ram_height}]] -orientation R0
place_macro -macro_name [[dict get $memories c] getName] -location [list $memory_x [expr {$north_y - $ram_height - 2 * $macro_keepout_y - $small_height}]] -orientation R0
place_macro -macro_name [[dict get $memories b] getName] -location [list $memory_x $south_y] -orientation R0
set fixed [concat [dict values $banks] [dict values $memories]]
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}

# Keep the pin sides clear for hold buffers
# A soft blockage keeps global placement out of each pin-side halo, and legalization can
# still put the hold buffers of clock tree repair there.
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

# Place the pins by side
# Each side keeps to the band between its corner macros.
set west_low [expr {$y0 + $bank_height + $macro_keepout_y}]
set west_high [expr {$y1 - $bank_height - $macro_keepout_y}]
set east_low [expr {$y0 + $ram_height + $macro_keepout_y}]
set east_high [expr {$y1 - $ram_height - 2 * $macro_keepout_y - $small_height - $macro_keepout_y}]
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
