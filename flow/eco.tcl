# PBCH decoder routed timing fixes

source flow/config.tcl
set stage_dir $flow_dir/eco
set report_dir $stage_dir/reports
file mkdir $report_dir

# Read the routed design for both modes at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}
set_dont_use $dont_use_cells
read_db $flow_dir/route/$design.odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the parasitics of a sign-off run where one is given, else extract them
# ECO_PARASITICS names the folder that holds that run's SS.spef and FF.spef.
if {[info exists ::env(ECO_PARASITICS)]} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_slow $::env(ECO_PARASITICS)/SS.spef
    read_spef -corner ${mode}_fast $::env(ECO_PARASITICS)/FF.spef
  }
} else {
  extract_parasitics -for_timing
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

# Count slew misses with the test pins free
# Case analysis holds scan_en and test_mode in both modes, so the nets that only they drive
# count as constant and escape slew repair, but sign-off checks their slew. The inverter of
# test_mode that selects both reset bypasses drove 100 um of wire at 380 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "eco: routed setup slack %.1f ps, hold slack %.1f ps, slew misses with the test pins free %d" \
  $setup_slack $hold_slack $slew_misses]

# Repair where the routed design misses
set repair_setup [expr {$setup_slack < $eco_setup_limit}]
set repair_hold [expr {$hold_slack < $eco_hold_limit}]
if {$repair_setup || $repair_hold || $slew_misses} {

  # Note every net's pins, their cells' masters and where they stand
  proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set entries {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
      }
      dict set pins [$net getName] [lsort $entries]
    }
    return $pins
  }
  set before [net_pins $block]

  # Repair slew, then setup and hold where they miss
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {$repair_setup} { repair_timing -setup -setup_margin $setup_margin }
  if {$repair_hold} {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_delay_cells
  }
  detailed_placement
  check_placement -verbose

  # Take the wires off every net whose pins changed, moved or took another master
  set after [net_pins $block]
  set rerouted 0
  dict for {name entries} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"

  # Route the changes
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  set markers [open $report_dir/drc.rpt]
  set violations [regexp -all {violation type:} [read $markers]]
  close $markers
  if {$violations} { error "eco: $violations routing violations left, see $report_dir/drc.rpt" }
  check_antennas -report_file $report_dir/antenna.txt
  puts "eco: writing $stage_dir/$design.odb"
  write_db $stage_dir/$design.odb
  extract_parasitics -for_timing
} else {
  puts "eco: nothing to repair, keeping the routed database"
  file copy -force $flow_dir/route/$design.odb $stage_dir/$design.odb
}

# Report timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/hold_$scene.txt
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_worst_slack -max
report_worst_slack -min
report_tns
