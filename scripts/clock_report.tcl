source [file join [file dirname [info script]] layout_libraries.tcl]

set layout $::env(LAYOUT_DEF)
set mode $::env(CLOCK_MODE)
set report_file $::env(LAYOUT_REPORT)
set timing_corners {slow SS typical TT fast FF}
set corners [dict keys $timing_corners]
set clocks [dict get {func {clk test_clk} shift {shift_clk0 shift_clk1 shift_clk2 shift_clk3} capture {capture_clk}} $mode]

# The timing budgets carry no line for clock skew: their only clock margin is
# the setup uncertainty of 35 ps on every clock, so a tree may spend no more.
# The port budgets count from the mean arrival of each clock, so a register
# on a port path may sit at most 5% of the period, or 30 ps if more, from that
# mean. Clock-pin slew is held to 60 ps at the typical corner.
set skew_limit 35.0
set skew_clocks {clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set port_share 0.05
set port_least 30.0
set slew_limit 60.0
set slew_corner typical

read_layout $layout
read_libraries $corners
set constraints [read_mode_constraints $mode [file rootname $report_file].sdc]
source $platform_dir/setRC.tcl

# The clocks are propagated before the wires are estimated: the estimate
# leaves out the nets of ideal clocks.
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && [file exists $::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted ($::env(LAYOUT_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock nets on M5"
}

# CLOCK PINS
# Registers by their clock pin, and the memories' clock pins; clock gates
# are no sinks of the tree.
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
    lappend sinks [list register $inst $pin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sinks [list memory $inst [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
}

# GROUPS
# A sink's group is found back from its clock pin through the tree buffers
# and clock gates to the group clock mux that drives it.
array set net_group {}
proc clock_group {net} {
  global net_group scan_group_driver
  set path {}
  set group -1
  while {$net ne "NULL"} {
    if {[info exists net_group([$net getName])]} {
      set group $net_group([$net getName])
      break
    }
    lappend path [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp $scan_group_driver [$inst getName] -> found]} {
      set group $found
      break
    }
    set input [$inst findITerm A]
    if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]]} {
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    set net_group($name) $group
  }
  return $group
}

# ARRIVALS
# The arrival of the rising edge at each sink, midway between its early and
# late arrival, from the clock's own edge at its source. arrival(clock,scope,
# corner,kind) holds a list of {ps pin}; the registers that no rising edge of
# any clock reaches are counted.
proc measure {} {
  global sinks clocks arrival
  array unset arrival
  sta::find_timing_cmd 0
  set unclocked 0
  foreach sink $sinks {
    lassign $sink kind inst pin
    set vertex [lindex [$pin vertices] 0]
    array unset edge
    set reached 0
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set reached 1
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock] && $clock in $clocks} {
          lappend edge($clock,$corner) [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        }
      }
      $paths finish
    }
    if {!$reached && $kind eq "register"} {
      incr unclocked
    }
    foreach key [array names edge] {
      lassign [split $key ,] clock corner
      set times $edge($key)
      set mid [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      set group [clock_group [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
      foreach scope [list all g$group] {
        lappend arrival($clock,$scope,$corner,$kind) [list $mid [get_full_name $pin]]
      }
    }
  }
  return $unclocked
}
array set arrival {}
set unclocked [measure]

# In shift, scan_en holds the test enable of every clock gate at 1. The timer
# then turns off the gate's only rising CLK to GCLK arc, which the Liberty
# gives without a condition, so no rising edge reaches the registers behind a
# clock gate. Their test enables are set free and the tree timed again.
set freed 0
set still $unclocked
if {$unclocked > 0} {
  set enables {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend enables [sta::find_pin [$inst getName]/SE]
    }
  }
  set_logic_dc $enables
  set freed [llength $enables]
  set still [measure]
}

# PORT REGISTERS
# Registers whose data input an input port reaches, or whose output reaches an
# output port, through logic alone. Scan inputs and enables are no data.
set registers {}
foreach inst [all_registers] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}
proc cone {nets forward} {
  global registers
  set found {}
  set seen {}
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
          dict set found [$inst getName] 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $found
}
set port_nets {input {} output {}}
foreach port [all_inputs -no_clocks] {
  dict lappend port_nets input [[$block findBTerm [get_full_name $port]] getNet]
}
foreach port [all_outputs] {
  dict lappend port_nets output [[$block findBTerm [get_full_name $port]] getNet]
}
set port_registers [dict merge [cone [dict get $port_nets input] 1] [cone [dict get $port_nets output] 0]]
set sink_instance {}
foreach sink $sinks {
  lassign $sink kind inst pin
  dict set sink_instance [get_full_name $pin] [$inst getName]
}

