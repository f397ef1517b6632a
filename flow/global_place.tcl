# PBCH decoder global placement

source flow/config.tcl
set stage_dir $flow_dir/global
file mkdir $stage_dir

# Read the floorplan
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $dont_use_cells
read_db $flow_dir/floorplan/$design.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells
global_placement -timing_driven -density $place_density

# Report and save
estimate_parasitics -placement
report_design_area
report_wns
report_tns
puts "global placement: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
