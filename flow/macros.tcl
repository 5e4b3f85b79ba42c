# MACRO ROW
# Channel 0 lies west of the centre line and channel 1, its mirror image, east
# of it. A pair is an MY macro, its pin channel and an R0 macro, so both pin
# edges face the channel and the back edges of neighbouring pairs abut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

set macros_by_master [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros_by_master [[$inst getMaster] getName] [$inst getName]
  }
}
# Name order puts a channel's macros together, channel 0 first.
dict for {master names} $macros_by_master {
  dict set macros_by_master $master [lsort -dictionary $names]
}

proc macro_width {master} {
  global dbu
  set m [[ord::get_db] findMaster $master]
  return [expr {[$m getWidth] / double($dbu)}]
}

# Pin phase: a master listed in macro_pin_phase has its signal pins' west
# ends put a listed distance in nm east of an M5 track (see
# flow/settings.tcl), the first one unless the macro abuts the one before it.
# Returns the shift in um that does so for a macro at x, east when the macro
# abuts and the shorter way otherwise.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]

proc pin_west_offset {master orientation} {
  global dbu
  set m [[ord::get_db] findMaster $master]
  set width [$m getWidth]
  foreach mterm [$m getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$orientation eq "MY"} {
          return [expr {$width - [$box xMax]}]
        }
        return [$box xMin]
      }
    }
  }
  error "macro $master has no signal pin"
}

proc pin_phase_shift {master orientation x free_west} {
  global macro_pin_phase dbu m5_origin m5_pitch
  if {![dict exists $macro_pin_phase $master]} { return 0.0 }
  set pin_x [expr {round($x * $dbu) + [pin_west_offset $master $orientation]}]
  set phases [dict get $macro_pin_phase $master]
  if {$free_west} { set phases [lrange $phases 0 0] }
  set best {}
  foreach phase $phases {
    set target [expr {round($phase / 1000.0 * $dbu)}]
    set shift [expr {($target - ($pin_x - $m5_origin)) % $m5_pitch}]
    if {$free_west && $shift > $m5_pitch / 2} {
      set shift [expr {$shift - $m5_pitch}]
    }
    if {$best eq "" || abs($shift) < abs($best)} { set best $shift }
  }
  return [expr {$best / double($dbu)}]
}

set channel_pairs [list $macro_pairs_channel0 [lreverse $macro_pairs_channel0]]
set row_width $macro_row_centre_gap
foreach pair $macro_pairs_channel0 {
  lassign $pair master channel
  set row_width [expr {$row_width + 2 * (2 * [macro_width $master] + $channel)}]
}
set centre [expr {($core_lx + $core_ux) / 2.0}]
set x [expr {$core_lx + round(($centre - $row_width / 2.0 - $core_lx) / $site_width) * $site_width}]
set row_y [expr {$core_ly + $macro_row_south_band}]
set previous_east -1e9

# Positions first: a macro that must move to reach its pin phase while it
# abuts an unphased predecessor moves that predecessor with it, into the
# predecessor's pin channel, so that the back edges stay flush.
set row {}
set next_index [dict create]
foreach pairs $channel_pairs channel_index {0 1} {
  set used [dict create]
  foreach pair $pairs {
    lassign $pair master channel
    set names [dict get $macros_by_master $master]
    set half [expr {[llength $names] / 2}]
    set start [expr {$channel_index * $half}]
    set taken [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
    set west [lindex $names [expr {$start + $taken}]]
    set east [lindex $names [expr {$start + $taken + 1}]]
    dict set used $master [expr {$taken + 2}]
    set width [macro_width $master]
    set free_west [expr {$x - $previous_east > $m5_pitch / double($dbu)}]
    set shift [pin_phase_shift $master MY $x $free_west]
    if {!$free_west && $shift > 0 && [llength $row] > 0} {
      lassign [lindex $row end] previous_name previous_master previous_x previous_orientation
      if {![dict exists $macro_pin_phase $previous_master]} {
        lset row end 2 [expr {$previous_x + $shift}]
        set x [expr {$x + $shift}]
        set shift 0.0
      }
    }
    set x [expr {$x + $shift}]
    lappend row [list $west $master $x MY]
    set x [expr {$x + $width + $channel}]
    set x [expr {$x + [pin_phase_shift $master R0 $x 1]}]
    lappend row [list $east $master $x R0]
    set x [expr {$x + $width}]
    set previous_east $x
  }
  if {$channel_index == 0} {
    set x [expr {$x + $macro_row_centre_gap}]
  }
}

set previous_east -1e9
foreach macro $row {
  lassign $macro name master x orientation
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $row_y]] -orientation $orientation -exact
  if {$previous_east > 0} {
    puts [format "MACRO %s %s at x %.3f, %.3f um from the macro before" $name $orientation $x [expr {$x - $previous_east}]]
  } else {
    puts [format "MACRO %s %s at x %.3f" $name $orientation $x]
  }
  set previous_east [expr {$x + [macro_width $master]}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
