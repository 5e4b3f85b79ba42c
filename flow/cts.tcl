source [file join [file dirname [info script]] setup.tcl]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins come off before the tree and go on
# the nearest leaf of their own group's register tree after it.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend detached [list $iterm [[$iterm getNet] getName]]
          $iterm disconnect
        }
      }
    }
  }
  return $detached
}

# Leaf nets of a tree: those reached from the root through tree buffers only
# that drive register clock pins. Nets behind clock gates are left out.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Each memory clock pin goes to the leaf nearest to it, but not onto the
# leaf's own net: the tree sized that leaf's buffer for its registers, and a
# memory clock pin loads about 25 fF, as much as forty registers. In
# freeze-3 a BUFx4 leaf with two such pins and eight registers had 56 fF and
# a slew of 230 ps at SS, and its registers arrived 80 ps after their group's
# mean (make clock-report). Each memory clock pin now has a buffer of its
# own, the tree's strongest, beside the pin and fed from the net that feeds
# the nearest leaf buffer, so that it arrives with that leaf's registers.
proc attach_macro_clocks {detached} {
  global cts_root_buffer cts_buffers
  set feeds [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  set index 0
  foreach pair $detached {
    lassign $pair iterm root_name
    if {![dict exists $leaves $root_name]} {
      dict set leaves $root_name [tree_leaves [$block findNet $root_name]]
    }
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 0
    foreach leaf [dict get $leaves $root_name] {
      lassign [net_driver_xy $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent NULL
    if {$best ne "NULL"} {
      foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal] && [string match BUF* [[[$leaf_iterm getInst] getMaster] getName]]} {
          set parent [[[$leaf_iterm getInst] findITerm A] getNet]
        }
      }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$parent eq "NULL"} {
      # No leaf buffer: the pin goes on the root itself.
      $iterm connect [$block findNet $root_name]
      puts "CTS $pin_name on $root_name"
      continue
    }
    set name memory_clock_buffer_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set feeds [$parent getName] 1
    puts [format "CTS %s on %s, fed from %s beside %s (%.1f um from the pin)" $pin_name $name [$parent getName] \
      [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
  }

  # The tree sized the drivers of these nets without the memory buffers. In
  # freeze-10 the four register files of the first reorder buffer hung on one
  # leaf-level BUFx6f that also fed a clock gate and two leaves, and arrived
  # last in their group behind their own BUFx16f. A weaker driver of such a
  # net becomes the root buffer.
  set root_rank [lsearch -exact $cts_buffers $cts_root_buffer]
  foreach name [dict keys $feeds] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master] && [lsearch -exact $cts_buffers $master] < $root_rank} {
        $driver swapMaster [[ord::get_db] findMaster $cts_root_buffer]
        puts "CTS [$driver getName] $master -> $cts_root_buffer for the memory buffers on $name"
      }
    }
  }
}

# CHAIN ORDER
# A link between flops on different leaves of the tree needs hold cells in
# shift, and one between different clock gates most of all. Each chain keeps
# its flops, ends and strip order, but the flops of one leaf net now follow
# each other, leaves in the order in which the chain first meets them.
proc next_scan_flop {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && $parity == 0} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set flip [string match INV* [[$inst getMaster] getName]]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$parity ^ $flip}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set flop [next_scan_flop [[[$block findInst scan_in_gate_$chain] findITerm Y] getNet]]
  while {$flop ne "NULL" && [llength $flops] < 100000} {
    lappend flops $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  return $flops
}

proc order_chains_by_leaf {} {
  global scan_in_port
  set block [ord::get_db_block]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match ${scan_in_port}\\\[* [$bterm getName]]} {
      incr chains
    }
  }
  set before 0
  set after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_flops $chain]
    set leaves [dict create]
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $flop
      if {$leaf ne $previous} {
        incr before
      }
      set previous $leaf
    }
    incr after [dict size $leaves]
    set net [[[$block findInst scan_in_gate_$chain] findITerm Y] getNet]
    dict for {leaf members} $leaves {
      foreach flop $members {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
      }
    }
    set gate [$block findInst scan_out_gate_$chain]
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $net
  }
  set removed [remove_unloaded_buffers]
  puts "CTS chains ordered by leaf: $before leaf changes along $chains chains, now $after; $removed buffers left unloaded went"
}

proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set loaded 1
          }
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# GROUP CLOCK ROOTS
# Placement leaves the group clock muxes beside the test clock pins in the
# south-west corner, so the far groups' trees would start with a trunk across
# the die and come out deeper than the near ones, which then differ by corner.
# Each mux moves to the middle of its own group's sinks before the tree.
proc centre_group_muxes {} {
  global scan_group_driver
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp $scan_group_driver [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink getInst] eq $inst} {
          continue
        }
        set box [[$sink getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      puts [format "CTS %s to (%.1f, %.1f) um, the middle of %d sinks" [$inst getName] \
        [expr {$sum_x / $count / [$block getDbUnitsPerMicron]}] [expr {$sum_y / $count / [$block getDbUnitsPerMicron]}] $count]
    }
  }
}

centre_group_muxes
set_placement_padding -global -right $legalize_padding_sites
detailed_placement
set macro_clock_pins [detach_macro_clocks]
puts "CTS [llength $macro_clock_pins] memory clock pins taken off the tree"

# The tree builder delays the test clock's own registers by about 700 ps to
# meet the latency of the shift trees behind the phase registers, though no
# path joins them. The test reset synchronizer, which test_rst_n reaches, then
# lies about 190 ps at SS from the mean arrival of the test clock, past the
# port window of 5% of its period. Every register of the phase generator
# moves onto the leaf of the first phase register, and the buffers left
# without a load are removed.
proc join_test_clock_leaf {} {
  set block [ord::get_db_block]
  set leaf NULL
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {![string match u_test_clocks.* [$inst getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lappend registers $clock
    if {[regexp {^u_test_clocks\.phase_q\W+0\W} [$inst getName]]} {
      set leaf [$clock getNet]
    }
  }
  if {$leaf eq "NULL"} {
    error "join_test_clock_leaf: no clock net at the first phase register"
  }
  foreach clock $registers {
    if {[$clock getNet] ne $leaf} {
      $clock disconnect
      $clock connect $leaf
    }
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_*test_clk* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 1} {
        continue
      }
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "CTS [llength $registers] test clock registers on [$leaf getName], $removed buffers removed"
}

# CLOCK TREES
# Each group clock mux is the root of its own tree and is not copied. The
# tree wires are estimated on M5, which the clock nets use.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -no_gate_clones
join_test_clock_leaf
attach_macro_clocks $macro_clock_pins
order_chains_by_leaf
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts.skew.rpt
report_stage_timing cts_tree

# The port budgets count from the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
# Hold waits for global route: repaired here on placement estimates, it put
# about 650 um2 of hold buffers into freeze-11's tree stage, and the layout
# ended 0.26 points over the utilization budget.
set_placement_padding -global -right $legalize_padding_sites
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing cts
report_clock_skew >> $build_dir/reports/cts.skew.rpt
puts "TIMING cts hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/cts.hold.rpt
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
