# PBCH decoder spare cells

source flow/config.tcl
set stage_dir $flow_dir/spares
file mkdir $stage_dir

# Read the placement
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/global/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Measure cell area and the area that rows cover
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cluster_area [master_area [$db findMaster $tie_low_cell]]
foreach {role master} $spare_cells {
  set cluster_area [expr {$cluster_area + [master_area [$db findMaster $master]]}]
}

# Derive the grid pitch
# The clusters must hold spare_share of the final cell area, so the rows take cell_area * growth
# * share / cluster_area of them, one per pitch squared. Points that fall off the rows are lost, so the
# pitch shrinks until the grid delivers enough.
set needed [expr {int(ceil($spare_share * $cell_area * $spare_area_growth / $cluster_area))}]
set pitch [expr {min(sqrt($row_area / $needed), $spare_pitch_limit - $row_height)}]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
while {1} {
  set points {}
  for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
    set row_y [ord::microns_to_dbu [expr {$y0 + floor(($y - $y0) / $row_height) * $row_height}]]
    if {![dict exists $rows_by_y $row_y]} continue
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
      set on_row 0
      foreach span [dict get $rows_by_y $row_y] {
        lassign $span left right
        if {$x > $left + 2.0 && $x < $right - 2.0} { set on_row 1 }
      }
      foreach box $blockages {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set on_row 0 }
      }
      if {$on_row} { lappend points [list $x [ord::dbu_to_microns $row_y]] }
    }
  }
  if {[llength $points] >= $needed} break
  set pitch [expr {$pitch * 0.97}]
}
puts [format "spares: %d clusters of %.2f um2 for %.1f um2 of cells, pitch %.2f um" [llength $points] $cluster_area $cell_area $pitch]

# Find the clock of every flip-flop on a trunk
# Spare flops join the trunk net of the nearest flop on the free-running clock or behind one of
# the three coarse gates, never a leaf behind an inferred gate, whose enable a respin could not
# use. Those beside the register block take the free-running clock, where the A1 status flags
# will live.
set trunk_nets [list [$block findNet clk]]
foreach gate {u_cg_front/u_cell u_cg_combiner/u_cell u_cg_decoder/u_cell} {
  lappend trunk_nets [[[$block findInst $gate] findITerm GCLK] getNet]
}
set flops {}
set regs_box {1e9 1e9 -1e9 -1e9}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ni $trunk_nets} continue
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  lappend flops [list $x $y $clock_net]
  if {[string match u_regs/* [$inst getName]] && [$clock_net getName] eq "clk"} {
    lassign $regs_box left bottom right top
    set regs_box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
  }
}
lassign $regs_box regs_left regs_bottom regs_right regs_top
set free_clock [$block findNet clk]

# Build the clusters
set scan_enable [$block findNet scan_en]
set index 0
foreach point $points {
  lassign $point x y
  set prefix spare_$index
  set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set nearest ""
  set best 1e12
  foreach flop $flops {
    lassign $flop flop_x flop_y flop_net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop_net
    }
  }
  if {$x >= $regs_left - $pitch && $x <= $regs_right + $pitch && $y >= $regs_bottom - $pitch && $y <= $regs_top + $pitch} {
    set nearest $free_clock
  }
  set members [list $tie]
  foreach {role master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $nearest }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect $tie_net }
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect

# Report and save
report_design_area
puts "spares: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
