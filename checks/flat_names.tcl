# Plain names for flattened objects

# Replace the escaped slashes and brackets of flattened names
# The activity reader takes a slash as a level of hierarchy and the simulator writes
# brackets of instance names unescaped, so u_regs/sticky_clear_strobe[0] would be sought
# as a bus bit of a net inside an instance u_regs. The names change in memory only, and
# every check that simulates or reads activity changes them the same way.
proc flatten_names {block} {
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\" $name] < 0 && [string first / $name] < 0} continue
    set new_name [string map [list "\\/" _ "\\\[" _ "\\\]" _ / _] $name]
    if {[string match *dbInst* $object]} {
      set clash [$block findInst $new_name]
    } else {
      set clash [$block findNet $new_name]
    }
    if {$clash ne "NULL"} {
      error "name $new_name exists already"
    }
    $object rename $new_name
    incr renamed
  }
  return $renamed
}
