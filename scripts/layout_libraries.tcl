source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists timing_corners]} {
  set timing_corners {slow SS fast FF}
}

proc read_layout {layout} {
  global tech_lef cell_lefs platform_dir macro_masters
  read_lef $tech_lef
  set slvt_lef [string map {_28_R_ _28_SL_} [lindex $cell_lefs 0]]
  foreach lef [lsort -unique [concat $cell_lefs [list $slvt_lef]]] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $layout
}

# Timing repair may bring in SLVT cells, which the flow's own settings never
# read, so the Liberty follows the flavors that the layout uses.
proc used_flavors {} {
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> suffix]} {
      dict set flavors [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
  }
  return [dict keys $flavors]
}

# The library file names take the flavor and the process corner.
proc library_file {group flavor process} {
  global platform_dir
  if {[regexp -all {%s} $group] == 1} {
    set group [string map {_SS_ _%s_} $group]
  }
  return $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $process]
}

proc read_libraries {corners} {
  global timing_corners library_groups macro_masters platform_dir
  set flavors [used_flavors]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get $timing_corners $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor $flavors {
      foreach group $library_groups {
        read_liberty {*}$option [library_file $group $flavor $process]
      }
    }
    foreach master $macro_masters {
      read_liberty {*}$option $platform_dir/lib/NLDM/$master.lib
    }
  }
  puts "LIBRARIES [join $flavors {, }] at [join $corners {, }]"
}

# The clocks, case analysis and disabled arcs of a mode: its constraints up to
# the port budgets, written to part_file and read from there. Placing every
# port in its scan group takes minutes and changes neither clock arrivals nor
# power, so the budgets are not read.
proc read_mode_constraints {mode part_file} {
  set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
  set stream [open $constraints/$mode.sdc]
  set text [read $stream]
  close $stream
  set end [string first "\n# BUDGETS" $text]
  if {$end < 0} {
    read_sdc $constraints/$mode.sdc
    return "$mode.sdc"
  }
  file mkdir [file dirname $part_file]
  set stream [open $part_file w]
  puts $stream [string map [list {[file dirname [info script]]} $constraints] [string range $text 0 $end]]
  close $stream
  read_sdc $part_file
  return "$mode.sdc up to its port budgets"
}

proc write_report {file lines} {
  file mkdir [file dirname $file]
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
