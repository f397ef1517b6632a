# PBCH decoder A1 routing of the changed nets

source flow/config.tcl
set a1_dir $::env(A1_DIR)
set stage_dir $a1_dir/route
file mkdir $stage_dir

# Read the scratch design
# Every net that the respin leaves alone is a special net here, so the router sees its wires
# as fixed shapes and can neither move nor reroute them.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $stage_dir/scratch.def
set block [ord::get_db_block]
set changed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr changed }
}
puts "a1 route: $changed nets to route"

# Route the changed nets whole
# The global router takes a net that already has wires as routed and leaves its new pins to
# the detailed router without guides, which then runs over the held wires. Their wires are
# therefore removed here, and every changed net is routed anew from its pins.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Route the changed nets on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $stage_dir/drc.rpt -verbose 1

# Stop on markers
set markers [open $stage_dir/drc.rpt]
set violations [regexp -all {violation type:} [read $markers]]
close $markers
puts "a1 route: $violations routing violations"
if {$violations} { error "a1 route: the changed nets did not route clean" }

# Save the routed scratch design
write_def $stage_dir/routed.def