# CLOCK-PIN SLEW
# The larger of the rising and falling slew at each register's and memory's
# clock pin, at the typical corner.
set scene [sta::find_scene $slew_corner]
set slews {}
foreach sink $sinks {
  lassign $sink kind inst pin
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
  }
  lappend slews [list $worst [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]

# REPORT
proc spread {entries} {
  set times [lmap entry $entries {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high]
}
set lines [list "layout $layout, constraints $constraints, parasitics $parasitics" \
  "arrival of the rising edge at each clock pin from the clock's source edge, midway between early and late, in ps" ""]
lappend lines [format "%-11s %-5s %-6s %7s %7s %7s %7s %6s | %6s %7s %7s %7s | %6s" clock group corner registers \
  min mean max skew memories min mean max skew]
set failures {}
set scopes 0
foreach clock $clocks {
  set groups [lsort [lmap key [array names arrival $clock,g*,[lindex $corners 0],register] {lindex [split $key ,] 1}]]
  set scopes_here [expr {[llength $groups] == 1 ? $groups : [concat all $groups]}]
  foreach scope $scopes_here {
    foreach corner $corners {
      if {![info exists arrival($clock,$scope,$corner,register)]} {
        continue
      }
      incr scopes
      set registers $arrival($clock,$scope,$corner,register)
      lassign [spread $registers] count low mean high
      set memory [list 0 - - -]
      set all_low $low
      set all_high $high
      if {[info exists arrival($clock,$scope,$corner,memory)]} {
        set memory [spread $arrival($clock,$scope,$corner,memory)]
        set all_low [expr {min($low, [lindex $memory 1])}]
        set all_high [expr {max($high, [lindex $memory 3])}]
        set memory [lmap value $memory {expr {[string is double $value] ? round($value) : $value}}]
      }
      set skew [expr {$all_high - $all_low}]
      lappend lines [format "%-11s %-5s %-6s %7d %7.1f %7.1f %7.1f %6.1f | %6s %7s %7s %7s | %6.1f" $clock $scope $corner \
        $count $low $mean $high [expr {$high - $low}] {*}$memory $skew]
      if {$skew > $skew_limit && $clock in $skew_clocks} {
        lappend failures [format "%s %s at %s: skew %.1f ps" $clock $scope $corner $skew]
      }
      if {$scope ne "all" && $corner eq [lindex $corners 0]} {
        set ranked [lsort -real -index 0 $registers]
        lappend extremes [format "  %s %s earliest %.1f %s, latest %.1f %s" $clock $scope {*}[lindex $ranked 0] {*}[lindex $ranked end]]
      }
    }
  }
  if {![info exists arrival($clock,all,[lindex $corners 0],register)]} {
    lappend failures "$clock reaches no register"
  }
}
lappend lines "" "skew is over registers and memories together; limit $skew_limit ps, the setup uncertainty, on [join $skew_clocks {, }]"

# Port registers against each clock's mean arrival over all its sinks.
lappend lines "" "port registers from the mean arrival of their clock, in ps" \
  [format "%-11s %-6s %7s %7s %9s %7s %s" clock corner mean registers "worst off" limit "worst register"]
foreach clock $clocks {
  set limit [expr {max($port_share * [[sta::find_clock $clock] period] * 1e12, $port_least)}]
  foreach corner $corners {
    set entries {}
    foreach kind {register memory} {
      if {[info exists arrival($clock,all,$corner,$kind)]} {
        lappend entries {*}$arrival($clock,all,$corner,$kind)
      }
    }
    if {$entries eq {}} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
    set worst {0.0 -}
    set count 0
    set over 0
    foreach entry $entries {
      lassign $entry ps pin
      if {![dict exists $port_registers [dict get $sink_instance $pin]]} {
        continue
      }
      incr count
      set off [expr {abs($ps - $mean)}]
      if {$off > $limit} {
        incr over
      }
      if {$off > [lindex $worst 0]} {
        set worst [list $off $pin]
      }
    }
    lappend lines [format "%-11s %-6s %7.1f %7d %9.1f %7.1f %s" $clock $corner $mean $count [lindex $worst 0] $limit \
      [lindex $worst 1]]
    if {$count == 0} {
      lappend failures "$clock at $corner: no port register found"
    } elseif {$over > 0} {
      lappend failures [format "%s at %s: %d port registers over %.1f ps from the mean, worst %.1f at %s" \
        $clock $corner $over $limit {*}$worst]
    }
  }
}

set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $slew_limit} {
    incr over
  }
}
lappend lines "" [format "clock-pin slew at %s: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
  $slew_corner {*}[lindex $slews 0] $over [llength $slews] $slew_limit]
if {$over > 0} {
  lappend failures [format "%d clock pins over %.0f ps of slew at %s, worst %.1f ps at %s" \
    $over $slew_limit $slew_corner {*}[lindex $slews 0]]
}
if {$freed > 0} {
  lappend lines "$unclocked registers got no rising clock edge with the mode's constants; with the test enables of $freed clock gates set free, $still"
}
if {$still > 0} {
  lappend failures "$still registers get no rising clock edge"
}
if {[info exists extremes]} {
  lappend lines "earliest and latest registers at [lindex $corners 0]:" {*}$extremes
}
foreach failure $failures {
  lappend lines "fault: $failure"
}
if {[llength $failures] > 0} {
  lappend lines "FAIL [llength $failures] faults in $scopes clock scopes"
} else {
  lappend lines "PASS $scopes clock scopes within $skew_limit ps of skew, port registers within their window, slew within $slew_limit ps"
}
write_report $report_file $lines
set stream [open [file rootname $report_file].pins.tsv w]
puts $stream "clock\tgroup\tcorner\tkind\tps\tpin"
foreach key [lsort [array names arrival *,g*,*]] {
  lassign [split $key ,] clock scope corner kind
  foreach entry $arrival($key) {
    puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%s" $clock $scope $corner $kind {*}$entry]
  }
}
close $stream
exit [expr {[llength $failures] > 0}]
