# Holds a placed layout and the flow's settings to the floorplan and scan
# targets. Prints a PASS or FAIL line for each rule and exits 1 on any FAIL.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PNR_DEF)
if {[info exists ::env(PNR_OUTLINE)] && $::env(PNR_OUTLINE) ne ""} {
  set outline_mode fixed
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] \
  [expr {[$core yMax] / $dbu}]] core_lx core_ly core_ux core_uy
lassign [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
  [expr {[$die yMax] / $dbu}]] die_lx die_ly die_ux die_uy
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
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
proc layer_number {name} {
  regexp {^M([0-9]+)$} $name -> number
  return $number
}

# LAYERS
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] low high
  verdict [expr {[layer_number $low] >= 1 && [layer_number $high] <= 7}] $setting "$range within M1-M7"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above M7 [lrange $high_pins 0 4]"

# UTILIZATION
set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2, %s outline)" [expr {100 * $utilization}] \
  $cell_area $macro_area $core_area $outline_mode]
if {$outline_mode eq "utilization"} {
  verdict [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] utilization $detail
} else {
  verdict [expr {$utilization <= $region_density_limit}] utilization $detail
}

# REGION DENSITY
# Standard cells over the free area of each bin, macros and their halos
# taken out; bins mostly covered by macros are skipped.
set bins_x [expr {int(ceil(($core_ux - $core_lx) / $region_bin))}]
set bins_y [expr {int(ceil(($core_uy - $core_ly) / $region_bin))}]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
array set used {}
array set blocked {}
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set used($i,$j) 0.0
    set bin [list [expr {$core_lx + $i * $region_bin}] [expr {$core_ly + $j * $region_bin}] \
      [expr {min($core_ux, $core_lx + ($i + 1) * $region_bin)}] [expr {min($core_uy, $core_ly + ($j + 1) * $region_bin)}]]
    set bin_area [expr {([lindex $bin 2] - [lindex $bin 0]) * ([lindex $bin 3] - [lindex $bin 1])}]
    set free $bin_area
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] x0 y0 x1 y1
      set free [expr {$free - [overlap $bin [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]}]
    }
    set blocked($i,$j) [list $free $bin_area]
  }
}
foreach inst $cells {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set i0 [expr {max(0, int(($x0 - $core_lx) / $region_bin))}]
  set i1 [expr {min($bins_x - 1, int(($x1 - $core_lx) / $region_bin))}]
  set j0 [expr {max(0, int(($y0 - $core_ly) / $region_bin))}]
  set j1 [expr {min($bins_y - 1, int(($y1 - $core_ly) / $region_bin))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set bin [list [expr {$core_lx + $i * $region_bin}] [expr {$core_ly + $j * $region_bin}] \
        [expr {$core_lx + ($i + 1) * $region_bin}] [expr {$core_ly + ($j + 1) * $region_bin}]]
      set used($i,$j) [expr {$used($i,$j) + [overlap $bin [list $x0 $y0 $x1 $y1]]}]
    }
  }
}
set worst 0.0
set worst_bin ""
set over 0
set over_bins {}
set ranked {}
foreach key [array names used] {
  lassign $blocked($key) free bin_area
  if {$free < 0.25 * $bin_area} {
    continue
  }
  set density [expr {$used($key) / $free}]
  lassign [split $key ,] i j
  lappend ranked [list $density [format "(%.0f,%.0f):%.1f%%" [expr {$core_lx + $i * $region_bin}] \
    [expr {$core_ly + $j * $region_bin}] [expr {100 * $density}]]]
  if {$density > $worst} {
    set worst $density
    set worst_bin $key
  }
  if {$density > $region_density_limit} {
    incr over
    lassign [split $key ,] i j
    lappend over_bins [format "(%.0f,%.0f):%.0f%%" [expr {$core_lx + $i * $region_bin}] [expr {$core_ly + $j * $region_bin}] [expr {100 * $density}]]
  }
}
lassign [split $worst_bin ,] i j
verdict [expr {$over == 0}] region_density [format "worst %.1f %% in the %.0f um bin at (%.0f, %.0f), %d bins over %.0f %%" \
  [expr {100 * $worst}] $region_bin [expr {$core_lx + $i * $region_bin}] [expr {$core_ly + $j * $region_bin}] $over \
  [expr {100 * $region_density_limit}]]
if {$over > 0} {
  puts "  bins over the limit: [lsort $over_bins]"
}
puts "  densest bins: [lmap entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 7] {lindex $entry 1}]"

