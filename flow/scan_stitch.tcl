# SCAN GROUPS
# The scan groups g0 to g3 are four slices of the die from west to east, cut
# where they hold equal numbers of scan flops. Each group then takes a
# quarter of the chains that the scan_in ports give, which never leave it, so
# every chain is within one flop of the others, needs no lockup latch, and has
# its scan_in and scan_out timed on one group clock (chain i of C in group
# 4i/C, as the constraints assume).
# Every scan flop is moved onto the clock of the group it was placed in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

proc centre_x {inst} {
  global dbu
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
proc centre_y {inst} {
  global dbu
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc group_of {x} {
  global group_bounds
  set group 0
  foreach bound [lrange $group_bounds 1 end-1] {
    if {$x >= $bound} {
      incr group
    }
  }
  return $group
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set scan_chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match ${scan_in_port}\\\[* [$bterm getName]]} {
    incr scan_chain_count
  }
}
if {$scan_chain_count == 0 || $scan_chain_count % $scan_groups != 0} {
  puts "ERROR: $scan_chain_count scan_in ports do not split into $scan_groups groups"
  exit 1
}

set group_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp $scan_group_driver [$inst getName] -> group]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set group_nets $group [$iterm getNet]
      }
    }
  }
}
if {[dict size $group_nets] != $scan_groups} {
  puts "ERROR: found [dict size $group_nets] group clock muxes, expected $scan_groups"
  exit 1
}
set group_of_net [dict create]
dict for {group net} $group_nets {
  dict set group_of_net [$net getName] $group
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    lappend flops [list [centre_x $inst] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set group_bounds [list $core_lx]
for {set group 1} {$group < $scan_groups} {incr group} {
  set index [expr {[llength $flops] * $group / $scan_groups}]
  lappend group_bounds [expr {([lindex $flops [expr {$index - 1}] 0] + [lindex $flops $index 0]) / 2.0}]
}
lappend group_bounds [expr {$core_lx + $core_width}]
set flops [lmap entry $flops {lindex $entry 1}]
set report [open $build_dir/reports/scan_groups.txt w]
for {set group 0} {$group < $scan_groups} {incr group} {
  set line [format "group %d from x %.2f to %.2f um (die quarter %.2f to %.2f um)" $group \
    [lindex $group_bounds $group] [lindex $group_bounds [expr {$group + 1}]] \
    [expr {$core_lx + $group * $core_width / $scan_groups}] [expr {$core_lx + ($group + 1) * $core_width / $scan_groups}]]
  puts "SCAN $line"
  puts $report $line
}
close $report

# CLOCK MOVES
# A flop on a group net moves to its group's net. A flop behind a clock gate
# moves with the gate: the gate goes to the group of most of its flops, and a
# copy of the gate serves each other group that holds some of them.
set moved 0
set foreign 0
set gated [dict create]
foreach flop $flops {
  set group [group_of [centre_x $flop]]
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    incr foreign
    continue
  }
  if {[dict exists $group_of_net [$net getName]]} {
    if {[dict get $group_of_net [$net getName]] != $group} {
      $clock_pin disconnect
      $clock_pin connect [dict get $group_nets $group]
      incr moved
    }
    continue
  }
  set gate [driver_inst $net]
  if {$gate ne "NULL" && [$gate findITerm GCLK] ne "NULL"} {
    set gate_clock [[$gate findITerm CLK] getNet]
    if {$gate_clock ne "NULL" && [dict exists $group_of_net [$gate_clock getName]]} {
      dict lappend gated [$gate getName] [list $group $flop]
      continue
    }
  }
  incr foreign
}

set gate_copies 0
dict for {gate_name members} $gated {
  set gate [$block findInst $gate_name]
  set counts [dict create]
  foreach member $members {
    dict incr counts [lindex $member 0]
  }
  set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set gate_clock [$gate findITerm CLK]
  if {[dict get $group_of_net [[$gate_clock getNet] getName]] != $home} {
    $gate_clock disconnect
    $gate_clock connect [dict get $group_nets $home]
  }
  dict for {group count} $counts {
    if {$group == $home} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_g$group]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    [$copy findITerm CLK] connect [dict get $group_nets $group]
    set gated_net [odb::dbNet_create $block ${gate_name}_g${group}_gclk]
    [$copy findITerm GCLK] connect $gated_net
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member member_group flop
      if {$member_group == $group} {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $gated_net
        set sum_x [expr {$sum_x + [centre_x $flop]}]
        set sum_y [expr {$sum_y + [centre_y $flop]}]
        incr moved
      }
    }
    $copy setLocation [expr {int($sum_x / $count * $dbu)}] [expr {int($sum_y / $count * $dbu)}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "SCAN clocks: $moved flops moved to the clock of their group, $gate_copies clock gates copied, $foreign flops on other clocks"

# CHAINS
# Within a group, flops are ordered up and down strips of scan_strip_width
# from west to east, and the order is cut into equal chains. The chains are
# stitched again after detailed placement, in the flops' final order.
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Each scan_in and scan_out passes an AND gate with test_mode beside its
# pin. In functional mode scan_out then stays low, as the RTL ties it, and
# neither end of a chain has a path across the die at the core clock.
proc scan_in_gate {chain} {
  global block db dbu scan_in_port scan_out_gate_master test_mode_port
  set name scan_in_gate_$chain
  set gate [$block findInst $name]
  if {$gate ne "NULL"} {
    return $gate
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate_master] $name]
  set scan_in [$block findBTerm ${scan_in_port}\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${scan_in_port}\[$chain\]]
    $scan_in connect $net
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm $test_mode_port] getNet]
  [$gate findITerm Y] connect [odb::dbNet_create $block ${name}_out]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  $gate setLocation [expr {[$box xMax] + int(1.0 * $dbu)}] [$box yMin]
  $gate setPlacementStatus PLACED
  return $gate
}

