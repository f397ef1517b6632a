# PBCH decoder placement gate

source flow/config.tcl
set design_file $::env(CHECK_DESIGN)
puts "check: $design_file"

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
if {[file extension $design_file] eq ".def"} {
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set failures {}

# Read a mode's constraints and note every pattern that finds nothing
namespace eval ::gate { variable empty {} }
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::gate::$query
    proc ::$query {args} [string map [list QUERY $query FILE $file] {
      set found [uplevel 1 [list ::gate::QUERY {*}$args]]
      set patterns [lindex $args end]
      if {[llength $args] && ![string match -* $patterns] && "-quiet" ni $args} {
        foreach pattern $patterns {
          if {![llength [uplevel 1 [list ::gate::QUERY {*}[lrange $args 0 end-1] $pattern]]]} {
            lappend ::gate::empty "FILE: QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
  read_sdc $file
  foreach query $queries {
    rename ::$query {}
    rename ::gate::$query ::$query
  }
}
read_checked_sdc $sdc_file
foreach miss $::gate::empty {
  lappend failures "constraint matches nothing: $miss"
}

# Every endpoint is timed
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} { lappend failures "unconstrained: [string trim $line]" }
}

# Macros are fixed, inside the core, R0 or MY, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name is turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin is on its net and the grid is whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# The shift constraints name the same objects
# They are read last, since they replace the functional clocks and case values.
set ::gate::empty {}
read_checked_sdc constraints/shift.sdc
foreach miss $::gate::empty {
  lappend failures "constraint matches nothing: $miss"
}

# Report
foreach failure [lrange $failures 0 49] { puts "check: FAIL $failure" }
if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: constraints, macros and supplies pass"
