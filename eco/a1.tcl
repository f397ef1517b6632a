# PBCH decoder A1 spare-cell edits

source flow/config.tcl
set a0_dir $::env(A0_DIR)
set a1_dir $::env(A1_DIR)
set stage_dir $a1_dir/edit
file mkdir $stage_dir

# Read the finished A0 database
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $a0_dir/$design.odb
set block [ord::get_db_block]
puts "a1: read $a0_dir/$design.odb"

proc plain {name} {
  string map {\\ ""} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain [$inst getName]]] == 0} { return $inst }
  }
  error "a1: no instance named $prefix*"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "a1: no net $name" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

# Follow buffers and inverters from a net, noting each net's polarity against the first
proc polarity_nets {net parity} {
  set found [dict create $net $parity]
  set queue [list $net $parity]
  while {[llength $queue]} {
    set queue [lassign $queue current current_parity]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {HB*} $master]} {
        set next_parity $current_parity
      } elseif {[string match {INV*} $master]} {
        set next_parity [expr {1 - $current_parity}]
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next [$output getNet]
      if {[dict exists $found $next]} continue
      dict set found $next $next_parity
      lappend queue $next $next_parity
    }
  }
  return $found
}

# Pick the net of one polarity whose nearest pin is closest to a point
proc nearest_net {polarity_dict parity point} {
  set best ""
  set best_distance 1e12
  dict for {net net_parity} $polarity_dict {
    if {$net_parity != $parity} continue
    foreach iterm [$net getITerms] {
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $net
      }
    }
  }
  if {$best eq ""} { error "a1: no net of polarity $parity" }
  return $best
}

# Trace a clock pin up through buffers to a port, and return the port or an empty string
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver $net]
    if {$source eq "NULL"} { return "" }
    set master [[[$source getInst] getMaster] getName]
    if {![string match {BUF*} $master]} { return "" }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# Gather the spare clusters and the cells still free in them
# A cell is free while every data input sits on its cluster's tie net and, for a gate, the
# output drives nothing.
set spare_roles [dict keys $spare_cells]
set spares [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster role]} continue
  if {$role eq "tie"} {
    dict set clusters $cluster tie_net [[$inst findITerm L] getNet]
    continue
  }
  if {$role ni $spare_roles} continue
  dict set spares [$inst getName] [dict create cluster $cluster role $role inst $inst a1_use "" a0_use ""]
}
set free {}
dict for {name info} $spares {
  set inst [dict get $info inst]
  set tie_net [dict get $clusters [dict get $info cluster] tie_net]
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$pin ne "QN" && [$iterm getNet] ne "NULL"} { set is_free 0 }
    } elseif {$pin ni {CLK SE SI} && [$iterm getNet] ne $tie_net} {
      set is_free 0
    }
  }
  if {[dict get $info role] in {flop_a flop_b}} {
    dict set spares $name a0_use "spare flip-flop on [[[$inst findITerm CLK] getNet] getName], in a scan chain"
  } else {
    dict set spares $name a0_use "spare gate, inputs on [$tie_net getName]"
  }
  if {$is_free} { lappend free $name }
}
puts "a1: [dict size $clusters] spare clusters, [llength $free] free spare cells"

# Take the nearest free spare cell of the given roles
proc take_spare {roles point use {clock ""}} {
  global free spares
  set best ""
  set best_distance 1e12
  foreach name $free {
    set info [dict get $spares $name]
    if {[dict get $info role] ni $roles} continue
    set inst [dict get $info inst]
    if {$clock ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock} continue
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $name
    }
  }
  if {$best eq ""} { error "a1: no free spare cell of $roles for $use" }
  set free [lsearch -all -inline -not -exact $free $best]
  dict set spares $best a1_use $use
  puts [format "a1: %s takes %s (%.1f um away)" $use $best $best_distance]
  return [dict get $spares $best inst]
}

# Take a cluster's NOR2 and AO22 together, nearest to a point
proc take_pair {point use_nor use_mux} {
  global free spares
  set best ""
  set best_distance 1e12
  foreach name $free {
    if {![regexp {^spare_(\d+)_nor$} $name -> cluster]} continue
    if {"spare_${cluster}_mux" ni $free} continue
    set d [distance [center [dict get $spares $name inst]] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set best $cluster
    }
  }
  if {$best eq ""} { error "a1: no cluster left with a free NOR2 and AO22" }
  set free [lsearch -all -inline -not -regexp $free "^spare_${best}_(nor|mux)\$"]
  dict set spares spare_${best}_nor a1_use $use_nor
  dict set spares spare_${best}_mux a1_use $use_mux
  puts [format "a1: %s and %s take cluster %s (%.1f um away)" $use_nor $use_mux $best $best_distance]
  list [dict get $spares spare_${best}_nor inst] [dict get $spares spare_${best}_mux inst]
}

