# Supply current of the final netlist at each corner, with the same activity
# everywhere, and the corner that sign-off's power and drop must use: the one
# with the highest current. Fails when signoff/madeleine_arb.toml names
# another corner, or when a corner cannot be timed.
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
read_sdc constraints/func.sdc
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# ACTIVITY
# One toggle in ten cycles on every input and register output; the clocks
# run at their periods. The figure ranks the corners, it is not the power.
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
