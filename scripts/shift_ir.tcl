source [file join [file dirname [info script]] layout_libraries.tcl]

set layout $::env(LAYOUT_DEF)
set report_file $::env(LAYOUT_REPORT)
set build_dir [file dirname $report_file]
set stem [file rootname [file tail $report_file]]
set corner [lindex [dict keys $timing_corners] 0]
set power_scale 1.25
set activity 0.5
set limit_pct 3.0

read_layout $layout
read_libraries [list $corner]
set constraints [read_mode_constraints shift [file rootname $report_file].sdc]
source $platform_dir/setRC.tcl

# The clocks are propagated before the wires are estimated: the estimate
# leaves out the nets of ideal clocks.
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && [file exists $::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Generated clocks have no period until the timer derives their waveforms.
sta::update_generated_clks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ACTIVITY
# Every scan flop output and scan input toggles on half the edges of its own
# group clock. The activity is given as a density from that clock's period,
# because set_power_activity -activity divides by the fastest clock of the
# mode (test_clk, 2.5 ns) whatever -clock names. Other inputs hold still.
proc group_of {inst} {
  global scan_group_driver
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    if {[regexp $scan_group_driver [$driver getName] -> group]} {
      return $group
    }
    set input [$driver findITerm CLK]
    if {[$driver findITerm GCLK] eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}
set_power_activity -input -density 0.0
set scan_clock_prefix shift_clk
array set scan_pins {}
array set gate_pins {}
array set group_muxes {}
set ungrouped 0
foreach inst [$block getInsts] {
  if {[regexp $scan_group_driver [$inst getName] -> group]} {
    lappend group_muxes($group) $inst
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    set group [group_of $inst]
    if {$group >= 0} {
      lappend gate_pins($group) [sta::find_pin [$inst getName]/GCLK]
    }
    continue
  }
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set group [group_of $inst]
  if {$group < 0} {
    incr ungrouped
    continue
  }
  foreach pin {QN SI} {
    lappend scan_pins($group) [sta::find_pin [$inst getName]/$pin]
  }
}
set scan_count 0
set gate_count 0
set periods {}
foreach group [lsort [array names scan_pins]] {
  set clock [get_clocks $scan_clock_prefix$group]
  set period [get_property $clock period]
  if {$period <= 0} {
    error "[get_name $clock] has no period"
  }
  set_power_activity -pins $scan_pins($group) -density [expr {$activity / $period}]
  incr scan_count [expr {[llength $scan_pins($group)] / 2}]
  lappend periods [format "%s %.1f ns" [get_name $clock] [expr {[$clock period] * 1e9}]]

  # The timer derives the activity of a clock net behind the group clock
  # muxes and the clock gates from their functions, which mix in the core
  # clock and the gates' enables. In shift each group clock and every gate
  # behind it (held open by scan_en) carry both edges of the group clock.
  set clock_pins {}
  foreach mux [expr {[info exists group_muxes($group)] ? $group_muxes($group) : {}}] {
    lappend clock_pins [sta::find_pin [$mux getName]/Y]
  }
  if {[info exists gate_pins($group)]} {
    lappend clock_pins {*}$gate_pins($group)
    incr gate_count [llength $gate_pins($group)]
  }
  set_power_activity -pins $clock_pins -density [expr {2.0 / $period}] -duty 0.5
}
foreach port [get_ports "${scan_in_port}*"] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
  set group [expr {$chain * $scan_groups / [llength [get_ports "${scan_in_port}*"]]}]
  set period [get_property [get_clocks $scan_clock_prefix$group] period]
  set_power_activity -input_ports $port -density [expr {$activity / $period}]
}

# POWER
# Liberty power of every instance at the activity above. Each memory adds its
# access power, scaled from the core clock to the shift clock, because random
# scan data can enable it on every shift edge; the grid analysis adds this to
# the memory's own Liberty power. The grid's setting holds the access power at
# 1.25 times.
report_power -digits 6 > $build_dir/$stem.power.rpt
lassign [sta::design_power [sta::cmd_scene]] - - - total_w - - - sequential_w - - - combinational_w - - - clock_w - - - macro_w
set core_period [get_property [get_clocks clk] period]
set shift_period [get_property [get_clocks ${scan_clock_prefix}0] period]
set access_w 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set power [expr {$ir_macro_power_w / $power_scale * $core_period / $shift_period}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set access_w [expr {$access_w + $power}]
  }
}
set shift_w [expr {$total_w + $access_w}]

