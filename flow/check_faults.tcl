# FAULTS
# Sourced by check_design.tcl for its self-test, right after the constraints:
# one fault for each rule, each of which must then fail.
set block [ord::get_db_block]
get_ports no_such_port
unset_output_delay -clock clk [get_ports bist_done]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex [lsort [lmap macro $macros {$macro getName}]] 0]
set second [lindex [lsort [lmap macro $macros {$macro getName}]] 1]
[$block findInst $second] setPlacementStatus PLACED
[$block findInst $second] setLocation {*}[[$block findInst $first] getLocation]

foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
