# Clock skew and insertion delay by trunk

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
puts "clock_tree: reading $design_file at the $corner corner"

# Macro clock lead window by corner, in ps
# Every macro input needs about 50 ps of hold, so the macros are clocked ahead of the
# flip-flops of their trunk. The lead comes out of the setup slack of the macros' write
# paths (over 450 ps at 800 MHz, about 310 ps at 900 MHz). The fast corner's insertion is
# about 0.57 of the slow one's, so its ceiling is lower.
set lead_floor 0.0
set lead_ceilings [dict create slow 160.0 fast 110.0]
if {![dict exists $lead_ceilings $corner]} {
  puts "clock_tree: no macro lead limit for the $corner corner: FAIL"
  exit 1
}
set lead_ceiling [dict get $lead_ceilings $corner]

# Read the design with one corner's libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]

# Find out whether the clock tree stands and the wires are routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Time the clocks as built
# The SDC is read after the tree is marked built, so that port delays count from the
# registers' mean arrival as in the flow. The platform's layer resistances are set before
# extraction because a DEF, unlike the flow's database, carries none.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$routed} {
  set_extraction_rules_file $rc_rules
  extract_parasitics -for_timing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Make flattened names plain, so that a pin name splits at its last slash
source checks/flat_names.tcl
flatten_names $block

# Trace a clock net back to its port, noting the clock gate on the way
proc trunk_of {net} {
  global trunk_cache
  if {[info exists trunk_cache($net)]} { return $trunk_cache($net) }
  set start $net
  set gate ""
  set trunk ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      if {$port eq "reg_clk"} {
        set trunk reg_clk
      } elseif {$port eq "clk"} {
        set trunk [expr {$gate eq "" ? "free" : $gate}]
      }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$gate eq "" && [regexp {u_cg_(front|combiner|decoder)} [$inst getName] -> name]} { set gate $name }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  set trunk_cache($start) $trunk
  return $trunk
}

# Read the clock arrival at every register clock pin
set arrivals [dict create]
set macro_arrivals [dict create]
set instance_arrival [dict create]
set lost {}
foreach pin [all_registers -clock_pins] {
  set full_name [get_full_name $pin]
  set slash [string last / $full_name]
  set inst [$block findInst [string range $full_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $full_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set trunk [expr {$net eq "NULL" ? "" : [trunk_of $net]}]
  if {$trunk eq ""} {
    lappend lost $full_name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend lost $full_name
    continue
  }
  if {[$inst isBlock]} {
    dict lappend macro_arrivals $trunk $arrival
  } else {
    dict lappend arrivals $trunk $arrival
    dict set instance_arrival [$inst getName] [list $trunk $arrival]
  }
}
if {[llength $lost]} {
  puts "clock_tree: [llength $lost] register clock pins reach no clock port or have no arrival, first [lindex $lost 0]: FAIL"
  exit 1
}

# Report skew and insertion delay by trunk
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $high $mean
}
foreach trunk {free front combiner decoder reg_clk} {
  if {![dict exists $arrivals $trunk]} {
    puts "clock_tree: trunk $trunk has no flip-flops: FAIL"
    exit 1
  }
  lassign [spread [dict get $arrivals $trunk]] low high mean
  set line [format "clock_tree: %s %-8s %5d flip-flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $corner $trunk [llength [dict get $arrivals $trunk]] $low $high $mean [expr {$high - $low}]]
  if {[dict exists $macro_arrivals $trunk]} {
    lassign [spread [dict get $macro_arrivals $trunk]] low high mean
    append line [format ", %d macro pins %.1f to %.1f ps" [llength [dict get $macro_arrivals $trunk]] $low $high]
  }
  puts $line
}

# Find the registers on port paths
set input_ports [get_ports {llr_valid llr_data* llr_first llr_cell_id* llr_ssb_index* llr_context* res_ready reg_req reg_write reg_addr* reg_wdata*}]
set output_ports [get_ports {llr_ready res_valid res_payload* res_context* res_hypothesis* res_metric* res_crc_ok reg_ack reg_rdata*}]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $input_ports -endpoints_only] [get_fanin -to $output_ports -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} continue
  dict set port_registers [get_full_name $cell] 1
}

