set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# NETS UNDER THE NEW STRAPS
# Their wires go, and the nets are routed again around the straps.
follow_edits
set stream [open $build_dir/straps_nets.txt]
set names [split [string trim [read $stream]] "\n"]
close $stream
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "STRAPS no net $name"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "STRAPS wires taken off: $destroyed"
puts "STRAPS routed again: [follow_edits -detailed -extract_args $extract_args -route_args [list -output_drc $build_dir/reports/straps.drc.rpt]]"
global_route -end_incremental
puts "ROUTE markers left: [finish_route]"

# REPAIR
# As in the ECO stage, with every gain taken, since the rerouted nets move
# the thinnest paths by a few ps either way.
repair_routed_timing -rounds 3 -all_gains -hold_margin 5 \
  -extract_args $extract_args \
  -route_args [list -output_drc $build_dir/reports/straps.drc.rpt]
puts "ROUTE markers left: [finish_route]"
puts "ROUTE wiring faults: [check_wiring]"
write_db $build_dir/straps.odb

if {[catch {extract_parasitics {*}$extract_args -for_timing} message]} {
  puts "ROUTE no parasitics: $message"
  exit 0
}
report_stage_timing straps
puts "TIMING straps hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
