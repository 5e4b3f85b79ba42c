# Supply current of the final layout at one corner, with the same activity
# at every corner, for the check that sign-off's power corner is the one with
# the highest current. Wires are estimated from the placement, since the
# ranking needs no extraction.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(POWER_CORNER)
set volts [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach flavor $library_flavors {
  foreach group $library_groups {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $corner]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
