set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The global routes are rebuilt from the saved database; the placement is
# the one that was judged at global route.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt

# DETAILED ROUTE
repair_antennas
detailed_route -output_drc $build_dir/reports/route.drc.rpt -droute_end_iter 64

# REROUTE
# The router stops once its count of markers no longer falls, most of them
# at the macros' pin edges. The nets of the markers that its last pass
# leaves lose their wires and are routed again, twice at most.
proc marker_nets {report} {
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend names $name
        }
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

set markers [finish_route]
for {set round 1} {$round <= 2 && $markers > 0} {incr round} {
  detailed_route -check_only -output_drc $build_dir/reports/route.drc.rpt
  set block [ord::get_db_block]
  set cleared 0
  foreach name [marker_nets $build_dir/reports/route.drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  detailed_route -output_drc $build_dir/reports/route.drc.rpt -droute_end_iter 64
  set markers [finish_route]
  puts "ROUTE round $round: $cleared nets routed again, $markers markers left"
}
detailed_route -check_only -output_drc $build_dir/reports/route.drc.rpt
puts "ROUTE markers left: $markers"
puts "ROUTE wiring faults: [check_wiring]"
write_db $build_dir/route.odb

# The stage is timed on its extracted parasitics, which the extraction
# hands to the timer only with -for_timing: without it, the figures of
# runs up to freeze-4 were timed without the routed wires. Where the
# extraction fails, the stage ends with its database and no timing, and the
# ECO stage routes again.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing} message]} {
  puts "ROUTE no parasitics: $message"
  exit 0
}
report_stage_timing route
puts "TIMING route hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
