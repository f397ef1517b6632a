# Utilization at first placement

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
puts "utilization: reading $design_file"

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# Add up cells, taps and macros
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob [$master getType] {
    BLOCK* { dict set areas macros [expr {[dict get $areas macros] + $area}] }
    CORE_WELLTAP { dict set areas taps [expr {[dict get $areas taps] + $area}] }
    CORE_SPACER { }
    default { dict set areas cells [expr {[dict get $areas cells] + $area}] }
  }
}
if {$spares > 0} {
  puts "utilization: $spares spare cells left out, since they come after first placement"
}

# Compare with the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
if {$core_area <= 0 || $used <= 0} {
  puts "utilization: the design has no core or no cells: FAIL"
  exit 1
}
dict for {kind area} $areas {
  puts [format "utilization: %-6s %9.1f um2" $kind $area]
}
puts [format "utilization: core   %9.1f um2 (%.3f x %.3f um)" $core_area [microns [$core dx]] [microns [$core dy]]]
set figure [expr {100.0 * $used / $core_area}]
# The planned figure is the level's own setting: 52% for the released levels' outline, and
# the figure that a derivative's settings give for its own outline.
set target [expr {100.0 * $target_utilization}]
set band 2.0
set verdict [expr {abs($figure - $target) <= $band ? "PASS" : "FAIL"}]
puts [format "utilization: cells, taps and macros %.1f%% of the core, limit %.1f%% +- %.1f: %s" $figure $target $band $verdict]
if {$verdict ne "PASS"} { exit 1 }
