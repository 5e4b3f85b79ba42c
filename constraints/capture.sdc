set here [file dirname [info script]]
source $here/clocks_core.sdc
source $here/clocks_test.sdc
source $here/clocks_capture.sdc
source $here/clock_margins.sdc

# MODE
# Scan capture: every group mux takes phase 0 of the generator.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer passes a mux arc whose select is held only by case analysis, so clk stops at the clk0 input of every group mux.
set_disable_timing -from B1 -to Y [get_cells u_test_clocks.g_group*.u_mode_mux.u_cell]

# BUDGETS
set group_clocks {capture_clk capture_clk capture_clk capture_clk}
set scan_clocks $group_clocks
set media_budget 4000
set fabric_budget 4000
set test_budget 4000
set test_clock_budget 4000
set scan_budget 4000
set locate_groups 0
set resets_asynchronous 0

source $here/ports_common.sdc
source /opt/signoff/sdc.tcl
set outside {}
foreach clock [lsort -unique [concat $group_clocks $scan_clocks test_clk]] {
    dict set outside $clock [at_mean_arrival $clock]
}
source $here/ports_media.sdc
source $here/ports_fabric.sdc
source $here/ports_test.sdc
