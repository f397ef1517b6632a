# PBCH decoder scan chains

source flow/config.tcl
set stage_dir $flow_dir/scan
file mkdir $stage_dir

# Read the placement with spares
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/spares/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Trace each flip-flop clock back through the clock gates to its port
proc clock_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# Sort the scan flip-flops by domain
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops $entry }
    reg_clk { lappend port_flops $entry }
    default { error "scan: [$inst getName] has no clock from a port" }
  }
}
puts "scan: [llength $core_flops] flip-flops on clk, [llength $port_flops] on reg_clk"

# Order a band of flip-flops west to east in columns that snake up and down
proc snake {flops column_width} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 0] / $column_width)}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} { set members [lreverse $members] }
    lappend order {*}$members
    set upward [expr {!$upward}]
  }
  return $order
}

# Cut the core domain into horizontal bands of equal count, one chain each
set chains {}
set chain_numbers {}
set by_height [lsort -real -index 1 $core_flops]
set total [llength $by_height]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_core}]
  set last [expr {($chain + 1) * $total / $scan_chains_core - 1}]
  lappend chains [snake [lrange $by_height $first $last] 2.0]
  lappend chain_numbers $chain
}
lappend chains [snake $port_flops 2.0]
lappend chain_numbers $scan_chain_port

# Stitch each chain from scan_in to scan_out
# SDFH drives QN only, so the data inverts at every stage. A chain must not end on a
# synchronizer's first stage, so such a last flop trades places with the one before it.
foreach order $chains chain $chain_numbers {
  set insts [lmap flop $order { lindex $flop 2 }]
  if {[string match */stage_1* [[lindex $insts end] getName]]} {
    set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
  }
  set previous [$block findNet scan_in\[$chain\]]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_net_[$inst getId]]
      $output connect $previous
    }
  }

  # Drive scan_out through its port buffer
  set port_net [$block findNet scan_out\[$chain\]]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }
  puts "scan: chain $chain has [llength $insts] flip-flops"
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && ![$net isDoNotTouch]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect

# Report and save
puts "scan: writing $stage_dir/$design.odb"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
