# SCAN PORTS
# Chain i is planned in group i/32, and its scan_in and scan_out are timed on that group's clock.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set planned [expr {$chain * 4 / $chains}]
    set bits [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
    set_group_budgets $scan_clocks $outside $scan_budget $bits $planned $locate_groups
}

# TEST AND BIST CONTROLS
# The memory BIST and the reset control are planned in quarter 1.
set controls [get_ports {test_mode scan_en bist_mode bist_done bist_fail}]
set_group_budgets $group_clocks $outside $test_budget $controls 1 $locate_groups

# RESETS
set_group_budgets $group_clocks $outside $test_budget [get_ports {rst_n por_n}] 1 $locate_groups
set_port_budget [dict get $outside test_clk] $test_clock_budget [get_ports test_rst_n]
if {$resets_asynchronous} {
    # rst_n and por_n reach only the reset synchronizer here, so they are bounded to one core period past their budget, with no hold check.
    set_max_delay [expr {$test_budget + 1176}] -ignore_clock_latency -from [get_ports {rst_n por_n}]
    set_false_path -hold -from [get_ports {rst_n por_n}]

    # bist_mode changes while clk runs, possibly from another clock, and meets only the first stage of its
    # synchronizer. It gets the bound of the resets, one core period past its budget, with no hold check.
    set bist_mode_first_stage [get_pins u_reset_control.u_bist_mode_sync.first_stage*/D]
    set_max_delay [expr {$test_budget + 1176}] -ignore_clock_latency -from [get_ports bist_mode] -to $bist_mode_first_stage
    set_false_path -hold -from [get_ports bist_mode] -to $bist_mode_first_stage
} else {
    # In capture rst_n and por_n also reach the core through the test mode bypass, where they keep their budget
    # and hold check. Their synchronizers' first stages sample them asynchronously in every mode, and the second
    # stages settle what a late sample changes, so those two endpoints keep the budget's bound with no hold check.
    set_false_path -hold -from [get_ports {rst_n por_n}] -to [get_pins {u_reset_control.u_*_sync.first_stage*/D}]

    # Shift holds bist_mode at 0. In capture it meets only its synchronizer's first stage, which for the reason
    # above has no hold check, so its budget is written as a bound of the capture period less that budget.
    set bist_mode_first_stage [get_pins u_reset_control.u_bist_mode_sync.first_stage*/D]
    set_max_delay [expr {10000 - $test_budget}] -ignore_clock_latency -from [get_ports bist_mode] -to $bist_mode_first_stage
    set_false_path -hold -from [get_ports bist_mode] -to $bist_mode_first_stage
}

# test_rst_n meets the synchronizer of the phase generator in every mode, so it is bounded to one test clock period past its budget, with no hold check.
set_max_delay [expr {$test_clock_budget + 2500}] -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n]
