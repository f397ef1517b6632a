# PBCH decoder scan order by clock tree

source flow/config.tcl
set stage_dir $flow_dir/order
file mkdir $stage_dir

# Read the clock tree for both modes at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}
set_dont_use $dont_use_cells
read_db $flow_dir/cts/$design.odb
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
set block [ord::get_db_block]
set db [ord::get_db]

# Time the scan hops before the reorder
proc scan_hop_report {tag} {
  set report [open $::stage_dir/reports/scan_hops_$tag.txt w]
  set failing 0
  set worst 1e9
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/SI]
    set slack [get_property $pin slack_min_rise]
    set fall [get_property $pin slack_min_fall]
    if {$fall < $slack} { set slack $fall }
    if {$slack < $worst} { set worst $slack }
    if {$slack < $::hold_margin} { incr failing }
  }
  puts $report [format "scan hops below the hold margin of %s ps: %d, worst %.1f ps" $::hold_margin $failing $worst]
  close $report
  puts [format "order: %s, scan inputs below the hold margin %d, worst hold slack %.1f ps" $tag $failing $worst]
}
file mkdir $stage_dir/reports
set_mode shift
scan_hop_report before
set_mode func

# Time setup at the slow corner, overall and into the survivor selection's registers
proc setup_report {tag} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells u_decoder/u_select/*] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} { set worst $slack }
  }
  puts [format "order: %s, setup slack at the slow corner %.1f ps, into the survivor selection %.1f ps" \
    $tag [worst_slack -max -scene func_slow] $worst]
}
setup_report "before the reorder"

# Walk each clock tree depth first
# Every net of the tree is left in turn for the nearest of its loads, seen from the last scan
# flip-flop taken. Flip-flops of one leaf net thus follow each other, the leaves under one
# gate or buffer follow each other, and the walk between them goes by location.
proc item_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc walk_tree {net} {
  global walk_order walk_x walk_y
  set items {}
  foreach iterm [$net getITerms] {
    if {$iterm eq [$net getFirstOutput]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend items [list flop $inst {*}[item_location $inst]]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend items [list tree [[$inst findITerm Y] getNet] {*}[item_location $inst]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend items [list tree [[$inst findITerm GCLK] getNet] {*}[item_location $inst]]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $walk_x) + abs([lindex $item 3] - $walk_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] kind object item_x item_y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend walk_order $object
      set walk_x $item_x
      set walk_y $item_y
    } elseif {$object ne "NULL"} {
      walk_tree $object
    }
  }
}

# Order the flip-flops of each domain, starting from the west edge at mid-height
set die [$block getDieArea]
set orders [dict create]
foreach clock_port {clk reg_clk} {
  set walk_order {}
  set walk_x [$die xMin]
  set walk_y [expr {([$die yMin] + [$die yMax]) / 2}]
  walk_tree [$block findNet $clock_port]
  dict set orders $clock_port $walk_order
  puts "order: [llength $walk_order] flip-flops on $clock_port"
}

# Check that every scan flip-flop was reached once
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set reached [concat [dict get $orders clk] [dict get $orders reg_clk]]
if {[llength $reached] != $scan_flops || [llength [lsort -unique $reached]] != $scan_flops} {
  error "order: the clock trees reach [llength $reached] flip-flops, [llength [lsort -unique $reached]] of them once, of $scan_flops"
}

# Cut the core domain into chains of equal length
set chains {}
set chain_numbers {}
set core [dict get $orders clk]
set total [llength $core]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_core}]
  set last [expr {($chain + 1) * $total / $scan_chains_core - 1}]
  lappend chains [lrange $core $first $last]
  lappend chain_numbers $chain
}
lappend chains [dict get $orders reg_clk]
lappend chain_numbers $scan_chain_port

# Restitch each chain from scan_in to scan_out
# Only scan inputs are reconnected. A chain must not end on a synchronizer's first stage, so
# such a last flop trades places with the one before it.
foreach insts $chains chain $chain_numbers {
  if {[string match */stage_1* [[lindex $insts end] getName]]} {
    set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
  }
  set previous [$block findNet scan_in\[$chain\]]
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_net_[$inst getId]]
      $output connect $previous
    }
  }
  set driver [[$block findNet scan_out\[$chain\]] getFirstOutput]
  set port_buffer_input [[$driver getInst] findITerm A]
  $port_buffer_input disconnect
  $port_buffer_input connect $previous
  puts "scan: chain $chain has [llength $insts] flip-flops"
}

# Size the drivers of the respin's hooks for the load that the respin adds
estimate_parasitics -placement
setup_report "after the reorder"
source flow/hook_drivers.tcl

# Repair slew, load and setup on the new scan loads
# Every reordered flip-flop's QN net now has another scan input as a load, so the
# functional paths from it are timed and repaired again before any hold repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report timing at both corners, with the survivor selection's paths
estimate_parasitics -placement
set report_dir $stage_dir/reports
set summary [open $report_dir/summary.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/hold_$scene.txt
  puts $summary [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set selection [get_cells u_decoder/u_select/*]
report_checks -path_delay max -scenes func_slow -from $selection -group_path_count 10 -fields {slew capacitance fanout} > $report_dir/setup_selection_from.txt
report_checks -path_delay max -scenes func_slow -to $selection -group_path_count 10 -fields {slew capacitance fanout} > $report_dir/setup_selection_to.txt
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary
set_mode shift
scan_hop_report after
set_mode func
setup_report "after setup repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_design_area
report_worst_slack -max
report_worst_slack -min

# Save
puts "order: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
