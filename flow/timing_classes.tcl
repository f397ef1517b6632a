# Failing endpoints by class

source flow/config.tcl

# Read a setting that the run must give
proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "timing_classes: $name is not set" }
  return $::env($name)
}

# Check the inputs
set design_file [required CHECK_DESIGN]
set parasitics_dir [required TIMING_SPEF]
set corner [required TIMING_CORNER]
set mode [required TIMING_MODE]
set out_file [required TIMING_OUT]
set tie_high 0
if {[info exists ::env(TIMING_TIE_HIGH)]} { set tie_high $::env(TIMING_TIE_HIGH) }
set slack_limit 0
if {[info exists ::env(TIMING_SLACK_LIMIT)]} { set slack_limit $::env(TIMING_SLACK_LIMIT) }

# Time setup at the slow corner and hold at the fast one, each on its own extraction
set corner_checks {slow {SS.spef max setup} fast {FF.spef min hold}}
if {![dict exists $corner_checks $corner]} { error "timing_classes: corner $corner is not one of [dict keys $corner_checks]" }
lassign [dict get $corner_checks $corner] spef_name path_delay check
set mode_sdc [dict create func $sdc_file shift $shift_sdc_file]
if {![dict exists $mode_sdc $mode]} { error "timing_classes: mode $mode is not one of [dict keys $mode_sdc]" }
if {$tie_high ni {0 1}} { error "timing_classes: TIMING_TIE_HIGH is $tie_high, not 0 or 1" }
if {![string is double -strict $slack_limit]} { error "timing_classes: TIMING_SLACK_LIMIT is $slack_limit, not a slack in ps" }
set spef_file $parasitics_dir/$spef_name
foreach file [list $design_file $spef_file [dict get $mode_sdc $mode]] {
  if {![file readable $file]} { error "timing_classes: cannot read $file" }
}
puts "timing_classes: $design_file, $mode mode, $corner corner, parasitics $spef_file"

# Read the design with one corner's libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $design_file
read_spef $spef_file

# Refuse parasitics of another database
# The reader only warns where a net's pins differ, and those nets then time on part of
# their wire. A1's extraction read with A0's database left 15 such drivers.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "timing_classes: cannot read the parasitic annotation report"
}
if {$partial} { error "timing_classes: $partial drivers are partly annotated, so $spef_file does not match $design_file" }

# Time the clocks as built
# The SDC is read after the tree is marked built, so that port delays count from the
# registers' mean clock arrival as at sign-off.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
puts "timing_classes: core clock period [get_property [get_clocks clk] period] ps"

# Find the tie cell of the A1 tie rule
set tie_net [get_nets -quiet u_decoder/u_select/tie_agree_first]
if {![llength $tie_net]} { error "timing_classes: no net u_decoder/u_select/tie_agree_first" }
set tie_pin ""
foreach pin [get_pins -quiet -of_objects $tie_net -filter "direction == output"] { set tie_pin $pin }
if {$tie_pin eq ""} { error "timing_classes: tie_agree_first has no driver" }
set tie_master [get_property [get_cells -of_objects $tie_pin] ref_name]
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set tie_cone {}
foreach cell [get_fanout -from $tie_pin -flat -only_cells -trace_arcs all] {
  if {![dict exists $registers [get_full_name $cell]]} { lappend tie_cone $cell }
}
puts "timing_classes: tie_agree_first driven by [get_full_name $tie_pin] ($tie_master), [llength $tie_cone] gates in its fanout"

# List the arcs that constants hold off
proc constant_arcs {cells} {
  set arcs {}
  foreach cell $cells {
    foreach edge [get_timing_edges -of_objects $cell] {
      if {[$edge is_disabled_constant]} { lappend arcs "[get_full_name [$edge from_pin]] [get_full_name [$edge to_pin]]" }
    }
  }
  return $arcs
}
set arcs_built [constant_arcs $tie_cone]
puts "timing_classes: [llength $arcs_built] arcs in that fanout are held off by constants as built"

# Hold the tie rule at one
# The tie cell's constant zero is propagated, so case analysis on its output gives A1's value.
# The arcs that the new constant turns on and off in its fanout show that it took effect.
if {$tie_high} {
  if {![string match TIELO* $tie_master]} { error "timing_classes: tie_agree_first comes from $tie_master, not a tie-low cell" }
  set_case_analysis 1 $tie_pin
  if {[sta::pin_sim_logic_value $tie_pin] ne "1"} { error "timing_classes: tie_agree_first does not read one after case analysis" }
  set arcs_high [constant_arcs $tie_cone]
  set turned_on [llength [lmap arc $arcs_built { if {$arc in $arcs_high} continue; set arc }]]
  set turned_off [llength [lmap arc $arcs_high { if {$arc in $arcs_built} continue; set arc }]]
  puts "timing_classes: tie_agree_first held at one on [get_full_name $tie_pin], $turned_on arcs turned on and $turned_off turned off in its fanout"
  if {!$turned_on && !$turned_off} { error "timing_classes: holding tie_agree_first at one changed no arc" }
}

# Time the comparators behind the tie rule
set live_outputs {}
foreach pin [get_pins -of_objects $tie_cone -filter "direction == output"] {
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} { lappend live_outputs $pin }
}
if {![llength $live_outputs]} { error "timing_classes: no comparator output behind tie_agree_first is switching" }
set tie_ends [find_timing_paths -path_delay $path_delay -through $live_outputs -group_path_count 1 -endpoint_path_count 1]
if {![llength $tie_ends]} { error "timing_classes: no timed path passes the comparators behind tie_agree_first" }
puts [format "timing_classes: %d switching outputs behind tie_agree_first, worst %s slack through them %.1f ps" \
  [llength $live_outputs] $check [get_property [lindex $tie_ends 0] slack]]
