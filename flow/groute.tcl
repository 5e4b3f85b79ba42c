set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_first

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $cts_hold_margin
set_placement_padding -global -right $legalize_padding_sites
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing groute
puts "TIMING groute hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/groute.drv.rpt
report_design_area

write_db $build_dir/groute.odb
write_guides $build_dir/groute.guide
