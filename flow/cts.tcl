# PBCH decoder clock tree

source flow/config.tcl
set stage_dir $flow_dir/cts
file mkdir $stage_dir

# Read the placement for both modes at the slow and fast corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}
set_dont_use $dont_use_cells
read_db $flow_dir/place/$design.odb
set_mode shift
set_mode func
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}
set_mode func
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Move the coarse clock gates beside the root at the die centre
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set gates {}
foreach name $clock_gates {
  set gate [$block findInst $name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  lappend gates $gate
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
  lassign [$gate getLocation] x y
  puts [format "cts: %s at %.3f %.3f" [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Take the macro clock pins off the gated clocks
# Left on, they would form a tree of their own that reaches the macros far earlier than the
# flip-flops that feed them. They are hung on the register tree once it stands.
set macro_clocks {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {![[$iterm getInst] isBlock]} continue
    dict lappend macro_clocks [$iterm getInst] [list $iterm $gated]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] macros taken off the gated clocks"

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones
report_cts -out_file $stage_dir/cts.txt

# Give every clock port a buffer of its own
# The tree builder can leave a clock of ten registers or fewer on the port's own net, and
# sign-off fails a clock without a tree, so such a net gets a root buffer here.
foreach clock_port {clk reg_clk} {
  set net [$block findNet $clock_port]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr direct }
  }
  if {$direct} {
    insert_buffer -net $clock_port -buffer_cell $clock_root_buffer -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "cts: $clock_port drove $direct registers directly and got a root buffer"
  }
}

# Clock the macros from a branch of their own
# Each gate's macro clock pins get a root buffer beside the gate, fed from its output, a spoke
# buffer beside the root for each group of pins within macro_group_radius, and a buffer at each
# pin. Hung on the register tree instead,
# next to the flip-flops, the macro buffers loaded its nets after it was balanced, so that the
# combiner trunk's flip-flops came 9 ps later on average and spread over 33 ps instead of 20,
# and the register files, clocked after the flip-flops that feed them, took over a thousand
# hold cells for their 50 ps input hold. The branch clocks the macros ahead of those flip-flops.
# Their write and read paths keep over 500 ps of setup slack.
set gate_pins [dict create]
dict for {macro pins} $macro_clocks {
  foreach pin $pins {
    lassign $pin iterm gated
    dict lappend gate_pins $gated $iterm
  }
}
set radius [ord::microns_to_dbu $macro_group_radius]
set root_master [$db findMaster $clock_root_buffer]
set spoke_master [$db findMaster $macro_spoke_buffer]
set pin_master [$db findMaster $macro_clock_buffer]
set index 0
set branch_group 0
set branch 0
dict for {gated iterms} $gate_pins {
  set gate [[$gated getFirstOutput] getInst]
  set root [odb::dbInst_create $block $root_master macro_clock_root_$branch]
  set branch_net [odb::dbNet_create $block macro_clock_branch_$branch]
  $branch_net setSigType CLOCK
  [$root findITerm A] connect $gated
  [$root findITerm Y] connect $branch_net
  lassign [$gate getLocation] gate_x gate_y
  $root setLocation $gate_x [expr {$gate_y + [[$gate getMaster] getHeight]}]
  $root setPlacementStatus PLACED

  # Group the pins by location
  set groups {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found -1
    for {set group 0} {$group < [llength $groups]} {incr group} {
      lassign [lindex [lindex $groups $group] 0] anchor_x anchor_y
      if {abs($anchor_x - $x) + abs($anchor_y - $y) <= $radius} {
        set found $group
        break
      }
    }
    if {$found < 0} {
      lappend groups [list [list $x $y $iterm]]
    } else {
      lset groups $found [concat [lindex $groups $found] [list [list $x $y $iterm]]]
    }
  }

  # Give each group a spoke buffer beside the root, and each pin a buffer of its own
  # One root buffer alone stretched its net over the die, and the groups came 73 ps apart. A
  # buffer shared by the pins of a group drove them with 126 ps of slew at the slow corner.
  foreach members $groups {
    set spoke [odb::dbInst_create $block $spoke_master macro_clock_spoke_$branch_group]
    set feed [odb::dbNet_create $block macro_clock_feed_$branch_group]
    $feed setSigType CLOCK
    [$spoke findITerm A] connect $branch_net
    [$spoke findITerm Y] connect $feed
    $spoke setLocation $gate_x [expr {$gate_y + 2 * [[$gate getMaster] getHeight]}]
    $spoke setPlacementStatus PLACED
    foreach member $members {
      lassign $member x y iterm
      set buffer [odb::dbInst_create $block $pin_master macro_clock_buffer_$index]
      set clock_net [odb::dbNet_create $block macro_clock_$index]
      $clock_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $clock_net
      $iterm connect $clock_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr branch_group
  }
  puts "cts: [llength $iterms] macro clock pins of [$gate getName] on a branch of [llength $groups] spokes"
  incr branch
}
global_connect
detailed_placement

# Time the ports against the built tree
# The port budgets count from the registers' mean clock arrival, which the SDC can only find
# once the tree stands, so it is read again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file

# Strengthen the drivers of wide constant nets
# The inverter behind the kept tie_agree_first net drives 28 selection pins, and its slew
# reached 343 ps at the slow corner against the library's 320 ps.
foreach inst [$block getInsts] {
  if {![regexp {^(INV|BUF)x[0-9p]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind vt]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
  if {![string match TIE* [[[[$input getFirstOutput] getInst] getMaster] getName]]} continue
  if {[llength [$output getITerms]] - 1 <= $constant_fanout_limit} continue
  $inst swapMaster [$db findMaster ${kind}x3_ASAP7_75t_$vt]
  puts "cts: [$inst getName] drives a constant net of [expr {[llength [$output getITerms]] - 1}] pins and takes the x3 size"
}

# Repair slew, load and setup in both modes
# scan_en is held by case analysis in both modes, so its buffer tree counts as constant and
# gets no slew repair unless the functional value is lifted for it. Hold is repaired only after
# the scan chains follow the tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report the tree and timing at both corners
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
report_clock_skew > $report_dir/clock_skew.txt
report_clock_latency > $report_dir/clock_latency.txt
set summary [open $report_dir/summary.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 > $report_dir/hold_$scene.txt
  puts $summary [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_design_area
report_worst_slack -max
report_worst_slack -min

# Save
puts "cts: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
