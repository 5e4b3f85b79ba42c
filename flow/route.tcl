set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The global routes are rebuilt from the saved database; the placement is
# the one that was judged at global route.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt

# DETAILED ROUTE
repair_antennas
detailed_route -output_drc $build_dir/reports/route.drc.rpt -droute_end_iter 64

# The router stops once its count of markers no longer falls, most of them
# where wires cross the register files' M5 straps; a second pass mends them.
puts "ROUTE markers left: [finish_route]"
puts "ROUTE wiring faults: [check_wiring]"
write_db $build_dir/route.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing route
puts "TIMING route hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
