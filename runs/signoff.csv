name,figure,value
madeleine_arb,bench_channel_beats_pct,168.7
madeleine_arb,bench_cycles,10682
madeleine_arb,bench_read_latency_cycles,4
madeleine_arb,bench_window_end_ns,11797
madeleine_arb,bench_window_start_ns,2389
madeleine_arb,cell_area_um2,29986.1
madeleine_arb,core_area_um2,66396.1
madeleine_arb,die_area_um2,69198.3
madeleine_arb,hold_slack_ns,0.008441
madeleine_arb,period_ns,1.176
madeleine_arb,power_mw,186.456
madeleine_arb,setup_slack_ns,0.013821
madeleine_arb,synth_cells,147765
madeleine_arb,wire_length_um,2.17268e+06
