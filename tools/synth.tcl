# PBCH decoder synthesis

lassign $argv output_dir threads sdc_file
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set top pbch_decoder
puts "synthesis: $top from [llength $sources] files into $output_dir"

set_thread_count $threads

# Read the slow corner in all three thresholds, macros last
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells that layout or scan can't take
# Every flip-flop must have a scan twin with the same QN output, so DFFHQx4 and the falling-edge
# flops are barred. The small xp cells crowd the pins on M1 and are barred as in the platform.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFL* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx*DC*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Infer clock gates on enable registers
# gatesyn ties the test enable of the gates that it infers low; the floorplan stage connects each
# of them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Keep registers and names for the sign-off comparison and the A1 patch
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# Read the design
read_rtl -top $top {*}$sources
link_design
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file

# Cut the test bypass of the reset synchronizers
# gatesyn holds test_mode at 0 only at its port, so its reports would time rst_n through the
# bypass multiplexer, which the layout timer disables by case analysis. Its own layout estimate
# still counts that path (FLOW-046).
set_disable_timing [get_pins u_rst_sync_*/u_bypass/A1]

# Keep the A1 hook nets and the clock gates as written
set_dont_touch [get_nets {u_regs/sticky_clear_strobe* u_regs/status_read_select u_decoder/*tie_agree_first}]
set_dont_touch [get_cells {u_cg_front/u_cell u_cg_combiner/u_cell u_cg_decoder/u_cell}]

synthesize -stages $output_dir/stages
puts "synthesis: writing $output_dir/$top.v"
write_netlist $output_dir/$top.v

# Report results and paths
report_results > $output_dir/results.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_cell_usage > $output_dir/cells.txt

# Count cells the way layout and sign-off do
set counts [dict create cells 0 macros 0 registers 0 buffers 0 ties 0 slvt 0 lvt 0 rvt 0]
set std_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set std_area [expr {$std_area + [get_property $cell area]}]
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} { dict incr counts registers }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[string match {TIE*} $master]} { dict incr counts ties }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    default { dict incr counts rvt }
  }
}
set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $output_dir/summary.txt w]
puts $summary "standard_cells [dict get $counts cells]"

# Taps, end caps, tie cells, spare clusters and repair buffers added 22% to the synthesized
# cells in the full placement (43,785 cells placed as 53,252 instances with the macros).
puts $summary "placed_instances_estimate [expr {round(1.22 * [dict get $counts cells])}]"
puts $summary "logic_cells $logic_cells"
puts $summary "registers [dict get $counts registers]"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "macros [dict get $counts macros]"
puts $summary [format "standard_cell_area_um2 %.1f" $std_area]
foreach vt {slvt lvt rvt} {
  puts $summary [format "${vt}_share_pct %.1f" [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary
puts "synthesis: done"
