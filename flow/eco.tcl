set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK BALANCE
# The tree builder balances each group tree from its own mux on estimated
# wires. On freeze-4's routed wires group 2 lay about 20 ps after the other
# groups in function mode, where all four share the core clock, and the
# spread over all registers and memories was 60 ps against the 35 ps setup
# uncertainty (make clock-report, runs/clock-skew-2.rst). An inserted buffer
# moves a tree by 26 ps or more, and the router's own tree repair rebuilt
# 2,489 cells and was taken back for hold. Here the routed trees are evened
# out by sizing their own buffers and clock gates one step at a time, on
# extracted parasitics at the slow corner, from the latest arrival of the
# core clock at every register and memory clock pin.
#
# In each round the window is centred between the 1st and 99th percentile of
# those arrivals. A node whose clock pins reach past the window's late edge
# and would all stay inside it after a step earlier gets one step up the
# ladder; one that reaches past the early edge and would stay inside after a
# step later gets one step down. A node that changes leaves the nodes below
# it for the next round. Where a step moved a node the wrong way (a lighter
# buffer under a weak clock gate gains more on the gate than it loses
# itself), the step is taken back in the next round and the node is stepped
# the other way from then on, or left if that fails too. The rounds do not
# converge smoothly, since every size also loads the node above, so the
# sizes of the round with the smallest spread are kept.
#
set balance_ladder {BUFx4 BUFx5 BUFx8 BUFx6f BUFx10 BUFx12 BUFx12f BUFx16f}
# Clock gates only get stronger: the registers behind a gate are the late
# ones.
set balance_gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4}
set balance_half_window 14.0
# A node moves only if its clock pins stay this far inside the window.
set balance_margin 6.0
set balance_rounds 24

# The clock tree of the core clock: each tree buffer and clock gate with its
# parent, its children and the clock pins on its output net, from the group
# clock muxes down.
proc balance_tree {} {
  global scan_group_driver balance_parent balance_children balance_pins balance_group
  array unset balance_parent
  array unset balance_children
  array unset balance_pins
  array unset balance_group
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[regexp $scan_group_driver [$inst getName] -> group]} {
      set name [$inst getName]
      lappend roots $name
      set balance_group($name) $group
      set balance_parent($name) ""
      set queue [list [list $name [[$inst findITerm Y] getNet]]]
      while {[llength $queue] > 0} {
        lassign [lindex $queue 0] node net
        set queue [lrange $queue 1 end]
        set balance_children($node) {}
        set balance_pins($node) {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [$load getMaster]
          set pin [[$iterm getMTerm] getName]
          set out NULL
          if {[$master isBlock]} {
            lappend balance_pins($node) [$load getName]/$pin
          } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set out [[$load findITerm Y] getNet]
          } elseif {$pin eq "CLK" && [$load findITerm GCLK] ne "NULL"} {
            set out [[$load findITerm GCLK] getNet]
          } elseif {$pin eq "CLK"} {
            lappend balance_pins($node) [$load getName]/$pin
          }
          if {$out ne "NULL"} {
            set child [$load getName]
            lappend balance_children($node) $child
            set balance_parent($child) $node
            set balance_group($child) $group
            lappend queue [list $child $out]
          }
        }
      }
    }
  }
  return $roots
}

# The latest arrival of a rising edge of clk at each clock pin of the tree at
# the slow corner, ps, in balance_arrival(pin).
proc balance_measure {} {
  global balance_pins balance_arrival
  array unset balance_arrival
  sta::find_timing_cmd 0
  foreach node [array names balance_pins] {
    foreach name $balance_pins($node) {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock] && $corner eq "slow" \
              && $clock eq "clk"} {
          set ps [expr {[$path arrival] * 1e12}]
          if {![info exists balance_arrival($name)] || $ps > $balance_arrival($name)} {
            set balance_arrival($name) $ps
          }
        }
      }
      $paths finish
    }
  }
}

# The earliest and latest arrival below a node, in balance_low and
# balance_high; nodes with no timed pin below have none.
proc balance_span {node} {
  global balance_children balance_pins balance_arrival balance_low balance_high
  set times {}
  foreach name $balance_pins($node) {
    if {[info exists balance_arrival($name)]} {
      lappend times $balance_arrival($name)
    }
  }
  foreach child $balance_children($node) {
    if {[balance_span $child]} {
      lappend times $balance_low($child) $balance_high($child)
    }
  }
  if {[llength $times] == 0} {
    return 0
  }
  set balance_low($node) [tcl::mathfunc::min {*}$times]
  set balance_high($node) [tcl::mathfunc::max {*}$times]
  return 1
}

