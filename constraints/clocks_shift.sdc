# SHIFT CLOCKS
# Phase g of the generator rises on test_clk edge 2g+1, so the four groups fire 2.5 ns apart in a 10 ns period.
# Each is defined on the buffer behind its phase flop, ahead of the group clock muxes.
foreach group {0 1 2 3} {
    set buffer [get_cells "u_test_clocks.g_phase\[$group\].u_phase_buffer"]
    set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 5}] [expr {2 * $group + 9}]]
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] -edges $edges \
        [get_pins -of_objects $buffer -filter "direction == output"]
}
