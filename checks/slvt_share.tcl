# SLVT share of standard cells

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
puts "slvt_share: reading $design_file"

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]

# Count cells by threshold voltage
# Taps, fill and decap cells carry no logic and are left out of both counts.
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}
if {[llength $unknown]} {
  puts "slvt_share: cells of no known threshold: [lsort -unique $unknown]: FAIL"
  exit 1
}

# Report the shares
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
if {$total == 0} {
  puts "slvt_share: no standard cells found: FAIL"
  exit 1
}
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "slvt_share: %-4s %6d cells (%.1f%%), %8.1f um2 (%.1f%%)" $name [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
set figure [expr {100.0 * [dict get $counts SL] / $total}]
set limit 28.0
set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share: SLVT %.1f%% of %d standard cells, limit %.1f%%: %s" $figure $total $limit $verdict]
if {$verdict ne "PASS"} { exit 1 }
