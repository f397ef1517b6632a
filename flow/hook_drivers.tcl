# PBCH decoder A1 hook drivers

# Split a master name into function, drive and threshold flavour
proc hook_master_parts {name} {
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)f?_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} {
    error "hooks: cannot read the master name $name"
  }
  list $function [string map {p .} $drive] $vt
}

# Give a driver the named size in its own flavour, never a smaller one
proc hook_swap {inst size load} {
  set old [[$inst getMaster] getName]
  lassign [hook_master_parts $old] function drive vt
  set new ${size}_ASAP7_75t_$vt
  lassign [hook_master_parts $new] new_function new_drive
  if {$new_function ne $function} { error "hooks: [$inst getName] is $old, not a $new_function" }
  if {$drive >= $new_drive} {
    puts "hooks: [$inst getName] ($old) drives $load and keeps its size"
  } else {
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} { error "hooks: no master $new" }
    $inst swapMaster $master
    puts "hooks: [$inst getName] drives $load and goes from $old to $new"
  }

  # Keep the size through later repairs where the grade asks for it
  # Those repairs see only A0's load and may take the driver back down.
  if {$::hook_drivers_fixed} {
    $inst setDoNotTouch 1
    puts "hooks: [$inst getName] is held at [[$inst getMaster] getName] through later repairs"
  }
}

proc hook_loads {net} {
  expr {[llength [$net getITerms]] - 1}
}

proc hook_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  return $inputs
}

foreach {pattern sizes} $hook_driver_sizes {
  lassign $sizes driver_size term_size

  # Find the hook nets and their drivers
  set nets {}
  foreach net [$block getNets] {
    if {[string match $pattern [string map {\\ {}} [$net getName]]]} { lappend nets $net }
  }
  if {![llength $nets]} { error "hooks: no net matches $pattern" }
  set drivers {}
  foreach net $nets {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { error "hooks: [$net getName] has no driver" }
    lappend drivers [$output getInst]
  }

  # Size the drivers
  foreach net $nets inst $drivers {
    hook_swap $inst $driver_size "[string map {\\ {}} [$net getName]] ([hook_loads $net] pins)"
  }
  if {$term_size eq ""} continue

  # Find the one input net that every driver shares
  set shared [hook_inputs [lindex $drivers 0]]
  foreach inst [lrange $drivers 1 end] {
    set inputs [hook_inputs $inst]
    set shared [lmap net $shared { if {$net ni $inputs} continue; set net }]
  }
  if {[llength $shared] != 1} { error "hooks: the drivers of $pattern share [llength $shared] input nets, not one" }
  set term [lindex $shared 0]
  set output [$term getFirstOutput]
  if {$output eq "NULL"} { error "hooks: the shared term [$term getName] of $pattern has no driver" }

  # Size the shared term's driver
  hook_swap [$output getInst] $term_size "[$term getName], the term shared by those drivers ([hook_loads $term] pins)"
}
