# PBCH decoder layout picture

source flow/config.tcl

# Read the final DEF
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $flow_dir/final/$design.def
set block [ord::get_db_block]

# Leave out fill and the supply grid
# Both would cover the macros and the signal routing at this size. Only this session's copy
# changes.
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { odb::dbBTerm_destroy $bterm }
}

# Draw
save_image -width 500 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
