# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
