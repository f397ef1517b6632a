# PBCH decoder A1 final database

source flow/config.tcl
set a1_dir $::env(A1_DIR)
set stage_dir $a1_dir/final
set report_dir $stage_dir/reports
file mkdir $report_dir

# Read the spliced design for both modes at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}
read_def $a1_dir/route/spliced.def
set block [ord::get_db_block]

# Check that nothing moved and that the wires are clean
check_placement -verbose
drt::check_drc -output_file $report_dir/drc.rpt
set markers [open $report_dir/drc.rpt]
set violations [regexp -all {violation type:} [read $markers]]
close $markers
puts "a1 finish: $violations routing violations"
set antennas [check_antennas -report_file $report_dir/antenna.txt]
puts "a1 finish: $antennas antenna violations"
if {$violations || $antennas} { error "a1 finish: the respin's wiring is not clean" }

# Save the database, DEF and netlist
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
puts "a1 finish: wrote $stage_dir/$design.odb, .def and .v"

# Time both modes on extracted wires
set_mode shift
set_mode func
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}
set_mode func
source $platform_dir/setRC.tcl
set_extraction_rules_file $rc_rules
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
extract_parasitics -for_timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/hold_$scene.txt
  puts [format "a1 finish: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Time the paths through the spare cells that the respin took
set spare_pins {}
set map [open $a1_dir/spare_cells.csv]
foreach line [lrange [split [read $map] \n] 1 end] {
  if {$line eq "" || [string match {*,"spare"} $line]} continue
  set cell [lindex [split $line ,] 1]
  lappend spare_pins {*}[get_pins -quiet [list $cell/Y $cell/QN]]
}
close $map
report_checks -path_delay max -through $spare_pins -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/setup_spares.txt
report_checks -path_delay min -through $spare_pins -group_path_count 20 > $report_dir/hold_spares.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