# Move a pin to another net, noting the change
set moves {}
proc move_pin {inst pin net} {
  global moves
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name ""
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend moves [list [$inst getName] $pin $old_name [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Drive the tie rule's net to one
# A free inverter's input already sits on its tie net, so its output is a constant one. The
# A0 tie cell keeps its old via and wire stub on a net of its own.
set tie_net [find_net u_decoder/u_select/tie_agree_first]
set tie_driver [driver $tie_net]
set tie_cell [$tie_driver getInst]
set tie_inverter [take_spare {inv_a inv_b mux_inv} [center $tie_cell] "tie_agree_first driver (constant one)"]
set stub_net [new_net a1_stub_tie_agree_first]
move_pin $tie_cell [[$tie_driver getMTerm] getName] $stub_net
move_pin $tie_inverter Y $tie_net

# Find the nets of the sticky flags
# The core reset leaves its synchronizer through the bypass cell that the RTL instantiates.
# Both it and the clip pulses are taken in true polarity from the nearest buffered copy.
set reset_source [[[find_inst u_rst_sync_core/u_bypass] findITerm Y] getNet]
set reset_nets [polarity_nets $reset_source 0]
puts "a1: core reset [$reset_source getName], [dict size $reset_nets] buffered copies"
set status_select [find_net u_regs/status_read_select]

set read_flops {}
foreach bit {24 25 26 27} {
  lappend read_flops [find_inst "u_regs/cross_rdata\[$bit\]"]
}

# Find the load strobe of the read data
# The read-data registers take their next value when the port reset or the load term is
# true, and keep it otherwise. Synthesis mixes that strobe into each bit's read terms, so the
# flag goes in at each register's D input instead, gated by the load term and the released
# port reset. The load term is the other input of the gate that ORs it with the synchronized
# port reset (its QN), and is itself formed with access_orphan's QN. The released reset is
# the inverter of that QN.
set port_reset [[[find_inst u_regs/u_port_reset_sync/stage_2] findITerm QN] getNet]
set orphan_n [[[find_inst u_regs/access_orphan] findITerm QN] getNet]
set port_released ""
set load_term ""
foreach iterm [$port_reset getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [$iterm getInst]
  set master [[$gate getMaster] getName]
  if {[string match SDF* $master]} continue
  set out [[lindex [lmap term [$gate getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getNet]
  if {[string match INV* $master]} {
    if {$port_released eq ""} { set port_released $out }
    continue
  }
  foreach net [input_nets $gate] {
    if {$net eq $port_reset} continue
    set source [driver $net]
    if {$source eq "NULL"} continue
    if {[lsearch -exact [input_nets [$source getInst]] $orphan_n] >= 0} {
      if {$load_term ne "" && $load_term ne $net} { error "a1: two load terms of the read data, [$load_term getName] and [$net getName]" }
      set load_term $net
    }
  }
}
if {$port_released eq ""} { error "a1: no inverter of the port reset [$port_reset getName]" }
if {$load_term eq ""} { error "a1: no load term of the read data beside the port reset [$port_reset getName]" }
puts "a1: read data load term [$load_term getName], port reset released [$port_released getName]"

# Build the four sticky flags
# Each flag F is a spare flip-flop on the free-running clock. Its next state is
# reset & (clip | F & ~clear), so a clip wins over a clear and the core reset wins over both.
# The read bit becomes old | (status_read_select & F).
set status_load_n ""
foreach context {0 1 2 3} flop_rdata $read_flops {
  set bit [expr {24 + $context}]
  set clip_flop [find_inst "u_combiner/evt_clip\[$context\]"]
  set clip_nets [polarity_nets [[$clip_flop findITerm QN] getNet] 1]
  set clear_net [find_net "u_regs/sticky_clear_strobe\[$context\]"]

  # Pick the flag's cells
  # The flag and its next-state gates sit beside the clear strobe's driver, because the strobe
  # comes from the address decode late in the cycle, while the flag's output has the whole
  # cycle to reach the read data.
  set clear_driver [[driver $clear_net] getInst]
  set flag [take_spare {flop_a flop_b} [center $clear_driver] "sticky flag $context" [plain [[$block findNet clk] getName]]]
  lassign [take_pair [center $clear_driver] "flag $context kept unless cleared" "flag $context next state"] keep_gate next_gate
  lassign [take_pair [center $flop_rdata] "flag $context read term" "STATUS bit $bit read data"] read_gate or_gate
  if {$status_load_n eq ""} {
    set load_gate [take_spare {mux} [center $read_gate] "read data load, port reset released"]
    set status_gate [take_spare {nand} [center $read_gate] "STATUS read loaded, inverted"]
    set read_load [new_net a1_read_load]
    move_pin $load_gate A1 $load_term
    move_pin $load_gate A2 $port_released
    move_pin $load_gate Y $read_load
    set status_load_n [new_net a1_status_load_n]
    move_pin $status_gate A $status_select
    move_pin $status_gate B $read_load
    move_pin $status_gate Y $status_load_n
  }
  set flag_n [[$flag findITerm QN] getNet]

  # Wire the next state
  set kept [new_net a1_flag_${context}_kept]
  move_pin $keep_gate A $flag_n
  move_pin $keep_gate B $clear_net
  move_pin $keep_gate Y $kept
  set reset_net [nearest_net $reset_nets 0 [center $next_gate]]
  set clip_net [nearest_net $clip_nets 0 [center $next_gate]]

  # Repeat the clip pulse across the die
  # The clip copies stand by the combiner, about 90 um from the flag. A spare XOR2x2 with its
  # other input on its tie net passes the pulse on, so that no x1 driver takes the long wire.
  set clip_repeater [take_spare {xor} [center [[driver $clip_net] getInst]] "flag $context clip repeater"]
  move_pin $clip_repeater A $clip_net
  set clip_far [new_net a1_flag_${context}_clip]
  move_pin $clip_repeater Y $clip_far
  set next [new_net a1_flag_${context}_next]
  move_pin $next_gate A1 $reset_net
  move_pin $next_gate A2 $clip_far
  move_pin $next_gate B1 $reset_net
  move_pin $next_gate B2 $kept
  move_pin $next_gate Y $next
  move_pin $flag D $next

  # Repeat the flag to the read data in the same way, away from the flop's scan output
  set flag_repeater [take_spare {xor} [center $flag] "flag $context output repeater"]
  move_pin $flag_repeater A $flag_n
  set flag_far [new_net a1_flag_${context}_far]
  move_pin $flag_repeater Y $flag_far

  # OR the read term into the register's next state
  # The AO22 takes the term on both A inputs and the old next state on both B inputs.
  set term [new_net a1_flag_${context}_read]
  move_pin $read_gate A $status_load_n
  move_pin $read_gate B $flag_far
  move_pin $read_gate Y $term
  set next_state [[$flop_rdata findITerm D] getNet]
  set read_data [new_net a1_rdata_$bit]
  move_pin $or_gate A1 $term
  move_pin $or_gate A2 $term
  move_pin $or_gate B1 $next_state
  move_pin $or_gate B2 $next_state
  move_pin $or_gate Y $read_data
  move_pin $flop_rdata D $read_data
  puts "a1: flag $context from clip [$clip_net getName] and reset [$reset_net getName]"
}

# Keep the used spare cells and their nets as they are
dict for {name info} $spares {
  if {[dict get $info a1_use] ne "" && [dict get $info role] ni {flop_a flop_b}} { [dict get $info inst] setDoNotTouch 1 }
}

# Count the cells of each change
set tie_cells 0
set flag_cells 0
dict for {name info} $spares {
  set use [dict get $info a1_use]
  if {$use eq ""} continue
  if {[string match tie_agree_first* $use]} { incr tie_cells } else { incr flag_cells }
}
puts "a1: tie rule uses $tie_cells cells, sticky flags use $flag_cells cells"

# Write the changes for the wiring cut
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set changed {}
set entries {}
foreach move $moves {
  lassign $move inst pin from to
  if {$from ne ""} { lappend changed $from }
  lappend changed $to
  lappend entries "  {\"inst\": [json_string $inst], \"pin\": [json_string $pin], \"from\": [json_string $from], \"to\": [json_string $to]}"
}
set changed [lsort -unique $changed]
set out [open $stage_dir/changes.json w]
puts $out "{\"nets\": \[[join [lmap net $changed {json_string $net}] {, }]\],"
puts $out " \"moves\": \[\n[join $entries ",\n"]\n\]}"
close $out
puts "a1: [llength $moves] pin moves on [llength $changed] nets"

# Write the spare-cell map
set out [open $a1_dir/spare_cells.csv w]
puts $out "cluster,cell,master,x_um,y_um,a0_use,a1_use"
foreach name [lsort -dictionary [dict keys $spares]] {
  set info [dict get $spares $name]
  set inst [dict get $info inst]
  lassign [$inst getLocation] x y
  set use [dict get $info a1_use]
  if {$use eq ""} { set use "spare" }
  puts $out [format "%s,%s,%s,%.3f,%.3f,\"%s\",\"%s\"" [dict get $info cluster] $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $info a0_use] $use]
}
close $out

# Save the edited netlist on A0's wires
write_def $stage_dir/$design.def
puts "a1: wrote $stage_dir/$design.def"
