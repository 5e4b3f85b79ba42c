# PINS
# Every port is placed by name: media ports along the north edge in pipe
# order, each over a span in proportion to its pin count; memory ports along
# the south edge on either side of the clock and resets; test pins on the west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

set ports_by_prefix [dict create]
set other_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^((?:disp|cam|be|mem)[0-9]+)_([a-z_]+?)(?:\[([0-9]+)\])?$} $name -> prefix signal bit]} {
    set rank [lsearch -exact $pin_signal_order $signal]
    if {$rank < 0} {
      set rank [llength $pin_signal_order]
    }
    dict lappend ports_by_prefix $prefix [list $rank $signal [expr {$bit eq "" ? 0 : $bit}] $name]
  } else {
    lappend other_ports $name
  }
}

# Sorts by signal rank, then by bit, keeping each bus together.
proc ordered_pins {prefix} {
  global ports_by_prefix
  set keyed {}
  foreach entry [dict get $ports_by_prefix $prefix] {
    lassign $entry rank signal bit name
    lappend keyed [list [format "%03d %s %05d" $rank $signal $bit] $name]
  }
  set pins {}
  foreach entry [lsort -index 0 $keyed] {
    lappend pins [lindex $entry 1]
  }
  return $pins
}

# Spreads pins evenly over an edge span, each on a routing track.
proc place_span {pins edge from to} {
  global pin_layer_vertical pin_layer_horizontal die_lx die_ly die_ux die_uy
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set track_pitch 0.048
  set track_offset 0.012
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      top    { set layer $pin_layer_vertical; set location [list $along $die_uy] }
      bottom { set layer $pin_layer_vertical; set location [list $along $die_ly] }
      left   { set layer $pin_layer_horizontal; set location [list $die_lx $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# NORTH
set north_total 0
foreach prefix $pin_north_ports {
  incr north_total [llength [dict get $ports_by_prefix $prefix]]
}
set span_start [expr {$die_lx + $pin_corner_keepout}]
set span_length [expr {$die_ux - $die_lx - 2 * $pin_corner_keepout}]
set x $span_start
foreach prefix $pin_north_ports {
  set pins [ordered_pins $prefix]
  set width [expr {$span_length * [llength $pins] / double($north_total)}]
  place_span $pins top $x [expr {$x + $width}]
  puts [format "PINS %-6s north %8.2f to %8.2f um, %d pins" $prefix $x [expr {$x + $width}] [llength $pins]]
  set x [expr {$x + $width}]
}

# SOUTH
set centre [expr {($die_lx + $die_ux) / 2.0}]
set centre_half [expr {(([llength $pin_south_centre] + 1) / 2.0) * $pin_south_centre_pitch}]
place_span [ordered_pins $pin_south_west_port] bottom [expr {$die_lx + $pin_corner_keepout}] [expr {$centre - $centre_half}]
place_span [ordered_pins $pin_south_east_port] bottom [expr {$centre + $centre_half}] [expr {$die_ux - $pin_corner_keepout}]
set index 0
foreach pin $pin_south_centre {
  set x [expr {$centre + ($index - ([llength $pin_south_centre] - 1) / 2.0) * $pin_south_centre_pitch}]
  place_span [list $pin] bottom [expr {$x - 0.1}] [expr {$x + 0.1}]
  set other_ports [lsearch -all -inline -not -exact $other_ports $pin]
  incr index
}

# WEST
set west_pins {}
foreach pin $pin_west_ports {
  lappend west_pins $pin
  set other_ports [lsearch -all -inline -not -exact $other_ports $pin]
}
set chain_pins {}
foreach pin $other_ports {
  if {[regexp "^(?:$scan_in_port|$scan_out_port)\\\[(\[0-9\]+)\\\]$" $pin -> bit]} {
    lappend chain_pins [list $bit [string match ${scan_out_port}* $pin] $pin]
  }
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $chain_pins]] {
  set pin [lindex $entry 2]
  lappend west_pins $pin
  set other_ports [lsearch -all -inline -not -exact $other_ports $pin]
}
place_span $west_pins left [expr {$die_ly + $pin_corner_keepout}] [expr {$die_uy - $pin_corner_keepout}]

if {[llength $other_ports] > 0} {
  puts "ERROR: ports with no place in the pin plan: $other_ports"
  exit 1
}
