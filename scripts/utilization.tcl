source [file join [file dirname [info script]] layout_libraries.tcl]

set layout $::env(LAYOUT_DEF)
set report_file $::env(LAYOUT_REPORT)
read_layout $layout

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# AREAS
array set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
array set count {cells 0 taps 0 macros 0 fill 0}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
    lappend macros $inst
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind cells
    lappend cells $inst
  }
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr count($kind)
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {100.0 * $core_utilization}]
set tolerance [expr {100.0 * $utilization_tolerance}]

# REGION DENSITY
# Standard cells over the free area of each bin, with macros and their halos
# taken out. This is reported beside the utilization and judged by the
# floorplan check.
set bins_x [expr {int(ceil(($core_ux - $core_lx) / $region_bin))}]
set bins_y [expr {int(ceil(($core_uy - $core_ly) / $region_bin))}]
proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
array set free {}
array set taken {}
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set x0 [expr {$core_lx + $i * $region_bin}]
    set y0 [expr {$core_ly + $j * $region_bin}]
    set x1 [expr {min($core_ux, $x0 + $region_bin)}]
    set y1 [expr {min($core_uy, $y0 + $region_bin)}]
    set free($i,$j) [expr {($x1 - $x0) * ($y1 - $y0)}]
    set taken($i,$j) 0.0
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
      set free($i,$j) [expr {$free($i,$j) - [overlap $x0 $y0 $x1 $y1 [expr {$mx0 - $macro_halo}] [expr {$my0 - $macro_halo}] \
        [expr {$mx1 + $macro_halo}] [expr {$my1 + $macro_halo}]]}]
    }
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
      set bx0 [expr {$core_lx + $i * $region_bin}]
      set by0 [expr {$core_ly + $j * $region_bin}]
      set taken($i,$j) [expr {$taken($i,$j) + [overlap $bx0 $by0 [expr {$bx0 + $region_bin}] [expr {$by0 + $region_bin}] $x0 $y0 $x1 $y1]}]
    }
  }
}
set peak 0.0
set peak_at {}
set over 0
foreach key [array names taken] {
  lassign [split $key ,] i j
  if {$free($key) < 0.25 * $region_bin * $region_bin} {
    continue
  }
  set density [expr {100.0 * $taken($key) / $free($key)}]
  if {$density > 100.0 * $region_density_limit} {
    incr over
  }
  if {$density > $peak} {
    set peak $density
    set peak_at [list [expr {$core_lx + $i * $region_bin}] [expr {$core_ly + $j * $region_bin}]]
  }
}

# REPORT
set lines [list "layout $layout" ""]
lappend lines [format "%-22s %8s %12s %8s" part instances "area (um2)" "of core"]
foreach kind {cells taps macros} label {"standard cells" "tap cells" "macros"} {
  lappend lines [format "%-22s %8d %12.1f %7.2f%%" $label $count($kind) $area($kind) [expr {100.0 * $area($kind) / $core_area}]]
}
lappend lines [format "%-22s %8d %12.1f %7.2f%%" "total" [expr {$count(cells) + $count(taps) + $count(macros)}] $used $utilization]
lappend lines [format "%-22s %8d %12.1f   not counted" "fill and decap" $count(fill) $area(fill)]
lappend lines ""
lappend lines [format "core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
  $core_area [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
lappend lines [format "utilization %.2f%% against the target of %.0f%% (within %.0f points)" $utilization $target $tolerance]
lappend lines [format "densest %.0f um bin %.1f%% at (%.0f, %.0f) um, %d bins over the region cap of %.0f%% (a separate figure)" \
  $region_bin $peak {*}$peak_at $over [expr {100.0 * $region_density_limit}]]
lappend lines [format "FIGURE utilization_pct %.2f" $utilization]
lappend lines [format "FIGURE region_density_peak_pct %.1f" $peak]
set failed [expr {abs($utilization - $target) > $tolerance}]
if {$failed} {
  lappend lines [format "FAIL utilization %.2f%%, more than %.0f points from %.0f%%" $utilization $tolerance $target]
} else {
  lappend lines [format "PASS utilization %.2f%%, within %.0f points of %.0f%%" $utilization $tolerance $target]
}
write_report $report_file $lines
exit $failed
