# Netlist for the equivalence check

source flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $flow_dir/$::env(EQUIV_STAGE)/$design.odb

# Take scan_out off this copy, as off the reference
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
puts "equivalence: writing $::env(EQUIV_NETLIST)"
write_verilog $::env(EQUIV_NETLIST)
