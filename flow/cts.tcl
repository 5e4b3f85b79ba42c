source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREES
# Each group clock mux is the root of its own tree and is not copied. The
# tree wires are estimated on M5, which the clock nets use.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts.skew.rpt

# The port budgets count from the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing cts
report_worst_slack -min -digits 1 >> $build_dir/reports/cts.timing.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
