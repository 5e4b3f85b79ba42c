# FABRIC PORTS
# Channel 0 is planned in quarter 1 and channel 1 in quarter 2.
foreach {prefix group} {mem0 1 mem1 2} {
    set_group_budgets $group_clocks $outside $fabric_budget [get_ports ${prefix}_*] $group $locate_groups
}
