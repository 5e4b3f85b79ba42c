place-1: first placement of the full netlist
============================================

The synth-b netlist (134,310 cells, 38,771 registers, RTL as it stood at
16:17 UTC) was placed on the flow's first outline, sized from the cell and
macro area at 50% utilization: a die of 515.0 x 131.8 um with a 510.7 x
127.4 um core. The plan's 400 x 100 um first trial could not hold it, since
the netlist is about 2.7 times the planned 50,000 instances.

Timing at SS after detailed placement::

    TIMING place
    tns max -3553210.0
    worst -2218.6 ps   scan_in[k] (groups 1 to 3) timed on shift_clk0
    worst -470 ps      test_mode input budget into core logic
    worst -280.0 ps    u_be0.u_read_tracker.rsp_head_q[3] ->
                       u_reorder_buffer_0.gen_lane[1].u_lane.entry_valid[1]

Two of the three come from the flow's own SDC, which leaves test_mode and
scan_en free so that shift paths get hold repair. No chain crosses groups,
so the shift clocks of two groups never launch and capture one path, and
test_mode is a static pin. Both need commented exceptions in the flow SDC
only; the sign-off modes already hold these pins by case analysis.

The real path is a port's response-FIFO head compared against both lanes'
tag tables, about 35 logic levels plus a wire across the die. It needs a
register stage in the reorder lanes.

The floorplan check failed two of its rules: chain balance (64 chains of
605 flops against the 400 limit, so the chain count goes to 128) and region
density (one 10 um bin at 72.5% against 60%, at the pin edge of the first
register-file pair).

The grid's drop estimate read 727 mV on VDD, far from a hand estimate of
about 20 mV through the M8 and M9 mesh. That figure is not trusted and is
being traced; it is not an IR result.
