# PBCH decoder floorplan and scan check

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
puts "check: $design_file"

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set failures {}
proc microns {value} { ord::dbu_to_microns $value }

# Utilization at first placement
# Cells, taps and macros count; the spare clusters come after first placement and are left out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
puts [format "check: utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]
if {abs($utilization - $target_utilization) > $utilization_band} {
  lappend failures [format "utilization %.1f%% is outside %.1f%% +- %.1f" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]
}

# Macro arrangement
# The released floorplan's table is flow/check_arrangement.tcl; a level with an arrangement of
# its own names its table in arrangement_check. Either fills macro_boxes and adds failures.
if {![info exists arrangement_check]} { set arrangement_check flow/check_arrangement.tcl }
source $arrangement_check

# Keep-outs, halos and short rows
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  if {$right - $left < $row_min_width - 0.001} {
    lappend failures [format "row %s is %.2f um long" [$row getName] [expr {$right - $left}]]
  }
  dict for {name macro} $macro_boxes {
    lassign $macro macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $macro_keepout_x - 0.001 && $right > $macro_left - $macro_keepout_x + 0.001 &&
        $bottom < $macro_top + $macro_keepout_y - 0.001 && $top > $macro_bottom - $macro_keepout_y + 0.001} {
      lappend failures "row [$row getName] enters the keep-out of $name"
    }
  }
}
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend soft_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
dict for {name macro} $macro_boxes {
  lassign $macro macro_left macro_bottom macro_right macro_top
  set inst [$block findInst $name]
  set depth [expr {$macro_keepout_x + [dict get $pin_halo [[$inst getMaster] getName]] - 0.001}]
  set covered 0
  foreach soft $soft_boxes {
    lassign $soft left bottom right top
    if {$bottom > $macro_bottom + 0.001 || $top < $macro_top - 0.001} continue
    if {[$inst getOrient] eq "R0" && abs($right - $macro_left) < 0.001 && $macro_left - $left >= $depth} { set covered 1 }
    if {[$inst getOrient] eq "MY" && abs($left - $macro_right) < 0.001 && $right - $macro_right >= $depth} { set covered 1 }
  }
  if {!$covered} { lappend failures "pin side of $name has no halo of [format %.2f $depth] um" }
}

# Pin sides
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pattern $west_pins { if {[string match $pattern $name]} { set side west } }
  foreach pattern $east_pins { if {[string match $pattern $name]} { set side east } }
  set box [$bterm getBBox]
  set at_west [expr {[$box xMin] == [$die xMin]}]
  set at_east [expr {[$box xMax] == [$die xMax]}]
  if {($side eq "west" && !$at_west) || ($side eq "east" && !$at_east) || $side eq ""} {
    lappend failures "pin $name is not on its [expr {$side eq "" ? "listed" : $side}] side"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} { lappend failures "pin $name is above M7" }
    }
  }
}

# Signal layers
lassign [split $signal_layers -] lowest highest
set tech [ord::get_db_tech]
if {[[$tech findLayer $lowest] getRoutingLevel] < 1 || [[$tech findLayer $highest] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  lappend failures "signal layers $signal_layers leave M1 to M7"
}

# Scan chains
# Walk each chain from scan_in through SI and QN, and through any repair buffers, to scan_out.
# Every scan flip-flop must be on exactly one chain, and each chain must stay within one clock.
proc clock_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
proc scan_loads {net port} {
  set flops {}
  set ends 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set ends 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend flops $inst }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $flops $ends
}
set on_chain [dict create]
for {set chain 0} {$chain <= $scan_chain_port} {incr chain} {
  set wanted_clock [expr {$chain == $scan_chain_port ? "reg_clk" : "clk"}]
  set port "scan_out\[$chain\]"
  set net [$block findNet scan_in\[$chain\]]
  set length 0
  set last ""
  while {1} {
    lassign [scan_loads $net $port] next ends
    if {[llength $next] > 1} {
      lappend failures "chain $chain forks at [$net getName]"
      break
    }
    if {![llength $next]} {
      if {!$ends} { lappend failures "chain $chain stops at [$net getName] before scan_out" }
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend failures "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
      break
    }
    dict set on_chain [$inst getName] $chain
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $wanted_clock} { lappend failures "chain $chain holds [$inst getName] on $clock" }
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {[string match */stage_1* $last]} { lappend failures "chain $chain ends on the synchronizer stage $last" }
  puts "check: chain $chain holds $length flip-flops on $wanted_clock"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend failures "scan flip-flop [$inst getName] is on no chain"
  }
  if {[string match DFF* $master]} {
    lappend failures "flip-flop [$inst getName] has no scan twin"
  }
}

# Report
foreach failure [lrange $failures 0 49] { puts "check: FAIL $failure" }
if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: floorplan and scan targets pass"
