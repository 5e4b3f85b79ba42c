# Supply current of the final netlist at one corner, with the same activity
# at every corner, for the check that sign-off's power corner is the one with
# the highest current. Pin loads alone, no wires, and the functional clocks
# only: the figure ranks the corners, it is not the power.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(POWER_CORNER)
set volts [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
foreach flavor $library_flavors {
  foreach group $library_groups {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $corner]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design_top
create_clock -name clk -period 1176 [get_ports clk]
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

# ACTIVITY
# One toggle in ten cycles on every input and register output.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1

with_output_to_variable report {report_power}
set watts ""
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> watts
if {![string is double -strict $watts] || $watts <= 0} {
  puts "FAIL power at $corner could not be read"
  puts $report
  exit 1
}
puts [format "POWER %s %.2f mW at %.2f V, %.1f mA" $corner [expr {$watts * 1e3}] $volts [expr {$watts / $volts * 1e3}]]
