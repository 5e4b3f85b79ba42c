# MEDIA PORTS
# A port's registers are planned in the die quarter below its pins, on that quarter's group clock.
foreach {prefix group} {disp0 0 disp1 0 disp2 0 disp3 1 cam0 1 cam1 1 cam2 2 cam3 2 be0 2 be1 3 be2 3 be3 3} {
    set_group_budgets $group_clocks $outside $media_budget [get_ports ${prefix}_*] $group $locate_groups
}
