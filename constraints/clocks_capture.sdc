# CAPTURE CLOCK
# In capture every group mux takes phase 0, so one 10 ns clock on its buffer reaches all four groups.
set buffer [get_cells "u_test_clocks.g_phase\[0\].u_phase_buffer"]
create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins -of_objects $buffer -filter "direction == output"]
