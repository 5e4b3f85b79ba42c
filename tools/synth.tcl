set top madeleine_arb
set out $::env(SYNTH_DIR)
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets ps and fF. RVT and LVT only; SLVT is left to timing repair.
foreach vt {R L} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib]

# Scan flops come in at layout, and DFFHQx4 has no scan twin, so registers map to DFFHQN.
# Of the clock gates only ICGx1 is used, by the RTL's wrappers and by inferred gating.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# SOURCES
set sources $::env(RTL_FILES)
set read_options [list -top $top -ignore_assertions -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH)]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones stay, so that the equivalence
# checks and the register-by-register comparison of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Inferred gates (clockgate$N) have SE tied low; the scan step connects them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.synth.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v

# REPORTS
file mkdir $out/reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/reports/checks.txt
report_checks -path_count 20000 -format end -slack_max 100 > $out/reports/endpoints.txt
report_wns > $out/reports/wns.txt
report_tns > $out/reports/tns.txt
