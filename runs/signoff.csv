name,figure,value
madeleine_arb,bench_channel_beats_pct,164.2
madeleine_arb,bench_cycles,10691
madeleine_arb,bench_read_latency_cycles,4
madeleine_arb,bench_window_end_ns,11797
madeleine_arb,bench_window_start_ns,2389
madeleine_arb,cell_area_um2,28925.3
madeleine_arb,core_area_um2,66396.1
madeleine_arb,die_area_um2,69198.3
madeleine_arb,hold_slack_ns,0.011225
madeleine_arb,period_ns,1.176
madeleine_arb,power_mw,180.814
madeleine_arb,setup_slack_ns,0.005414
madeleine_arb,synth_cells,142368
madeleine_arb,wire_length_um,2.12613e+06
