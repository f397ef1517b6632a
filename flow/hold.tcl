# PBCH decoder hold repair

source flow/config.tcl
set stage_dir $flow_dir/hold
set report_dir $stage_dir/reports
file mkdir $report_dir

# Read the reordered chains for both modes at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}
set_dont_use $dont_use_cells
read_db $flow_dir/order/$design.odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file

# Repair hold in both modes
# The kit's delay cells are freed here alone, so that no setup or slew repair picks them. The
# shift mode times clk and reg_clk together, so its repair also covers the register port
# crossings in the capture cycle after a shift, and the scan paths, which the functional mode
# leaves out.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
set summary [open $report_dir/summary.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/hold_$scene.txt
  puts $summary [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_cell_usage > $report_dir/cells.txt
report_design_area
report_worst_slack -max
report_worst_slack -min

# Save
puts "hold: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
