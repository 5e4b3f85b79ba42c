# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The inputs and outputs among the ports get the budget against the reference from at_mean_arrival, and 0 as minimum.
proc set_port_budget {reference budget ports} {
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# SHIFT GROUPS
# In shift the groups fire 2.5 ns apart, so a 4 ns budget holds only against the group of the registers that a
# port meets. Layout moves registers between groups by placement, so in shift each port bit takes the group found
# behind it in the netlist; the planned group stands in where none or several are found.
proc group_of_port {port planned} {
    set pins {}
    if {[get_property $port direction] eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat -levels 8] {
            if {![$pin is_top_level_port]} {
                lappend pins {*}[get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
            }
        }
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set groups {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            if {[regexp {^shift_clk([0-3])$} [get_name $clock] -> group]} {
                lappend groups $group
            }
        }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1} {
        return $groups
    }
    return $planned
}

proc set_group_budgets {clocks outside budget ports planned locate} {
    set members {}
    foreach port $ports {
        set group [expr {$locate ? [group_of_port $port $planned] : $planned}]
        dict lappend members $group $port
    }
    dict for {group list} $members {
        set_port_budget [dict get $outside [lindex $clocks $group]] $budget $list
    }
}
