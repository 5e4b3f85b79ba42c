set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# FILL
# Fillers close the rows; the wires are not touched.
# Gaps beside LVT cells take the LVT fillers.
set filler_masters {}
foreach flavor {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_masters
global_connect
check_placement
puts "ROUTE wiring faults: [check_wiring]"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_masters $build_dir/final.pg.v

# PARASITICS
# One extraction for the project's own clock and power reports; sign-off
# extracts afresh.
# Extraction refuses a layout with shorts; the own reports then estimate.
file delete -force $build_dir/final.spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "FINAL no parasitics: $message"
} else {
  write_spef $build_dir/final.spef
}
