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

# Count the markers and the held nets they name
proc read_markers {path block} {
  set markers [open $path]
  set text [read $markers]
  close $markers
  set held {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getITerms]] < 2} { continue }
    if {[$net getSigType] ne "SIGNAL"} { continue }
    if {[lsearch -exact $held $name] < 0} { lappend held $name }
  }
  return [list [regexp -all {violation type:} $text] $held]
}

lassign [read_markers $stage_dir/drc.rpt $block] violations blocking
puts "a1 route: $violations routing violations, [llength $blocking] held nets named in them"

# Route again with the held nets that block the changed ones
# A held wire can leave no room at a spare cell's pin, or end next to a stub that the cut
# left. Those nets, named by the markers, are taken off the held wiring and routed anew
# with the changed nets; their connections stay as they are.
set rerouted {}
if {$violations && [llength $blocking]} {
  foreach name $blocking {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach iterm [$net getITerms] { $iterm clearSpecial }
    $net clearSpecial
    lappend rerouted $name
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "a1 route: routing again with [llength $rerouted] held nets: $rerouted"
  global_route -verbose
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $stage_dir/drc.rpt -verbose 1
  lassign [read_markers $stage_dir/drc.rpt $block] violations blocking
  puts "a1 route: $violations routing violations after routing again"
}

# Stop on markers
if {$violations} { error "a1 route: the changed nets did not route clean" }

# Save the routed scratch design and the held nets routed with it
write_def $stage_dir/routed.def
set listing [open $stage_dir/rerouted.txt w]
foreach name $rerouted { puts $listing $name }
close $listing
