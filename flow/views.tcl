# PBCH decoder hand-off views

source flow/config.tcl
set corner $::env(VIEW_CORNER)
set stage_dir $flow_dir/views
file mkdir $stage_dir

# Read the final design at one corner
# Each corner is written in a session of its own, because with several loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses at the next level.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $flow_dir/final/$design.odb

# Time the ports without a port driver
# The functional constraints drive every input with a BUFx2, whose delay the timing model
# would count into every arc, so that line is left out of the copy read here.
set constraints [open $sdc_file]
set text [read $constraints]
close $constraints
set view_sdc $stage_dir/model_$corner.sdc
set copy [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $copy
set_extraction_rules_file $rc_rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc $view_sdc

# Write this corner's parasitics and timing model
write_spef $stage_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

# Report the clocks at this corner
set report [open $stage_dir/clock_$corner.txt w]
set registers 0
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  incr registers
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $report [format "%s: %d register clock pins, largest slew %.1f ps" $corner $registers $worst_slew]
close $report
report_clock_skew >> $stage_dir/clock_$corner.txt
report_clock_latency >> $stage_dir/clock_$corner.txt

# Write the corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  write_verilog -remove_cells $filler_cells $stage_dir/$design.v
  write_sdc $stage_dir/$design.sdc
}
puts "views: wrote the $corner views into $stage_dir"
