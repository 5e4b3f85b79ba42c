set here [file dirname [info script]]
source $here/clocks_core.sdc
source $here/clocks_test.sdc
source $here/clocks_shift.sdc
source $here/clock_margins.sdc

# MODE
# Scan shift: every group mux takes its own phase of the generator.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The test program holds the functional resets inactive and the BIST off while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports por_n]
set_case_analysis 0 [get_ports bist_mode]

# The timer passes a mux arc whose select is held only by case analysis, so the unselected clocks stop here:
# clk at the clk0 input of every group mux, and phase 0 at the clk0 input of the shift muxes of groups 1 to 3.
set_disable_timing -from B1 -to Y [get_cells u_test_clocks.g_group*.u_mode_mux.u_cell]
set_disable_timing -from B1 -to Y [get_cells u_test_clocks.g_test_select*.u_shift_mux.u_cell]

# BUDGETS
set group_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set scan_clocks $group_clocks
set media_budget 4000
set fabric_budget 4000
set test_budget 4000
set test_clock_budget 4000
set scan_budget 4000
set locate_groups 1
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