# KEEP-OUTS
set intruders {}
foreach inst $cells {
  set cell_box [box_um [$inst getBBox]]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
      [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
    if {[overlap $cell_box $keepout] > 0} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keepouts "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# TAPS
# Every cell has a tap in its own row within tap_reach, which covers both of
# its wells.
array set row_taps {}
foreach inst $cells {
  if {[[$inst getMaster] getName] eq $tapcell_master} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend row_taps([format %.3f $y0]) [expr {($x0 + $x1) / 2}]
  }
}
foreach row [array names row_taps] {
  set row_taps($row) [lsort -real $row_taps($row)]
}
set untapped {}
foreach inst $cells {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set row [format %.3f $y0]
  set x [expr {($x0 + $x1) / 2}]
  set nearest 1e9
  if {[info exists row_taps($row)]} {
    foreach tap $row_taps($row) {
      set nearest [expr {min($nearest, abs($tap - $x))}]
      if {$tap > $x} {
        break
      }
    }
  }
  if {$nearest > $tap_reach} {
    lappend untapped [$inst getName]
  }
}
verdict [expr {[llength $untapped] == 0}] taps "[llength $untapped] cells farther than $tap_reach um from a tap in their row [lrange $untapped 0 3]"

# MACROS
set row_bottom [expr {$core_ly + $macro_row_south_band}]
set centre [expr {($core_lx + $core_ux) / 2.0}]
set boxes [dict create]
foreach macro $macros {
  dict set boxes [$macro getName] [box_um [$macro getBBox]]
}
set by_master [dict create]
foreach macro $macros {
  dict lappend by_master [[$macro getMaster] getName] [$macro getName]
}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  lassign [dict get $boxes $name] x0 y0 x1 y1
  verdict [expr {$orient in {R0 MY}}] macro_orientation "$name $orient"
  verdict [expr {abs($y0 - $row_bottom) < 0.001 && $y1 <= $row_bottom + $macro_row_height + 0.001}] macro_row \
    [format "%s from y %.3f to %.3f, row %.3f to %.3f" $name $y0 $y1 $row_bottom [expr {$row_bottom + $macro_row_height}]]

  set names [lsort -dictionary [dict get $by_master [[$macro getMaster] getName]]]
  set channel [expr {[lsearch -exact $names $name] >= [llength $names] / 2}]
  set side [expr {$channel == 0 ? $x1 <= $centre : $x0 >= $centre}]
  verdict $side macro_channel_side "$name of channel $channel [expr {$channel == 0 ? "west" : "east"}] of the centre line"

  # Gap from each edge to the nearest macro beside it, or to the core's edge.
  set west_gap [expr {$x0 - $core_lx}]
  set east_gap [expr {$core_ux - $x1}]
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    lassign [dict get $boxes [$other getName]] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$ox1 <= $x0 + 0.001} {
      set west_gap [expr {min($west_gap, $x0 - $ox1)}]
    }
    if {$ox0 >= $x1 - 0.001} {
      set east_gap [expr {min($east_gap, $ox0 - $x1)}]
    }
  }
  # The pins lie on the west edge in R0 and on the east edge in MY.
  if {$orient eq "MY"} {
    set pin_gap $east_gap
    set back_gap $west_gap
  } else {
    set pin_gap $west_gap
    set back_gap $east_gap
  }
  verdict [expr {$pin_gap >= $macro_min_channel}] macro_pin_channel [format "%s pin edge faces %.2f um of logic" $name $pin_gap]
  verdict [expr {$back_gap < 0.001 || $back_gap >= $macro_min_row_piece}] macro_back_edge \
    [format "%s back edge %.2f um from its neighbour (flush or %.0f um)" $name $back_gap $macro_min_row_piece]
}

