# Spare cell clusters

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
puts "spares: reading $design_file"

# Read the design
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
proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Gather the clusters and the standard-cell area
# A cluster is every cell named spare_N_*. Its tie cell holds the inputs low and is not
# counted as a spare.
set cell_area 0.0
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] < 2} {
  puts "spares: [dict size $clusters] clusters found: FAIL"
  exit 1
}

# Check that each cluster is complete and find its centre
set needed {NAND2 1 NOR2 1 XOR2 1 AO22 1 INV 3 SDFH 2}
set spare_area 0.0
set centres {}
set spare_flops {}
dict for {cluster members} $clusters {
  set found [dict create]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach inst $members {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {^(NAND2|NOR2|XOR2|AO22|INV|SDFH)x} [$master getName] -> function]} {
      lappend failures "cluster $cluster holds [$inst getName] ([$master getName]), which is no spare function"
      continue
    }
    dict incr found $function
    set spare_area [expr {$spare_area + [master_area $master]}]
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y_sum [expr {$y_sum + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
    if {$function eq "SDFH"} { lappend spare_flops $inst }
  }
  foreach {function number} $needed {
    set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
    if {$have != $number} { lappend failures "cluster $cluster has $have $function, not $number" }
  }
  if {$count > 0} { lappend centres [list $cluster [expr {$x_sum / $count}] [expr {$y_sum / $count}]] }
}

# Measure the spacing of the cluster centres
set largest_gap 0.0
set widest ""
foreach centre $centres {
  lassign $centre cluster x y
  set nearest 1e9
  foreach other $centres {
    lassign $other other_cluster other_x other_y
    if {$other_cluster == $cluster} continue
    set distance [expr {hypot($x - $other_x, $y - $other_y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $largest_gap} {
    set largest_gap $nearest
    set widest $cluster
  }
}

# Find the point of the rows farthest from any cluster, on a 1 um grid
set farthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 1.0}]} {
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cluster centre_x centre_y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest }
  }
}

# Trace a clock net back to its port, noting whether a clock gate lies on the way
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gated] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input ne "NULL"} {
      set gated 1
    } else {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Walk every chain from scan_in through SI and QN, and through buffers and inverters, to scan_out
proc chain_loads {net} {
  set flops {}
  set ends 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { set ends 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend flops $inst }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  list $flops $ends
}
set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lassign [chain_loads $net] next ends
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} break
    dict set on_chain [$inst getName] $chain
    set net [[$inst findITerm QN] getNet]
  }
}

# Check the spare flip-flops
set free_leaves 0
foreach inst $spare_flops {
  set name [$inst getName]
  lassign [clock_source [[$inst findITerm CLK] getNet]] port gated
  if {$port ni {clk reg_clk}} {
    lappend failures "$name is on no clock net from a clock port"
  } elseif {$port eq "clk" && !$gated} {
    incr free_leaves
  }
  if {![dict exists $on_chain $name]} { lappend failures "$name is on no scan chain" }
}

# Report
set cluster_count [dict size $clusters]
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d clusters, %d spare flip-flops (%d on the free-running clock)" $cluster_count [llength $spare_flops] $free_leaves]
puts [format "spares: farthest point of the rows from a cluster centre %.2f um" $farthest]
foreach failure [lrange $failures 0 19] { puts "spares: $failure" }
if {[llength $failures] > 20} { puts "spares: [expr {[llength $failures] - 20}] more faults" }
set share_verdict [expr {$share >= 2.0 ? "PASS" : "FAIL"}]
set gap_verdict [expr {$largest_gap < 20.0 ? "PASS" : "FAIL"}]
set cluster_verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "spares: spare cells against the other cells %.3f%% (shown only)" [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]]
puts [format "spares: spare cells %.1f um2, %.3f%% of %.1f um2 of standard cells, limit 2%% at least: %s" $spare_area $share $cell_area $share_verdict]
puts [format "spares: largest distance to the nearest cluster %.2f um (cluster %s), limit under 20 um: %s" $largest_gap $widest $gap_verdict]
puts [format "spares: faults in clusters, clocks and chains %d, limit 0: %s" [llength $failures] $cluster_verdict]
if {"FAIL" in [list $share_verdict $gap_verdict $cluster_verdict]} { exit 1 }
