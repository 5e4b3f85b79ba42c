source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# Cell area is counted with every flop at its scan twin's size, because the
# swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {flop twin} $scan_flop_map {
    if {[string match ${flop}_* $name]} {
      set twin_master [[ord::get_db] findMaster [string map [list $flop $twin] $name]]
      if {$twin_master ne "NULL"} {
        set master $twin_master
      }
      break
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "OUTLINE cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# A trial netlist can set the die size, as PNR_OUTLINE=WIDTHxHEIGHT.
if {[info exists ::env(PNR_OUTLINE)] && $::env(PNR_OUTLINE) ne ""} {
  set outline_mode fixed
  set outline_size [split $::env(PNR_OUTLINE) x]
}
if {$outline_mode eq "utilization"} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area * $outline_aspect)}]
  set core_height [expr {$core_width / $outline_aspect}]
} else {
  lassign $outline_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}
set rows [expr {int(floor($core_height / $row_height))}]
set sites [expr {int(floor($core_width / $site_width))}]
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tapcell_master -endcap_master $tapcell_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# OUTPUT
set core [$block getCoreArea]
puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $rows $sites]
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
