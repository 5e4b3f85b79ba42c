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
# In shift the groups fire 2.5 ns apart, in the order g0 to g3, so a 4 ns budget holds against the group of
# the registers that a port meets, and against a group one or two steps later than theirs: an endpoint one or
# two steps earlier captures 7.5 or 5 ns after the reference edge, one three steps earlier only 2.5 ns after.
# Layout moves registers and clock gates between groups by placement, so in shift each input bit takes the
# groups found anywhere in its fan-out (repair and hold buffers put some registers more than eight cells
# behind a port), clock gates' enables among them, and is timed on the latest of them
# from which every other one lies at most two steps back. An output takes the one group of the registers behind
# it. The planned group stands in where none is found or no such group exists.
proc group_of_port {port planned} {
    set pins {}
    if {[get_property $port direction] eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                foreach other [get_pins -quiet -of_objects [$pin instance]] {
                    if {[get_property $other direction] eq "input" && [llength [get_property $other clocks]]} {
                        lappend pins $other
                    }
                }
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
    set groups [lsort -unique -integer $groups]
    if {[get_property $port direction] ne "input"} {
        if {[llength $groups] == 1} {
            return $groups
        }
        return $planned
    }
    foreach reference [lreverse $groups] {
        set reaches 1
        foreach group $groups {
            if {($reference - $group + 4) % 4 > 2} {
                set reaches 0
            }
        }
        if {$reaches} {
            return $reference
        }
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
