# Global route of a floorplan trial
#
# Runs the routing stage's global route and its repair on the hold stage's database, and stops
# there: the trials of an arrangement are judged on global routes, not carried through detailed
# routing. It writes the route guides and a DEF for the congestion map (flow/congestion_tiles.py).

source flow/config.tcl
set stage_dir $flow_dir/trial_route
set report_dir $stage_dir/reports
file mkdir $report_dir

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

# Global route as the routing stage runs it
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "trial: before repair, %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# The routing stage's repair on global routes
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

estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/hold_$scene.txt
  puts [format "trial: after repair, %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_design_area
write_guides $stage_dir/$design.guide
write_def $stage_dir/$design.def
write_db $stage_dir/$design.odb