# Hold the port registers near their clock's mean arrival
set verdict PASS
foreach {clock domains} {clk {free front combiner decoder} reg_clk {reg_clk}} {
  set period [get_property [get_clocks $clock] period]
  set values {}
  foreach name [dict keys $port_registers] {
    if {![dict exists $instance_arrival $name]} continue
    lassign [dict get $instance_arrival $name] trunk arrival
    if {$trunk in $domains} { lappend values $arrival }
  }
  if {![llength $values]} {
    puts "clock_tree: $corner $clock has no port registers: FAIL"
    set verdict FAIL
    continue
  }
  lassign [spread $values] low high mean
  set deviation [expr {max($high - $mean, $mean - $low)}]
  set limit [expr {max(30.0, 0.05 * $period)}]
  set result [expr {$deviation <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} { set verdict FAIL }
  puts [format "clock_tree: %s %s port registers %d, %.1f to %.1f ps, farthest %.1f ps from the mean %.1f, limit %.1f ps: %s" \
    $corner $clock [llength $values] $low $high $deviation $mean $limit $result]
}

# Read the arrival at every clock pin of every macro
# The timer counts only the read clock of a register file as a register clock pin, and the
# write clock matters as much, so the pins are taken from the macros themselves.
set macro_pins [dict create]
set macros 0
set missing {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  incr macros
  set clock_pins 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    incr clock_pins
    set full_name [get_full_name $pin]
    set iterm [$inst findITerm [string range $full_name [expr {[string last / $full_name] + 1}] end]]
    set net [$iterm getNet]
    set trunk [expr {$net eq "NULL" ? "" : [trunk_of $net]}]
    set arrival [get_property $pin arrival_max_rise]
    if {$trunk eq "" || ![string is double -strict $arrival]} {
      lappend missing $full_name
      continue
    }
    dict lappend macro_pins $trunk [list $full_name $arrival]
  }
  if {$clock_pins == 0} { lappend missing "[$inst getName] (no clock pin)" }
}
if {$macros == 0 || [llength $missing]} {
  puts "clock_tree: $macros macros, [llength $missing] macro clock pins reach no clock port or have no arrival, first [lindex $missing 0]: FAIL"
  exit 1
}

# Hold each macro clock pin within the window ahead of its trunk's flip-flops
foreach trunk {free front combiner decoder reg_clk} {
  if {![dict exists $macro_pins $trunk]} continue
  set mean [lindex [spread [dict get $arrivals $trunk]] 2]
  set leads {}
  set outside {}
  foreach entry [dict get $macro_pins $trunk] {
    lassign $entry name arrival
    set lead [expr {$mean - $arrival}]
    lappend leads $lead
    if {$lead < $lead_floor || $lead > $lead_ceiling} { lappend outside [list $name $lead] }
  }
  lassign [spread $leads] low high
  set result [expr {[llength $outside] ? "FAIL" : "PASS"}]
  if {$result eq "FAIL"} { set verdict FAIL }
  puts [format "clock_tree: %s %s macro lead %.1f to %.1f ps on %d clock pins, window %.1f to %.1f ps: %s" \
    $corner $trunk $low $high [llength $leads] $lead_floor $lead_ceiling $result]
  foreach entry [lsort -real -decreasing -index 1 $outside] {
    puts [format "clock_tree: %s %s lead %.1f ps, outside the window" $corner {*}$entry]
  }
}

# Refuse figures from ideal or estimated clock wires
if {!$routed} {
  puts "clock_tree: $corner figures come from placement estimates without routed clock wires and are not yet meaningful: FAIL"
  exit 1
}
if {$verdict ne "PASS"} { exit 1 }
