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

# Find the leaf drivers below each gated clock
# A leaf driver is a tree buffer that clocks registers directly. The search stops at the
# inferred clock gates, so that a macro never hangs behind a register group's own enable.
proc leaf_drivers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      if {$iterm eq [$net getFirstOutput]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match *INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves [[$net getFirstOutput] getInst] }
  }
  return $leaves
}

# Hang each macro clock pin on the register tree
# A buffer fed from the parent net of the nearest leaf driver takes each pin, so that the
# macro sees the latency of the flip-flops around it.
set hung {}
set index 0
dict for {macro pins} $macro_clocks {
  foreach pin $pins {
    lassign $pin iterm gated
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf [leaf_drivers $gated] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set parent [[$nearest findITerm A] getNet]
    set sink ""
    foreach leaf_load [[[$nearest findITerm Y] getNet] getITerms] {
      if {[[$leaf_load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$leaf_load getInst] getMaster] getName]]} {
        set sink [$leaf_load getInst]
      }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block macro_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [list $buffer $iterm [$sink getName]/CLK $parent]
    incr index
  }
}
global_connect
detailed_placement

# Size the macro clock buffers
# Each buffer is tried on its parent net and, where a tree buffer drives that, on the net one
# level up, in every clock buffer size. It keeps the feed and size whose arrival at the slow
# corner comes nearest to that of the leaf's own flip-flops. From the parent alone the banks
# at the far corners were clocked up to 30 ps after their flip-flops.
set choices [dict create]
foreach level {parent above} {
  set tried {}
  foreach entry $hung {
    lassign $entry buffer iterm sink_pin parent
    set feed $parent
    if {$level eq "above"} {
      set driver [[$parent getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      set feed [[$driver findITerm A] getNet]
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    lappend tried $entry
  }
  estimate_parasitics -placement
  foreach entry $tried {
    lassign $entry buffer iterm sink_pin parent
    set name [$buffer getName]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set target [get_property [get_pins $sink_pin] arrival_max_rise]
    foreach master $clock_buffers {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      set offset [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $target)}]
      if {![dict exists $choices $name] || $offset < [lindex [dict get $choices $name] 0]} {
        dict set choices $name [list $offset $master [[$buffer findITerm A] getNet]]
      }
    }
  }
}
foreach entry $hung {
  lassign $entry buffer iterm sink_pin parent
  lassign [dict get $choices [$buffer getName]] offset master feed
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
}
detailed_placement
puts "cts: [llength $hung] macro clock pins hung on the register tree"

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
set db [ord::get_db]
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