proc scan_out_gate {chain} {
  global block db dbu scan_out_port scan_out_gate_master test_mode_port
  set name scan_out_gate_$chain
  set gate [$block findInst $name]
  if {$gate ne "NULL"} {
    return $gate
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate_master] $name]
  set scan_out [$block findBTerm ${scan_out_port}\[$chain\]]
  if {[$scan_out getNet] ne "NULL"} {
    $scan_out disconnect
  }
  set net [odb::dbNet_create $block ${name}_out]
  $scan_out connect $net
  [$gate findITerm Y] connect $net
  [$gate findITerm B] connect [[$block findBTerm $test_mode_port] getNet]
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [expr {[$box xMax] + int(1.0 * $dbu)}] [$box yMin]
  $gate setPlacementStatus PLACED
  return $gate
}

proc stitch_chains {} {
  global block build_dir flops group_bounds scan_groups scan_chain_count scan_strip_width
  global scan_in_port scan_out_port ordered
  set keyed {}
  foreach flop $flops {
    set x [centre_x $flop]
    set group [group_of $x]
    set strip [expr {int(floor(($x - [lindex $group_bounds $group]) / $scan_strip_width))}]
    set y [centre_y $flop]
    lappend keyed [list $group $strip [expr {$strip % 2 == 0 ? $y : -$y}] $flop]
    if {[[$flop findITerm SI] getNet] ne "NULL"} {
      [$flop findITerm SI] disconnect
    }
  }
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set chains_per_group [expr {$scan_chain_count / $scan_groups}]
  set report [open $build_dir/reports/scan_chains.tsv w]
  puts $report "chain\tgroup\tflops"
  set longest 0
  set shortest [llength $flops]
  for {set group 0} {$group < $scan_groups} {incr group} {
    set members [lsearch -all -inline -integer -index 0 $ordered $group]
    set count [llength $members]
    set start 0
    for {set slot 0} {$slot < $chains_per_group} {incr slot} {
      set chain [expr {$group * $chains_per_group + $slot}]
      set length [expr {$count / $chains_per_group + ($slot < $count % $chains_per_group ? 1 : 0)}]
      set longest [expr {max($longest, $length)}]
      set shortest [expr {min($shortest, $length)}]

      set previous_net [[[scan_in_gate $chain] findITerm Y] getNet]
      foreach member [lrange $members $start [expr {$start + $length - 1}]] {
        set flop [lindex $member 3]
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop QN]
      }
      incr start $length

      set gate [scan_out_gate $chain]
      [$gate findITerm A] disconnect
      [$gate findITerm A] connect $previous_net
      puts $report "$chain\t$group\t$length"
    }
  }
  close $report
  remove_unloaded_buffers
  return [list $shortest $longest]
}

