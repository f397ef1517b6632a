# Standard-cell power from a simulated activity

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
set activity_file $::env(CHECK_ACTIVITY)
set scope $::env(CHECK_SCOPE)
set result_file $::env(CHECK_RESULT)
puts "power: $design_file with $activity_file at the typical corner"

# Read the design at the typical corner
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs typical] { read_liberty $lib }
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Set up clocks and parasitics
# Without routed wires there is no clock tree either, and a propagated clock would drive
# thousands of flip-flops with one slew, so the clocks stay ideal then.
set ::clock_tree_built $routed
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $rc_rules
  extract_parasitics -for_timing
} else {
  puts "power: no routed wires, so clocks are ideal and parasitics are estimated from placement"
  estimate_parasitics -placement
}

# Read the activity under the names that the simulation netlist used
source checks/flat_names.tcl
flatten_names $block
read_saif -scope $scope $activity_file
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(saif|vcd)\s+([0-9]+)} $line -> source count]} { incr annotated $count }
  if {[regexp {^\s*unannotated\s+([0-9]+)} $line -> count]} { set unannotated $count }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  puts "power: the activity annotated no pin: FAIL"
  exit 1
}
puts [format "power: activity on %d of %d pins (%.1f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]

# Report power by group and keep the standard cells
with_output_to_variable groups { report_power -format json -digits 6 }
puts $groups
set output [open $result_file w]
puts $output [format {{"design": "%s", "activity": "%s", "routed": %d, "annotated_pins": %d, "pins": %d, "groups": %s}} \
  $design_file $activity_file $routed $annotated $pins $groups]
close $output
puts "power: wrote $result_file"
