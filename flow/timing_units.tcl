source [file join [file dirname [info script]] setup.tcl]

# SETUP BY UNIT
# Every failing endpoint is counted under its unit, the first level of its
# name with the lane and port numbers kept (u_be2, u_reorder_buffer_1).
set stage $::env(PNR_STAGE)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  set unit [lindex [split $pin ./] 0]
  set slack [$path_end slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 1e9 "" ""]
  }
  lassign [dict get $units $unit] count total worst worst_pin worst_start
  set start [get_full_name [[[$path_end path] start_path] pin]]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $pin
    set worst_start $start
  }
  dict set units $unit [list [expr {$count + 1}] [expr {$total + $slack}] $worst $worst_pin $worst_start]
}
set report [open $build_dir/reports/$stage.units.txt w]
puts $report [format "%-28s %9s %12s %10s  %s" unit endpoints "tns (ps)" "wns (ps)" "worst path"]
foreach entry [lsort -real -index {1 2} [lmap {unit figures} $units {list $unit $figures}]] {
  lassign $entry unit figures
  lassign $figures count total worst worst_pin worst_start
  puts $report [format "%-28s %9d %12.1f %10.1f  %s -> %s" $unit $count [sta::time_sta_ui $total] \
    [sta::time_sta_ui $worst] $worst_start $worst_pin]
}
close $report
puts "UNITS [dict size $units] units with failing endpoints: $build_dir/reports/$stage.units.txt"
report_worst_slack -max -digits 1
report_tns -max -digits 1
