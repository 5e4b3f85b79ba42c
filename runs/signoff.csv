name,figure,value
madeleine_arb,bench_camera_strobe_write_beats_pct,98.5
madeleine_arb,bench_camera_write_beats_pct,98.5
madeleine_arb,bench_channel_beats_pct,167.8
madeleine_arb,bench_cycles,10640
madeleine_arb,bench_read_latency_cycles,4
madeleine_arb,bench_window_end_ns,11797
madeleine_arb,bench_window_start_ns,2389
madeleine_arb,cell_area_um2,30980
madeleine_arb,core_area_um2,66396.1
madeleine_arb,die_area_um2,69198.3
madeleine_arb,hold_slack_ns,0.004619
madeleine_arb,period_ns,1.176
madeleine_arb,power_mw,185.081
madeleine_arb,setup_slack_ns,0.011771
madeleine_arb,synth_cells,151861
madeleine_arb,wire_length_um,2.2607e+06