proc balance_spread {roots} {
  global balance_arrival balance_group
  set times [lsort -real [lmap name [array names balance_arrival] {set balance_arrival($name)}]]
  set count [llength $times]
  set summary [list [lindex $times 0] [lindex $times [expr {$count / 100}]] \
    [lindex $times [expr {$count - 1 - $count / 100}]] [lindex $times end]]
  set groups {}
  foreach root $roots {
    lappend groups g$balance_group($root) [format %.1f..%.1f $::balance_low($root) $::balance_high($root)]
  }
  return [list $summary $groups]
}

# One size up or down the ladder, or "" at its end.
proc balance_resized {master step} {
  global balance_ladder balance_gate_ladder
  if {![regexp {^((?:BUF|ICG)x[0-9]+f?)_(.*)$} $master -> size suffix]} {
    return ""
  }
  set ladder [expr {[string match ICG* $size] ? $balance_gate_ladder : $balance_ladder}]
  set index [lsearch -exact $ladder $size]
  if {$index < 0} {
    return ""
  }
  set next [lindex $ladder [expr {$index + $step}]]
  if {$next eq "" || $index + $step < 0} {
    return ""
  }
  return ${next}_$suffix
}

# The nodes to size in this round, top down: {instance master size step}.
# A node whose last sizing moved its clock pins the wrong way is not sized
# again.
proc balance_choose {node middle half changes} {
  global balance_children balance_low balance_high balance_frozen balance_sign balance_margin
  upvar $changes chosen
  if {![info exists balance_low($node)]} {
    return
  }
  set master [[[[ord::get_db_block] findInst $node] getMaster] getName]
  set step 0
  if {[info exists balance_frozen($node)]} {
  } elseif {$balance_high($node) > $middle + $half && $balance_low($node) > $middle - $half + $balance_margin} {
    set step 1
  } elseif {$balance_low($node) < $middle - $half && $balance_high($node) < $middle + $half - $balance_margin} {
    set step -1
  }
  if {[info exists balance_sign($node)]} {
    set step [expr {$step * $balance_sign($node)}]
  }
  if {$step != 0} {
    set resized [balance_resized $master $step]
    if {$resized ne ""} {
      lappend chosen [list $node $master $resized $step]
      return
    }
  }
  foreach child $balance_children($node) {
    balance_choose $child $middle $half chosen
  }
}