# SOURCES
# VDD and VSS bumps alternate on the bump grid over the die, each feeding the
# top straps under its pad.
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
# The kit leaves M8 and M9 without resistance.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# The grid is solved once at the shift power. The solver's network is linear
# (constant current sinks on resistors), so the drop at 1.25 times the current
# is exactly 1.25 times the drop solved here. A net that cannot be solved,
# such as one with unconnected cells, fails.
set results {}
set unsolved {}
foreach net {VDD VSS} volts [list $supply_voltage 0.0] {
  set source_file $build_dir/$stem.$net.vsrc
  set stream [open $source_file w]
  foreach bump [dict get $sources $net] {
    puts $stream [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $bump_pad $volts]
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $build_dir/$stem.$net.voltage.csv
  if {[catch {analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file} message]} {
    lappend unsolved "$net ($message)"
    continue
  }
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
  lappend results [list $net [llength [dict get $sources $net]] $worst $worst_at]
}

# REPORT
set lines [list "layout $layout, constraints $constraints, $corner corner ([dict get $timing_corners $corner]), supply $supply_voltage V" \
  "activity $activity on $scan_count scan flop outputs and scan inputs at [join $periods {, }]" \
  "both edges of the group clock at the group clock muxes and $gate_count clock gates; $ungrouped scan flops on no group clock" ""]
lappend lines [format "%-24s %10s %10s" power "mW" "x $power_scale"]
foreach {label value} [list sequential $sequential_w combinational $combinational_w "clock network" $clock_w \
  "memories (Liberty)" $macro_w "memory access" $access_w total $shift_w] {
  lappend lines [format "%-24s %10.2f %10.2f" $label [expr {1e3 * $value}] [expr {1e3 * $power_scale * $value}]]
}
lappend lines ""
lappend lines [format "%-5s %6s %14s %16s %9s  %s" net bumps "drop (mV)" "x $power_scale (mV)" "x $power_scale" "worst cell terminal"]
set worst_pct 0.0
foreach result $results {
  lassign $result net bumps worst worst_at
  set scaled [expr {$power_scale * $worst}]
  set pct [expr {100.0 * $scaled / $supply_voltage}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  lappend lines [format "%-5s %6d %14.3f %16.3f %8.3f%%  %s" $net $bumps [expr {1e3 * $worst}] [expr {1e3 * $scaled}] $pct $worst_at]
}
lappend lines "" [format "limit %.1f%% of %.2f V (%.1f mV) at %.2f times the shift power; the drop is scaled from the solve at 1 times" \
  $limit_pct $supply_voltage [expr {10.0 * $limit_pct * $supply_voltage}] $power_scale]
lappend lines [format "FIGURE shift_power_mw %.2f" [expr {1e3 * $shift_w}]]
lappend lines [format "FIGURE shift_ir_drop_pct %.3f" $worst_pct]
set failed [expr {$worst_pct > $limit_pct || $scan_count == 0 || [llength $unsolved] > 0}]
if {[llength $unsolved] > 0} {
  lappend lines "FAIL grid not solved for [join $unsolved {, }]"
} elseif {$failed} {
  lappend lines [format "FAIL static drop %.3f%% at %.2f times the shift power, over %.1f%%" $worst_pct $power_scale $limit_pct]
} else {
  lappend lines [format "PASS static drop %.3f%% at %.2f times the shift power, within %.1f%%" $worst_pct $power_scale $limit_pct]
}
write_report $report_file $lines
exit $failed