# PINS
proc pin_edge {bterm} {
  global die_lx die_ly die_ux die_uy
  foreach pin [$bterm getBPins] {
    lassign [box_um [$pin getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$y1 >= $die_uy - 0.01} { return [list top $x] }
    if {$y0 <= $die_ly + 0.01} { return [list bottom $x] }
    if {$x0 <= $die_lx + 0.01} { return [list left $y] }
    if {$x1 >= $die_ux - 0.01} { return [list right $y] }
  }
  return [list none 0]
}
set spans [dict create]
set misplaced {}
set die_centre [expr {($die_lx + $die_ux) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge along
  if {[regexp {^((?:disp|cam|be|mem)[0-9]+)_} $name -> prefix]} {
    if {$prefix in $pin_north_ports} {
      set wanted top
    } else {
      set wanted bottom
    }
  } elseif {$name in $pin_south_centre} {
    set wanted bottom
    set prefix centre
  } else {
    set wanted left
    set prefix test
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name:$edge"
    continue
  }
  if {[dict exists $spans $prefix]} {
    lassign [dict get $spans $prefix] low high
    dict set spans $prefix [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set spans $prefix [list $along $along]
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
set order_ok 1
set previous_high -1
foreach prefix $pin_north_ports {
  lassign [dict get $spans $prefix] low high
  if {$low <= $previous_high} {
    set order_ok 0
  }
  set previous_high $high
}
verdict $order_ok north_port_order "spans west to east in the order $pin_north_ports"
lassign [dict get $spans $pin_south_west_port] west_low west_high
lassign [dict get $spans centre] centre_low centre_high
lassign [dict get $spans $pin_south_east_port] east_low east_high
verdict [expr {$west_high < $centre_low && $centre_high < $east_low && $west_high < $die_centre && $east_low > $die_centre}] \
  south_port_order [format "%s to %.1f um, clock and resets %.1f to %.1f um, %s from %.1f um" \
  $pin_south_west_port $west_high $centre_low $centre_high $pin_south_east_port $east_low]

# SCAN
# Each chain is traced from its scan input through buffers, the test_mode
# gates beside the pins and flops (SI to QN) to its scan output. Chain i of the C that the scan_in ports give lies
# in group 4i/C, and the groups are
# slices of the die from west to east: no flop of a group lies east of a flop
# of the next group.
proc centre_x {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}
# Repair builds trees of buffers and of inverter pairs.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
# Group of a clock pin: through buffers and clock gates up to a group clock
# mux. Each net's answer is kept, as group nets reach thousands of pins.
array set net_group {}
proc clock_group {net} {
  global scan_group_driver net_group
  if {$net eq "NULL"} {
    return -1
  }
  set name [$net getName]
  if {[info exists net_group($name)]} {
    return $net_group($name)
  }
  set group -1
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      break
    }
  }
  if {$driver ne "NULL"} {
    if {[regexp $scan_group_driver [$driver getName] -> found]} {
      set group $found
    } else {
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL"} {
        set group [clock_group [$input getNet]]
      }
    }
  }
  set net_group($name) $group
  return $group
}
# Next chain element driven by a net: the scan input of a flop, found
# through buffers, or the chain's scan output port.
proc next_step {net chain} {
  global scan_out_port
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "${scan_out_port}\[$chain\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[is_buffer $inst] || [regexp {^scan_(in|out)_gate_[0-9]+$} [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none NULL]
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    set excluded 0
    foreach pattern $scan_exclude_patterns {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain_flops [$inst getName]
    }
  }
}
verdict [expr {[llength $plain_flops] == 0}] scan_swap "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops left [lrange $plain_flops 0 4]"

set scan_chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match ${scan_in_port}\\\[* [$bterm getName]]} {
    incr scan_chain_count
  }
}
verdict [expr {$scan_chain_count > 0 && $scan_chain_count % $scan_groups == 0}] scan_ports \
  "$scan_chain_count chains from the scan_in ports, [expr {$scan_chain_count / $scan_groups}] in each of $scan_groups groups"
set chains_per_group [expr {max(1, $scan_chain_count / $scan_groups)}]
set lengths {}
set chained [dict create]
set chain_faults {}
array set west_end {}
array set east_end {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set group [expr {$chain / $chains_per_group}]
  set scan_in [$block findBTerm ${scan_in_port}\[$chain\]]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan input"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  while 1 {
    lassign [next_step $net $chain] kind inst
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "none"} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set flop_group [clock_group [[$inst findITerm CLK] getNet]]
    if {$flop_group != $group} {
      lappend chain_faults "[$inst getName] of chain $chain is clocked by group $flop_group"
    }
    set x [centre_x $inst]
    if {![info exists west_end($group)] || $x < $west_end($group)} {
      set west_end($group) $x
    }
    if {![info exists east_end($group)] || $x > $east_end($group)} {
      set east_end($group) $x
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain ends at an open QN"
      break
    }
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {[llength $chain_faults] == 0}] scan_chains "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
verdict [expr {[dict size $chained] == [llength $scan_flops]}] scan_coverage "[dict size $chained] of [llength $scan_flops] scan flops in chains"
verdict [expr {$longest <= $scan_max_chain && $longest - $shortest <= $scan_balance * $longest}] scan_balance \
  "[llength $lengths] chains of $shortest to $longest flops (at most $scan_max_chain, within [expr {int(100 * $scan_balance)}] %)"
set slices {}
set ordered_groups 1
for {set group 0} {$group < $scan_groups} {incr group} {
  if {![info exists west_end($group)]} {
    set ordered_groups 0
    continue
  }
  lappend slices [format "g%d %.1f-%.1f" $group $west_end($group) $east_end($group)]
  if {$group > 0 && [info exists east_end([expr {$group - 1}])] && $east_end([expr {$group - 1}]) > $west_end($group)} {
    set ordered_groups 0
  }
}
verdict $ordered_groups scan_group_slices "flops of each group in x (um): $slices"

# Every scan enable pin hangs on the scan_en port's tree, behind an even
# number of inverters.
set enable_nets [dict create]
set pending [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  dict set enable_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
    }
  }
}
set loose 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]] || [dict get $enable_nets [$net getName]]} {
    incr loose
  }
}
verdict [expr {$loose == 0}] scan_enable "[expr {[llength $scan_flops] - $loose}] scan enables on the scan_en tree of [dict size $enable_nets] nets"
set gates 0
set loose_gates {}
foreach inst $cells {
  if {[$inst findITerm GCLK] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]] || [dict get $enable_nets [$net getName]]} {
    lappend loose_gates [$inst getName]
  }
}
verdict [expr {[llength $loose_gates] == 0}] scan_enable_gates \
  "[expr {$gates - [llength $loose_gates]}] of $gates clock gates take scan_en on SE [lrange $loose_gates 0 2]"

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules pass"
