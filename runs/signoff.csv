name,figure,value
madeleine_arb,bench_channel_beats_pct,170.9
madeleine_arb,bench_cycles,10624
madeleine_arb,bench_read_latency_cycles,4
madeleine_arb,bench_window_end_ns,11797
madeleine_arb,bench_window_start_ns,2389
madeleine_arb,cell_area_um2,29318.5
madeleine_arb,core_area_um2,66396.1
madeleine_arb,die_area_um2,69198.3
madeleine_arb,hold_slack_ns,0.010535
madeleine_arb,period_ns,1.176
madeleine_arb,power_mw,184.387
madeleine_arb,setup_slack_ns,0.008942
madeleine_arb,synth_cells,145497
madeleine_arb,wire_length_um,2.14476e+06
