set here [file dirname [info script]]
source $here/clocks_core.sdc
source $here/clocks_test.sdc
source $here/clock_margins.sdc

# MODE
# The memory BIST runs at the core clock with scan held off. bist_mode is left free, as in func, because it
# rises and falls with clk running.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BUDGETS
set group_clocks {clk clk clk clk}
set scan_clocks $group_clocks
set media_budget 530
set fabric_budget 590
set test_budget [expr {0.4 * 1176}]
set test_clock_budget [expr {0.4 * 2500}]
set scan_budget $test_budget
set locate_groups 0
set resets_asynchronous 1

source $here/ports_common.sdc
source /opt/signoff/sdc.tcl
set outside {}
foreach clock [lsort -unique [concat $group_clocks $scan_clocks test_clk]] {
    dict set outside $clock [at_mean_arrival $clock]
}
source $here/ports_media.sdc
source $here/ports_fabric.sdc
source $here/ports_test.sdc
