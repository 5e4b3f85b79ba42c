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
set capture_budget 4000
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

# EXCEPTIONS
# Every group register sees its own shift phase and, through the capture leg of its shift mux, phase 0. No path
# joins two of these clocks in any mode: in shift, scan_en selects the scan input and no chain leaves its group;
# in capture, every group takes phase 0. Paths within one shift clock, and all of clk, stay timed.
foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
        if {$launch != $capture} {
            set_false_path -from [get_clocks shift_clk$launch] -to [get_clocks shift_clk$capture]
        }
    }
}

# test_mode and scan_en are static: the test program changes them only while test_rst_n holds every phase low,
# and each mode holds them by case analysis. Their own paths into the core and the scan enable tree are not timed
# here; the scan paths that scan_en selects still are.
set_false_path -from [get_ports {test_mode scan_en}]

# RESET PINS
# rst_n and por_n reach the core's registers directly only through the test-mode bypass in reset_control, which
# capture times against its 10 ns clock with a 4 ns budget. In functional mode they reach only the synchronizers,
# which keep the bound of one core period past the budget.
set_max_delay [expr {10000 - $capture_budget}] -ignore_clock_latency -from [get_ports {rst_n por_n}]
set_max_delay [expr {$test_budget + 1176}] -ignore_clock_latency -from [get_ports {rst_n por_n}] \
    -to [get_pins {u_reset_control.u_reset_sync.first_stage*/D u_reset_control.u_power_on_sync.first_stage*/D}]