proc balance_clock_trees {extract_args} {
  global balance_half_window balance_rounds balance_arrival balance_low balance_high balance_frozen balance_sign
  array unset balance_frozen
  array unset balance_sign
  set reverts {}
  set roots [balance_tree]
  balance_measure
  foreach root $roots {
    balance_span $root
  }
  lassign [balance_spread $roots] summary groups
  set spread [expr {[lindex $summary 3] - [lindex $summary 0]}]
  puts [format "CLOCK balance start: clk at SS %.1f to %.1f ps (%.1f), groups %s" \
    [lindex $summary 0] [lindex $summary 3] $spread $groups]
  follow_edits
  set sized 0
  set masters [dict create]
  set best_masters [dict create]
  set best_spread $spread
  set originals [dict create]
  foreach name [array names ::balance_parent] {
    dict set originals $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set middle [expr {([lindex $summary 1] + [lindex $summary 2]) / 2.0}]
    foreach change $reverts {
      lassign $change node from to
      replace_cell $node $from
      dict set masters $node $from
      puts "CLOCK   $node back to $from"
    }
    set reverted [llength $reverts]
    set reverts {}
    set chosen {}
    foreach root $roots {
      foreach child $::balance_children($root) {
        balance_choose $child $middle $balance_half_window chosen
      }
    }
    if {[llength $chosen] == 0 && $reverted == 0} {
      break
    }
    set before {}
    foreach change $chosen {
      lassign $change node from to step
      lappend before [list $balance_low($node) $balance_high($node)]
      if {[catch {replace_cell $node $to} message]} { puts "CLOCK balance: $node stays $from: $message" }
    }
    follow_edits -detailed -extract_args $extract_args
    balance_measure
    array unset balance_low
    array unset balance_high
    foreach root $roots {
      balance_span $root
    }
    foreach change $chosen old $before {
      lassign $change node from to step
      lassign $old low high
      set moved [expr {($balance_low($node) + $balance_high($node) - $low - $high) / 2.0}]
      puts [format "CLOCK   %s %s -> %s: %.1f..%.1f -> %.1f..%.1f" $node $from $to $low $high \
        $balance_low($node) $balance_high($node)]
      # A step up the ladder is meant to make the node earlier. Where it made
      # it later, as a lighter buffer under a weak clock gate can, the step
      # is taken back and the node is stepped the other way from then on;
      # where that fails too, it is left.
      set sign [expr {[info exists balance_sign($node)] ? $balance_sign($node) : 1}]
      if {$moved * $step * $sign > 0.5} {
        lappend reverts $change
        if {$sign < 0} {
          set balance_frozen($node) 1
        } else {
          set balance_sign($node) -1
        }
      }
    }
    set previous $spread
    lassign [balance_spread $roots] summary groups
    set spread [expr {[lindex $summary 3] - [lindex $summary 0]}]
    puts [format "CLOCK balance round %d: %d buffers sized, clk at SS %.1f to %.1f ps (%.1f), groups %s" \
      $round [llength $chosen] [lindex $summary 0] [lindex $summary 3] $spread $groups]
    incr sized [llength $chosen]
    foreach change $chosen {
      lassign $change node from to
      dict set masters $node $to
    }
    if {$spread < $best_spread} {
      set best_spread $spread
      set best_masters $masters
    }
  }
  # The best round's sizes are kept.
  set restored 0
  dict for {node master} $masters {
    set best [expr {[dict exists $best_masters $node] ? [dict get $best_masters $node] : [dict get $originals $node]}]
    if {$best ne $master} {
      replace_cell $node $best
      incr restored
    }
  }
  if {$restored > 0} {
    follow_edits -detailed -extract_args $extract_args
    puts "CLOCK balance: $restored buffers back to the best round's sizes, [format %.1f $best_spread] ps"
  }
  global_route -end_incremental
  puts "CLOCK balance: $sized sizings kept"
  # The earliest and latest clock pins, with the cells above them.
  balance_measure
  set ranked [lsort -real -stride 2 -index 1 [array get balance_arrival]]
  foreach {pin ps} [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
    set chain {}
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set node ""
    foreach candidate [array names ::balance_pins] {
      if {[lsearch -exact $::balance_pins($candidate) $pin] >= 0} {
        set node $candidate
        break
      }
    }
    while {$node ne ""} {
      lappend chain [regsub {_ASAP7_75t_R$} [[[[ord::get_db_block] findInst $node] getMaster] getName] ""]
      set node $::balance_parent($node)
    }
    puts [format "CLOCK   %.1f %s < %s" $ps $pin [join $chain " < "]]
  }
}

set eco_extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$eco_extract_args -for_timing
balance_clock_trees $eco_extract_args

# ECO ROUNDS
# Setup and hold misses left on the extracted route are repaired in place;
# each round routes only the nets it touched and extracts again. Every gain
# is taken: on the layout of the repaired strobe groups the priced repair was
# taken back at -6.1 ps on two endpoints, a camera tracker's clock gate
# enable and a memory port's awready, with 26,945 um2 of the rows free.
# The sign-off timer reads hold at FF on the media ports' input paths up to
# 8 ps below this stage's own extraction (-2.7 ps against +5.1 on freeze-11's
# first ECO), so these ends are held to 12 ps here.
set eco_hold_margin 12
repair_routed_timing -rounds 3 -all_gains -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $build_dir/reports/eco.drc.rpt]
puts "ROUTE markers left: [finish_route]"
puts "ROUTE wiring faults: [check_wiring]"

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/eco.odb

# The stage is timed on its extracted parasitics, handed to the timer with
# -for_timing. Where the extraction fails, the stage keeps its database, and
# its timing is the last round's.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing} message]} {
  puts "ROUTE no parasitics: $message"
  exit 0
}
report_stage_timing eco
puts "TIMING eco hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco.drv.rpt