# Buffers, inverters and ties left driving nothing by a new stitch go.
proc remove_unloaded_buffers {} {
  global block
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

lassign [stitch_chains] shortest longest

# SCAN ENABLE TREE
# Leaves serve runs of neighbouring flops in chain order, each level above
# takes up to scan_enable_fanout of the one below, and every group has its
# own top buffer on the scan_en port.
proc enable_buffer {master name input output x y} {
  global block db dbu
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set enable_buffers 0
set clock_gates {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {[$inst findITerm GCLK] ne "NULL" && $pin ne "NULL" && [$pin getNet] ne $scan_enable} {
    lappend clock_gates $inst
  }
}
set gates_joined 0
set port_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set enable_root [odb::dbNet_create $block scan_enable_root]
enable_buffer $scan_enable_top_master scan_enable_buffer_root $scan_enable $enable_root \
  [expr {[$port_box xMax] / double($dbu) + 1.0}] [expr {[$port_box yMin] / double($dbu)}]
for {set group 0} {$group < $scan_groups} {incr group} {
  set members {}
  foreach entry $ordered {
    if {[lindex $entry 0] == $group} {
      lappend members [lindex $entry 3]
    }
  }
  if {[llength $members] == 0} {
    continue
  }

  # Each node is {x y net}: a net with no driver yet, its loads around x y.
  set nodes {}
  for {set start 0} {$start < [llength $members]} {incr start $scan_enable_leaf} {
    set net [odb::dbNet_create $block scan_enable_g${group}_leaf[llength $nodes]]
    set points {}
    foreach flop [lrange $members $start [expr {$start + $scan_enable_leaf - 1}]] {
      [$flop findITerm SE] connect $net
      lappend points [list [centre_x $flop] [centre_y $flop]]
    }
    lappend nodes [concat [centroid $points] $net]
  }
  # Clock gates that synthesis inferred have SE tied low; they take scan_en
  # too, or their flops would not shift. Those of the group get leaves of
  # their own, west to east.
  set gates {}
  foreach inst $clock_gates {
    if {[group_of [centre_x $inst]] == $group} {
      lappend gates [list [centre_x $inst] $inst]
    }
  }
  set gates [lmap entry [lsort -real -index 0 $gates] {lindex $entry 1}]
  for {set start 0} {$start < [llength $gates]} {incr start $scan_enable_leaf} {
    set net [odb::dbNet_create $block scan_enable_g${group}_leaf[llength $nodes]]
    set points {}
    foreach gate [lrange $gates $start [expr {$start + $scan_enable_leaf - 1}]] {
      set pin [$gate findITerm SE]
      $pin disconnect
      $pin connect $net
      lappend points [list [centre_x $gate] [centre_y $gate]]
    }
    lappend nodes [concat [centroid $points] $net]
  }
  incr gates_joined [llength $gates]

  set level 0
  while {[llength $nodes] > $scan_enable_fanout} {
    set parents {}
    for {set start 0} {$start < [llength $nodes]} {incr start $scan_enable_fanout} {
      set net [odb::dbNet_create $block scan_enable_g${group}_l${level}_[llength $parents]]
      set children [lrange $nodes $start [expr {$start + $scan_enable_fanout - 1}]]
      foreach child $children {
        lassign $child x y child_net
        enable_buffer $scan_enable_master scan_enable_buffer_[incr enable_buffers] $net $child_net $x $y
      }
      lappend parents [concat [centroid $children] $net]
    }
    set nodes $parents
    incr level
  }
  set top_net [odb::dbNet_create $block scan_enable_g${group}]
  foreach child $nodes {
    lassign $child x y child_net
    enable_buffer $scan_enable_master scan_enable_buffer_[incr enable_buffers] $top_net $child_net $x $y
  }
  lassign [centroid $nodes] x y
  enable_buffer $scan_enable_top_master scan_enable_buffer_[incr enable_buffers] $enable_root $top_net $x $y
}
puts "SCAN enable: $enable_buffers buffers in a tree for each group, $gates_joined of [llength $clock_gates] clock gates joined"
if {$gates_joined != [llength $clock_gates]} {
  puts "ERROR: [expr {[llength $clock_gates] - $gates_joined}] clock gates keep SE off scan_en"
  exit 1
}

global_connect

puts "SCAN chains: $scan_chain_count chains of $shortest to $longest flops, [llength $flops] flops"
if {$longest > $scan_max_chain || ($longest - $shortest) > $scan_balance * $longest} {
  puts "WARNING: chains of $shortest to $longest flops miss the limit of $scan_max_chain flops within [expr {int($scan_balance * 100)}] %"
}

# The clock nets are held against repair until the tree; a flop changes
# clock with both nets let go for the moment.
proc reclock {clock_pin net} {
  set old [$clock_pin getNet]
  set held [list [$old isDoNotTouch] [$net isDoNotTouch]]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $net
  $old setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}

# Placement may push a flop over a group boundary. It keeps its place and
# moves to the clock of the group it now lies in, through a copy of its clock
# gate where it has one. Flops put back inside their own group piled up at
# its edge: about 700 lay over a boundary after the second global placement,
# and the columns beside the boundaries filled to 70%.
proc regroup_strays {} {
  global block group_nets group_of_net
  set moved 0
  set copies 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SI] eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set group [group_of [centre_x $inst]]
    if {[dict exists $group_of_net [$net getName]]} {
      if {[dict get $group_of_net [$net getName]] != $group} {
        reclock $clock_pin [dict get $group_nets $group]
        incr moved
      }
      continue
    }
    set gate [driver_inst $net]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    set gate_clock [[$gate findITerm CLK] getNet]
    if {$gate_clock eq "NULL" || ![dict exists $group_of_net [$gate_clock getName]]
        || [dict get $group_of_net [$gate_clock getName]] == $group} {
      continue
    }
    # The gate of the same enable on the new group's clock, or a new copy.
    regsub {_g[0-9]+$} [$gate getName] "" original
    set target NULL
    foreach name [list $original ${original}_g$group] {
      set candidate [$block findInst $name]
      if {$candidate ne "NULL" && [[$candidate findITerm CLK] getNet] eq [dict get $group_nets $group]} {
        set target $candidate
      }
    }
    if {$target eq "NULL"} {
      set target [odb::dbInst_create $block [$gate getMaster] ${original}_g$group]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
          [$target findITerm $pin] connect [$iterm getNet]
        }
      }
      set group_net [dict get $group_nets $group]
      set held [$group_net isDoNotTouch]
      $group_net setDoNotTouch 0
      [$target findITerm CLK] connect $group_net
      $group_net setDoNotTouch $held
      set gated_net [odb::dbNet_create $block ${original}_g${group}_gclk]
      [$target findITerm GCLK] connect $gated_net
      $gated_net setDoNotTouch $held
      set box [$inst getBBox]
      $target setLocation [$box xMin] [$box yMin]
      $target setPlacementStatus PLACED
      incr copies
    }
    reclock $clock_pin [[$target findITerm GCLK] getNet]
    incr moved
  }
  puts "SCAN $moved flops moved to the clock of the group they lie in, $copies clock gates copied"
  return $moved
}

