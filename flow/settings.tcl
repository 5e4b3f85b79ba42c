# SETUP
set design_top madeleine_arb
set thread_count 8
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_64x256}
set library_flavors {RVT LVT}
set library_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
set timing_corners {slow SS fast FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* *_SL}
set ocv_late 1.05
set ocv_early 0.95
set macro_late_derate 1.10                ;# typical-only macro views carry 10 % more

# FLOORPLAN
# Outline: "fixed" takes outline_size (die, um), "utilization" sizes a 4:1
# core so that cells (after the scan swap) and macros fill core_utilization of
# it. The outline is fixed at RTL freeze, where the utilization rule gave a die
# of 519.858 x 133.110 um; the extra 2 nm keep the rounding to rows and sites.
set outline_mode fixed
set outline_size {519.860 133.112}
set outline_aspect 4.0
set core_utilization 0.50
set utilization_tolerance 0.08            ;# repair and taps come on top of the outline's share
set core_margin 2.16                      ;# a multiple of the row height and the M4 pitch
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# MACROS
# West to east from the row's start: a pair is {master channel}; the west
# macro of a pair is mirrored (MY) so that both pin edges face its channel.
set macro_row_south_band 17.28            ;# logic band below the row, um
set macro_row_height 46.8
# Channels of 20 um left 414 router markers after the first route, all at
# the pin edges of the register files and RAMs (up to 420 pins a channel).
set macro_pairs_channel0 {{fakeregfile_128x64 27.0} {fakeregfile_128x64 27.0} {fakeram7_64x256 27.0}}
set macro_row_centre_gap 16.2             ;# clock root and north-south wiring
set macro_halo 0.54                       ;# rows stay this far from a macro
# Core straps stop this far from a macro (left, bottom, right, top). At
# 0.2 um a core M5 strap covered the pin edge of a register file and left
# 112 router markers there; above and below, the rails beside a macro keep
# their straps.
set macro_grid_halo {0.54 0.2 0.54 0.2}
set macro_strap {width 0.12 spacing 0.3 pitch 1.44 offset 1.2}   ;# M5 over a macro, about 1 um clear of both edges
# The register files' signal pins are 24 nm squares on M4 at the pin edge,
# 24 nm from the end of the macro's own M4 supply bars. In freeze-1, three of
# the four files whose pins' west ends lay 26 nm east of an M5 track (a track
# 2 nm inside the pin's end) left 800 router markers at their pin edges; the
# four at 18 nm (no track over the pin) left none. Each file is moved by less
# than one 48 nm track pitch to sit at 18 nm. A file whose back edge abuts
# another file's lands 40 nm further on, at 10 nm, where no track crosses its
# pins either, so back edges stay flush.
set macro_pin_phase {fakeregfile_128x64 {18 10}}
set macro_min_channel 15.0
set macro_min_row_piece 14.0              ;# shorter row pieces beside a macro get no taps
set macro_channel_density 40              ;# percent of a pin channel that placement may fill
set macro_channel_mouth 10.8              ;# the cap reaches this far beyond the shorter macro of a channel

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_keepout 4.0
set pin_north_ports {disp0 disp1 disp2 disp3 cam0 cam1 cam2 cam3 be0 be1 be2 be3}
set pin_south_west_port mem0
set pin_south_east_port mem1
set pin_south_centre {rst_n clk por_n}
set pin_south_centre_pitch 2.0
set pin_west_ports {test_clk test_rst_n test_mode scan_en bist_mode bist_done bist_fail}
set pin_signal_order {
  arvalid arready araddr arid arlen arsize arburst
  rvalid rready rdata rid rresp rlast
  awvalid awready awaddr awid awlen awsize awburst
  wvalid wready wdata wstrb wlast
  bvalid bready bid bresp
  line pixel}

# POWER
set supply_voltage 0.63
set tapcell_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0                        ;# sign-off's distance from a cell to its tap
set bump_pitch 50.0                       ;# VDD and VSS bumps alternate on this grid
set bump_pad 16.0
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.30}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.32 pitch 10.8 offset 1.0}
# The straps stage adds M7 straps between these over the reorder buffers'
# register files, x ranges and y range in um.
set dense_m7_strap {width 0.544 spacing 0.32 pitch 5.4 offset 1.0}
set dense_m7_columns {{60 170} {350 460}}
set dense_m7_rows {13 58}
# M8 and M9 allow 2 um at most, and straps over 1 um wide need 1 um between
# them, so a VDD and VSS pair at 2.5 um leaves 1.1 um.
set top_strap_width 1.4
set top_strap_pitch 5.0                    ;# a tenth of the bump pitch: a pair centred under every bump row and column
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.114
set cut_pitch_m8_m9 0.114
# The grid is sized for 1.25 times 200 mW, of which each SRAM draws 4 mW: the
# netlist has 2.5 times the cells that the first estimate of 160 mW assumed.
set ir_power_w [expr {1.25 * 0.200}]
set ir_macro_power_w [expr {1.25 * 0.004}]
set ir_limit_pct 2.4

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude_patterns {*sync* *u_test_clocks*}
set scan_max_chain 400
set scan_balance 0.10
set scan_groups 4
# The group clock muxes, by instance name
set scan_group_driver {^u_test_clocks\.g_group\\?\[([0-9]+)\\?\]\.u_mode_mux\.u_cell$}
set scan_strip_width 5.0
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_out_gate_master AND2x2_ASAP7_75t_R      ;# scan_in and scan_out gates
set scan_enable_leaf 32                   ;# flops on one leaf buffer of the scan enable tree
set scan_enable_fanout 6
set scan_enable_master BUFx8_ASAP7_75t_R
set scan_enable_top_master BUFx12f_ASAP7_75t_R

# PLACE
set signal_layers M2-M7                   ;# M1 carries rails and cell pins
set clock_layers M4-M7
set place_density 0.50
# The placer raises its target density where it foresees crowded routes, by
# default up to the target plus 0.05. In freeze-11 it reached 0.57 on the
# second pass, and the regions away from the crowded middle of the die ended
# at 57 to 67% once legalized.
set place_max_density 0.55
set legalize_padding_sites 2              ;# sites of padding on the right of each cell in legalization
set place_overflow 0.05
set region_density_limit 0.60
set region_bin 10.0
set place_seed 1

# CLOCK TREE
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew 30
set cts_hold_margin 10
# The platform's bar on *xp* cells also bars its hold buffers. Hold repair
# alone takes them: an HB cell gives more delay per site than a BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# An HB1xp67 takes 108 ps at SS: hold repair keeps this much setup slack on
# the paths it pads, for the wires that routing adds.
set hold_setup_margin 25

# ROUTE
set route_layer_adjustments {M2 0.5 M3 0.3 M4-M7 0.2}
