# PBCH decoder finish

source flow/config.tcl
set stage_dir $flow_dir/final
set report_dir $stage_dir/reports
file mkdir $report_dir

# Read the routed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/eco/$design.odb
set block [ord::get_db_block]

# Check antennas
# The kit's LEF states no antenna rules and the cell library has no diode, so a violation
# here would mean a changed kit, and the stage stops.
set antennas [check_antennas -report_file $report_dir/antenna.txt]
if {$antennas} { error "finish: $antennas antenna violations" }

# Fill every row gap
# Taps stay where they are, and fillers take only the free sites.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Count what was placed
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match FILLER* [$master getName]]} {
    dict incr counts fillers
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
puts "finish: [dict get $counts cells] cells, [dict get $counts taps] taps, [dict get $counts fillers] fillers, [dict get $counts macros] macros"
report_design_area

# Save the final database and its DEF
puts "finish: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
