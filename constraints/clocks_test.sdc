# TEST CLOCK
create_clock -name test_clk -period 2500 [get_ports test_clk]
