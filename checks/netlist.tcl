# Simulation netlist of a layout

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
set netlist_file $::env(CHECK_NETLIST)
puts "netlist: reading $design_file"

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]

# Leave out cells that have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} continue
  lappend physical $master
}
puts "netlist: leaving out [join $physical {, }]"

# Give flattened objects plain names
source checks/flat_names.tcl
puts "netlist: [flatten_names $block] names made plain"

# Write the netlist
file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical $netlist_file
puts "netlist: wrote $netlist_file"