# Once the chains are final, a flop that legalization pushes over a group
# boundary is put back inside its group, clear of the macros, and legalized
# again by the caller; each round reaches further in. Only a few move there.
proc keep_flops_in_groups {{round 1}} {
  global block dbu group_bounds macro_halo group_of_net
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [expr {int(($macro_halo + 1.0) * $dbu)}]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SI] eq "NULL" || $clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set group -1
    while {$net ne "NULL" && $group < 0} {
      if {[dict exists $group_of_net [$net getName]]} {
        set group [dict get $group_of_net [$net getName]]
        break
      }
      set gate [driver_inst $net]
      if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
        break
      }
      set net [[$gate findITerm CLK] getNet]
    }
    if {$group < 0 || [group_of [centre_x $inst]] == $group} {
      continue
    }
    set box [$inst getBBox]
    set width [$box getDX]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set west [expr {int([lindex $group_bounds $group] * $dbu)}]
    set east [expr {int([lindex $group_bounds [expr {$group + 1}]] * $dbu)}]
    set step [expr {[centre_x $inst] * $dbu < $west ? 1 : -1}]
    for {set reach [expr {2 * $round * $dbu}]} {$reach < 60 * $dbu} {incr reach [expr {int($dbu / 2)}]} {
      set x [expr {$step > 0 ? $west + $reach : $east - $width - $reach}]
      set clear 1
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x < $mx1 && $x + $width > $mx0 && $y0 < $my1 && $y1 > $my0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {$round >= 6} {
      puts [format "SCAN %s of group %d still at x %.2f um" [$inst getName] $group [centre_x $inst]]
    }
    $inst setLocation $x $y0
    incr moved
  }
  return $moved
}

# Legalizes. Before the chains are final, flops that legalization pushed over
# a group boundary take the clock of the group they lie in; after, they are
# put back into their own group.
proc legalize_in_groups {{chains_final 0}} {
  detailed_placement
  if {!$chains_final} {
    if {[regroup_strays] > 0} {
      detailed_placement
    }
    return
  }
  for {set round 1} {$round <= 8} {incr round} {
    set strays [keep_flops_in_groups $round]
    puts "SCAN $strays flops put back into their group"
    if {$strays == 0} {
      break
    }
    detailed_placement
  }
}
