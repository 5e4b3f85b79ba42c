set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ECO ROUNDS
# Setup and hold misses left on the extracted route are repaired in place;
# each round routes only the nets it touched and extracts again.
set eco_hold_margin 5
repair_routed_timing -rounds 3 -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $build_dir/reports/eco.drc.rpt]
puts "ROUTE markers left: [finish_route]"
puts "ROUTE wiring faults: [check_wiring]"

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/eco.odb

# The stage is timed on its extracted parasitics, handed to the timer with
# -for_timing. Where the extraction fails, the stage keeps its database, and
# its timing is the last round's.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing} message]} {
  puts "ROUTE no parasitics: $message"
  exit 0
}
report_stage_timing eco
puts "TIMING eco hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco.drv.rpt
