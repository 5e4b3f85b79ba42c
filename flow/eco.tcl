source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# ECO ROUND
# Repairs on the routed design; only the nets that the repairs touch are
# routed again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco.drc.rpt
check_wiring

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing eco
report_worst_slack -min -digits 1 >> $build_dir/reports/eco.timing.rpt
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
