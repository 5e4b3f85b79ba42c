# Static drop of the floorplan's grid under a uniform load: the core's rows
# are filled, each macro draws ir_macro_power_w, and the rest of ir_power_w is
# spread over the row cells in proportion to their area. VDD and VSS are fed
# at their alternating bumps, over the top straps under each pad.
source [file join [file dirname [info script]] .. flow settings.tcl]

set build_dir $::env(PNR_DIR)
file mkdir $build_dir/reports
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# The analysis adds the Liberty power of every instance that has a view to
# the load set here, and the SRAM views give 137 to 272 mW a macro without any
# activity. So only a standard-cell library is read, for its units; none of
# its cells is in the rows here.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format [lindex $library_groups 1] RVT]
read_def $::env(PNR_DEF)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS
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

# LOAD
set macro_count 0
set row_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  } else {
    set box [$inst getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set density [expr {($ir_power_w - $macro_count * $ir_macro_power_w) / $row_area}]
set loaded 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set power $ir_macro_power_w
  } else {
    set box [$inst getBBox]
    set power [expr {$density * [$box getDX] * [$box getDY] / $dbu / $dbu}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set loaded [expr {$loaded + $power}]
}
puts [format "IR load %.1f mW: %d macros at %.1f mW, %.1f mW over %.0f um2 of rows (%.2f W/mm2 of core)" \
  [expr {$loaded * 1000}] $macro_count [expr {$ir_macro_power_w * 1000}] \
  [expr {($loaded - $macro_count * $ir_macro_power_w) * 1000}] $row_area \
  [expr {$loaded / ([[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / $dbu / $dbu) * 1e6}]]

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

# Feed points for sign-off: where the net's M9 and M8 straps cross under each
# of its pads.
proc strap_centres {net layer} {
  global dbu
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -unique -real $centres]
}
set feed [open $build_dir/reports/ir_sources.toml w]
foreach net {VDD VSS} {
  set columns [strap_centres $net M9]
  set rows [strap_centres $net M8]
  set points {}
  foreach bump [dict get $sources $net] {
    lassign $bump x y
    foreach column $columns {
      foreach row $rows {
        if {abs($column - $x) <= $bump_pad / 2 && abs($row - $y) <= $bump_pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $column $row]
        }
      }
    }
  }
  puts $feed "sources.$net = \[[join $points {, }]\]"
  puts "IR $net: [llength [dict get $sources $net]] bumps, [llength $points] feed points on M9"
}
close $feed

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
  set worst_at ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  set pct [expr {100.0 * $worst / $supply_voltage}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "IR %s: worst drop %.2f mV, %.2f %% of %.2f V, at %s" $net [expr {$worst * 1000}] $pct \
    $supply_voltage $worst_at]
}
if {$worst_pct > $ir_limit_pct} {
  puts [format "FAIL: drop %.2f %% over the limit of %.1f %%" $worst_pct $ir_limit_pct]
  exit 1
}
puts [format "PASS: drop %.2f %% within %.1f %%" $worst_pct $ir_limit_pct]
