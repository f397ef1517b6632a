# PBCH decoder routing

source flow/config.tcl
set stage_dir $flow_dir/route
set report_dir $stage_dir/reports
file mkdir $report_dir

# Read the hold repair for both modes at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}
set_dont_use $dont_use_cells
read_db $flow_dir/hold/$design.odb
set_mode shift
set_mode func
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
puts "route: global routes before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
# The test pins in route_slew_free_ports are freed for the slew repair, as scan_en is in the
# clock tree stage. Setup and hold are repaired in one call, with the delay cells freed for it:
# setup repair alone was taken back for costing hold slack, which the hold stage had already
# brought down to its margin.
global_route -start_incremental
unset_case_analysis [get_ports $route_slew_free_ports]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $route_slew_free_ports]
unset_dont_use $hold_delay_cells
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# Report timing on global routes
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/global_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/global_hold_$scene.txt
  puts [format "route: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_limits.txt
puts "route: global routes after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "route: antenna violations on global routes [check_antennas]"
write_db $stage_dir/global.odb

# Route in detail
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set markers [open $report_dir/drc.rpt]
set violations [regexp -all {violation type:} [read $markers]]
close $markers
if {$violations} { error "route: $violations routing violations left, see $report_dir/drc.rpt" }
check_antennas -report_file $report_dir/antenna.txt
puts "route: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Report timing on extracted wires
set_extraction_rules_file $rc_rules
extract_parasitics -for_timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/hold_$scene.txt
  puts [format "route: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
puts "route: extracted wires"
report_worst_slack -max
report_worst_slack -min
report_tns
