source [file join [file dirname [info script]] setup.tcl]

# CLOCK NETS
# The group clocks and the clock gates' outputs wait for the clock tree, so
# the repairs in placement leave them unbuffered.
proc hold_clock_nets {hold} {
  global scan_group_driver
  set block [ord::get_db_block]
  set clock_nets {}
  foreach inst [$block getInsts] {
    if {[regexp $scan_group_driver [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend clock_nets [$iterm getNet]
        }
      }
    }
  }
  for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    foreach iterm [[lindex $clock_nets $index] getITerms] {
      set gate_output [[$iterm getInst] findITerm GCLK]
      if {[[$iterm getMTerm] getName] eq "CLK" && $gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
        lappend clock_nets [$gate_output getNet]
      }
    }
  }
  foreach net $clock_nets {
    $net setDoNotTouch $hold
  }
  return [llength $clock_nets]
}
puts "CLOCK [hold_clock_nets 1] clock nets held until the tree"

# PIN CHANNELS
# The macros' pins draw their logic into the channels between the pairs, so
# global placement is capped there to keep every region under the density
# limit. The caps are taken off before legalization, which would count the
# taps under them as misplaced.
proc cap_pin_channels {} {
  global macro_channel_density macro_min_channel macro_channel_mouth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set caps {}
  foreach west $boxes {
    set nearest ""
    foreach east $boxes {
      if {$east ne $west && [$east xMin] >= [$west xMax] && [$east yMin] < [$west yMax] && [$west yMin] < [$east yMax]
          && ($nearest eq "" || [$east xMin] < [$nearest xMin])} {
        set nearest $east
      }
    }
    if {$nearest eq "" || [$nearest xMin] == [$west xMax] || [$nearest xMin] - [$west xMax] > 2 * $macro_min_channel * $dbu} {
      continue
    }
    set low [expr {max([$west yMin], [$nearest yMin])}]
    set high [expr {min([$west yMax], [$nearest yMax]) + int($macro_channel_mouth * $dbu)}]
    set region [lmap value [list [$west xMax] $low [$nearest xMin] $high] {expr {$value / double($dbu)}}]
    lappend caps [create_blockage -region $region -max_density $macro_channel_density]
  }

  # Where a register file abuts a taller RAM, the step above the register
  # file is a pocket that fills in the same way.
  foreach short $boxes {
    foreach tall $boxes {
      if {[$tall yMax] <= [$short yMax] || ([$tall xMax] != [$short xMin] && [$tall xMin] != [$short xMax])} {
        continue
      }
      set region [lmap value [list [$short xMin] [$short yMax] [$short xMax] [$tall yMax]] {expr {$value / double($dbu)}}]
      lappend caps [create_blockage -region $region -max_density $macro_channel_density]
    }
  }
  puts "PLACE [llength $caps] pin channels and pockets capped at $macro_channel_density %"
  return $caps
}

# GLOBAL PLACEMENT
# The first pass places the swapped flops; the chains follow from it.
set channel_caps [cap_pin_channels]
global_placement -timing_driven -virtual_cts -density $place_density -overflow $place_overflow -random_seed $place_seed \
  -routability_max_density $place_max_density
estimate_parasitics -placement
report_stage_timing global_place_unstitched

hold_clock_nets 0
source [file join [file dirname [info script]] scan_stitch.tcl]
hold_clock_nets 1

# A second, incremental pass places and sizes the chains and the scan enable
# tree with the rest. Flops that it pushes over a group boundary take the
# clock of the group they lie in, and the copied clock gates get their
# supply pins.
global_placement -incremental -timing_driven -density $place_density -overflow $place_overflow -random_seed $place_seed \
  -routability_max_density $place_max_density
regroup_strays
global_connect
foreach cap $channel_caps {
  odb::dbBlockage_destroy $cap
}
estimate_parasitics -placement
report_stage_timing global_place

# DETAILED PLACEMENT
# Legalization packs cells tighter than global placement's bins; two sites of
# padding on each cell keeps every 10 um region at or under the 60% cap.
set_placement_padding -global -right $legalize_padding_sites
repair_design
legalize_in_groups
improve_placement
legalize_in_groups

# The chains are stitched again in the final order of the flops, so that
# each link runs to a neighbour.
lassign [stitch_chains] shortest longest
puts "SCAN chains stitched again: $shortest to $longest flops"

# PORT BUFFERS
# Every port that switches meets a buffer beside its pin, so that the load
# seen from outside and the drive into the pad ring are those of one cell
# (the electrical check of the sign-off run of freeze-2 found 883 ports
# that met logic directly). The clock ports keep their tree roots. The
# buffers go in after the last stitch, which reconnects the scan ports'
# gates, and are legalized with the rest below.
buffer_ports -inputs -outputs
repair_design
legalize_in_groups 1
check_placement
estimate_parasitics -placement
report_stage_timing place
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place.drv.rpt

hold_clock_nets 0
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# CONGESTION
puts "CONGESTION routes clean: [check_routability -allow_congestion -report_file $build_dir/reports/place.congestion.rpt]"
