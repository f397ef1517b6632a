# PBCH decoder detailed placement

source flow/config.tcl
set stage_dir $flow_dir/place
file mkdir $stage_dir

# Read the stitched placement
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $dont_use_cells
read_db $flow_dir/scan/$design.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports, then repair slew, load and fanout
# Sign-off wants a buffer between every switching port and the logic. scan_en and test_mode
# are held by case analysis in the functional constraints, and a port under a case value gets
# no buffer, so both values are lifted while the ports are buffered. scan_en also reaches every
# flip-flop and clock gate, so it stays free while the repair buffers its net.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -buffer_cell $port_buffer
set_case_analysis 0 [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, repair setup and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner on estimated wires
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_ends.txt
foreach group {clk reg_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 10 > $report_dir/setup_$group.txt
}
report_wns > $report_dir/summary.txt
report_tns >> $report_dir/summary.txt
report_worst_slack -max >> $report_dir/summary.txt
report_worst_slack -min >> $report_dir/summary.txt
report_design_area >> $report_dir/summary.txt
report_cell_usage > $report_dir/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
with_output_to_variable setup_issues { check_setup -verbose }
set setup_file [open $report_dir/check_setup.txt w]
puts $setup_file $setup_issues
close $setup_file
set summary [open $report_dir/summary.txt]
puts "place: [join [split [string trim [read $summary]] \n] {; }]"
close $summary

# Save
puts "place: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
