# Static drop of the floorplan's grid under a uniform load: the core's rows
# are filled, and every filler, tap and macro draws power in proportion to its
# area, ir_power_w in all. VDD and VSS are fed at their alternating bumps.
source [file join [file dirname [info script]] .. flow settings.tcl]

set build_dir $::env(PNR_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach group $library_groups {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group RVT]
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_def $::env(PNR_DEF)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOAD
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set density [expr {$ir_power_w / $core_area}]
set loaded 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set power [expr {$density * [$box getDX] * [$box getDY] / $dbu / $dbu}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set loaded [expr {$loaded + $power}]
}
puts [format "IR load %.1f mW over %.0f um2 of core, %.1f mW placed on cells and macros" \
  [expr {$ir_power_w * 1000}] $core_area [expr {$loaded * 1000}]]

# SOURCES
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set sources [dict create VDD {} VSS {}]
for {set i 0} {$die_lx + ($i + 0.5) * $bump_pitch < $die_ux} {incr i} {
  for {set j 0} {$die_ly + ($j + 0.5) * $bump_pitch < $die_uy} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    dict lappend sources $net [list [expr {$die_lx + ($i + 0.5) * $bump_pitch}] [expr {$die_ly + ($j + 0.5) * $bump_pitch}]]
  }
}

# ANALYSIS
set worst_pct 0.0
foreach net {VDD VSS} volts [list $supply_voltage 0.0] {
  set source_file $build_dir/reports/ir_$net.vsrc
  set stream [open $source_file w]
  foreach bump [dict get $sources $net] {
    puts $stream [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $bump_pad $volts]
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $build_dir/reports/ir_$net.csv
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file
  set stream [open $voltage_file]
  gets $stream
  set worst 0.0
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $volts)}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  set pct [expr {100.0 * $worst / $supply_voltage}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "IR %s: %d bumps, worst drop %.2f mV, %.2f %% of %.2f V" $net [llength [dict get $sources $net]] \
    [expr {$worst * 1000}] $pct $supply_voltage]
}
if {$worst_pct > $ir_limit_pct} {
  puts [format "FAIL: drop %.2f %% over the limit of %.1f %%" $worst_pct $ir_limit_pct]
  exit 1
}
puts [format "PASS: drop %.2f %% within %.1f %%" $worst_pct $ir_limit_pct]
