set lib_dir $::env(LIB_DIR)

# LIBRARIES
foreach vt {R L} {
    foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# DESIGN AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design madeleine_arb
file mkdir [file dirname $::env(REPORT)]
set sdc_log [file rootname $::env(REPORT)].sdc.log
log_begin $sdc_log
set read_failed [catch {read_sdc $::env(SDC)} read_error]
log_end
if {$read_failed} {
    puts "FAIL $::env(SDC): $read_error"
    exit 1
}
set log_text [read [open $sdc_log]]
set sdc_warnings [regexp -all -line {^(Warning|Error)} $log_text]

# CHECKS
# The layout's own file leaves test_mode free, so several clocks reach each register there.
set checks {}
if {[info exists ::env(SETUP_CHECKS)] && $::env(SETUP_CHECKS) eq "layout"} {
    set checks {-unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks}
}
with_output_to_variable setup_text { check_setup -verbose {*}$checks }

set report [open $::env(REPORT) w]
puts $report "sdc $::env(SDC)"
puts $report "warnings while reading: $sdc_warnings"
puts $report $log_text
puts $report "check_setup:"
puts $report $setup_text
puts $report "clocks: [lmap clock [all_clocks] {get_name $clock}]"
with_output_to_variable setup_paths { report_checks -path_delay max -group_path_count 1 -format end }
with_output_to_variable hold_paths { report_checks -path_delay min -group_path_count 1 -format end }
puts $report $setup_paths
puts $report $hold_paths
puts $report "worst setup slack: [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report

if {$sdc_warnings || [string trim $setup_text] ne ""} {
    puts "FAIL $::env(SDC): $sdc_warnings warnings, check_setup: [string trim $setup_text]"
    exit 1
}
puts "PASS $::env(SDC)"
