# Holds a placed database to its constraints, macros and supplies. Prints a
# PASS or FAIL line for each rule and exits 1 on any FAIL.
source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
file mkdir $build_dir/reports
set_thread_count $thread_count
set failures 0
proc verdict {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach flavor $library_flavors {
  foreach group $library_groups {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor SS]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $::env(PNR_DB)

# CONSTRAINTS
# A name that matches nothing is only a warning while the file is read, so
# the reading is logged and searched.
set sdc_log $build_dir/reports/check_design.sdc.log
log_begin $sdc_log
set read_failed [catch {read_sdc $::env(PNR_SDC)} read_error]
if {[info exists ::env(PNR_FAULTS)]} {
  source $::env(PNR_FAULTS)
}
log_end
set stream [open $sdc_log]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no match).*$} [read $stream]]
close $stream
verdict [expr {!$read_failed}] sdc_read "$::env(PNR_SDC) [expr {$read_failed ? $read_error : {read}}]"
verdict [expr {[llength $unmatched] == 0}] sdc_names "[llength $unmatched] names match nothing [lrange $unmatched 0 2]"

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
}
# The scan enable pins hang only on scan_en, whose paths the flow's
# constraints cut, so they are the one kind of endpoint let off. A heading
# left with no pins below it goes too.
set lines [split [string trim $setup_text] \n]
set let_off [llength [lsearch -all -regexp $lines {^\s+\S+/SE$}]]
set lines [lsearch -all -inline -not -regexp $lines {^\s+\S+/SE$}]
set kept {}
foreach line $lines next [lrange $lines 1 end] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $line] && ![regexp {^\s} $next]} {
    continue
  }
  lappend kept $line
}
set setup_text [join $kept \n]
puts "check_setup: $let_off scan enable pins left out"
set stream [open $build_dir/reports/check_design.setup.txt w]
puts $stream $setup_text
close $stream
verdict [expr {$setup_text eq ""}] check_setup \
  [expr {$setup_text eq "" ? "no unconstrained endpoint, unclocked register, undelayed input or loop" : \
  "[llength [split $setup_text \n]] lines in reports/check_design.setup.txt: [lrange [split $setup_text \n] 0 3]"}]

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "$name off the manufacturing grid"
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] / [[lindex $macros $j] getName]"
    }
  }
}
verdict [expr {[llength $illegal] == 0}] macro_legal "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 3]"
verdict [expr {[llength $overlaps] == 0}] macro_overlap "[llength $overlaps] overlapping pairs [lrange $overlaps 0 3]"

# SUPPLIES
# Every supply pin is on the net of its kind, and each supply net is one
# connected grid that reaches every instance on it.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose [$iterm getName]
    }
  }
}
verdict [expr {[llength $loose] == 0}] supply_pins "[llength $loose] supply pins off their net [lrange $loose 0 3]"
foreach net {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net} grid_ok]
  verdict [expr {!$grid_failed && $grid_ok}] supply_grid_$net \
    [expr {$grid_failed ? $grid_ok : ($grid_ok ? "connected" : "shapes or instances not connected")}]
}

if {$failures > 0} {
  puts "check_design: $failures rules failed"
  exit 1
}
puts "check_design: all rules pass"
