set here [file dirname [info script]]
source $here/clocks_core.sdc
source $here/clocks_test.sdc
source $here/clocks_shift.sdc
source $here/clock_margins.sdc

# MODE
# test_mode and scan_en stay free, so each group register sees clk and the shift phases, and shift paths get hold repair.
# The core clock and the test clocks never run together: the group muxes choose one of them.
set_clock_groups -asynchronous -group clk -group {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# BUDGETS
set group_clocks {clk clk clk clk}
set scan_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set media_budget 530
set fabric_budget 590
set test_budget [expr {0.4 * 1176}]
set test_clock_budget [expr {0.4 * 2500}]
set scan_budget 4000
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
