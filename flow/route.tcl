source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
repair_antennas
detailed_route -output_drc $build_dir/reports/route.drc.rpt
check_wiring
write_db $build_dir/route.odb
write_def $build_dir/route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing route
report_worst_slack -min -digits 1 >> $build_dir/reports/route.timing.rpt