report_checks -path_delay $path_delay -through $live_outputs -fields {slew capacitance fanout}

# Collect the A1 hook nets
# The strobes and the tie rule are kept nets, the set pulses leave the combiner's clip
# flip-flops, and A1 names every net that it adds a1_*.
set hook_nets [dict create]
foreach {label nets expected} [list \
    strobes [get_nets -quiet u_regs/sticky_clear_strobe*] 4 \
    pulses [get_nets -of_objects [get_pins -of_objects [get_cells -quiet u_combiner/evt_clip*] -filter "direction == output"]] 4 \
    tie $tie_net 1 \
    respin [get_nets -quiet a1_*] 0] {
  if {[llength $nets] < $expected} { error "timing_classes: [llength $nets] A1 $label nets found, $expected expected" }
  foreach net $nets { dict set hook_nets [get_full_name $net] $label }
  puts "timing_classes: A1 hook nets, $label: [llength $nets]"
}

# Report each hook net's driver, load and worst slack through it
# These size the hook drivers in A0 for the loads and slack that A1 gives them.
foreach {name label} $hook_nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set driver_text [expr {[llength $driver] ? "[get_full_name $driver] ([get_property [$driver instance] ref_name])" : "a port"}]
  set paths [find_timing_paths -path_delay $path_delay -through $net -group_path_count 1 -endpoint_path_count 1]
  set slack_text [expr {[llength $paths] ? [format "%.1f ps" [get_property [lindex $paths 0] slack]] : "none timed"}]
  puts "timing_classes: hook $label $name, driver $driver_text, $loads loads, worst $check slack $slack_text"
}

# Class a path by its start, end and the nets it passes
proc path_classes {end} {
  set names {}
  set masters {}
  foreach side {startpoint endpoint} {
    set pin [get_property $end $side]
    if {[$pin is_top_level_port]} {
      lappend names ""
      continue
    }
    lappend names [get_full_name [$pin instance]]
    lappend masters [get_property [$pin instance] ref_name]
  }
  lassign $names from to
  set classes {}
  if {$from eq "" || $to eq ""} { lappend classes port }
  if {([string match {u_decoder/path_metric\[*} $from] || [string match {u_decoder/penalty_metric\[*} $from])
      && ([string match {u_decoder/u_select/keep_flag\[*} $to] || [string match {u_decoder/u_select/path_rank\[*} $to])} {
    lappend classes selection
  } elseif {[string match {u_decoder/u_select/path_rank\[*} $from] && [string match {u_decoder/decode_cycles\[*} $to]} {
    lappend classes selection
  }
  if {[lsearch -regexp $masters {^fake(ram|regfile)}] >= 0} { lappend classes sram }
  foreach point [get_property $end points] {
    set net [[get_property $point pin] net]
    if {$net ne "NULL" && [dict exists $::hook_nets [get_full_name $net]]} {
      lappend classes a1
      break
    }
  }
  if {![llength $classes]} { lappend classes other }
  return $classes
}

# Report the worst slack of both checks
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "timing_classes: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]

# Find the worst path to every failing endpoint
# TIMING_SLACK_LIMIT (ps) lists the endpoints below that slack instead, to show the classes
# that come next.
set listed [expr {$slack_limit == 0 ? "failing" : "below $slack_limit ps"}]
set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit]
set worst_ends [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack >= $slack_limit} continue
  set name [get_full_name [get_property $end endpoint]]
  if {[dict exists $worst_ends $name] && [get_property [dict get $worst_ends $name] slack] <= $slack} continue
  dict set worst_ends $name $end
}

# List and class the endpoints, worst first
# An endpoint takes the first class that fits, in the order port, selection, sram, a1, other.
set class_names {port selection sram a1 other}
set counts [dict create]
set worst [dict create]
set out [open $out_file w]
puts $out "# flow/timing_classes.tcl on $design_file, $spef_file, [get_property [get_clocks clk] period] ps, tie_agree_first [expr {$tie_high ? "held at one" : "as built"}], endpoints $listed"
puts $out [join {mode corner check slack_ps class classes endpoint startpoint} \t]
set rows {}
dict for {name end} $worst_ends { lappend rows [list [get_property $end slack] $name $end] }
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name end
  set classes [path_classes $end]
  set class [lindex $classes 0]
  set start [get_full_name [get_property $end startpoint]]
  dict incr counts $class
  if {![dict exists $worst $class]} { dict set worst $class [list $slack $end] }
  puts [format "timing_classes: %8.1f ps  %-9s %s from %s" $slack $class $name $start]
  puts $out [join [list $mode $corner $check [format %.1f $slack] $class [join $classes ,] $name $start] \t]
}
close $out

# Summarize by class
puts "timing_classes: $mode $corner $check, [dict size $worst_ends] endpoints $listed"
foreach class $class_names {
  if {[dict exists $counts $class]} {
    puts [format "timing_classes: %-9s %5d %s, worst %.1f ps" $class [dict get $counts $class] $listed [lindex [dict get $worst $class] 0]]
  } else {
    puts [format "timing_classes: %-9s %5d %s" $class 0 $listed]
  }
}

# Show the worst path of each class
foreach class $class_names {
  if {![dict exists $worst $class]} continue
  puts "timing_classes: worst $class path"
  set end [lindex [dict get $worst $class] 1]
  report_checks -path_delay $path_delay -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -fields {slew capacitance fanout}
}
puts "timing_classes: wrote $out_file"
