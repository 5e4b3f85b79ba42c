set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M7 STRAP CENTRES
proc m7_centres {} {
  set centres {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return [lsort -unique -integer $centres]
}
set routed_centres [m7_centres]

# GRID WITH DENSE M7
# The grid is built again with M7 at half the pitch; every other layer comes
# out as before.
set m7_strap $dense_m7_strap
pdngen -ripup
source [file join [file dirname [info script]] pdn.tcl]

# The new M7 straps stay only over the register files, clipped to the macro
# row, with their vias to M6 and M8 there, so that few routed nets cross them.
set columns {}
foreach column $dense_m7_columns {
  lappend columns [lmap edge $column {expr {round($edge * $dbu)}}]
}
lassign [lmap edge $dense_m7_rows {expr {round($edge * $dbu)}}] row_low row_high
proc in_columns {x} {
  foreach column $::columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
      return 1
    }
  }
  return 0
}
set new_centres {}
foreach x [m7_centres] {
  if {[lsearch -exact -integer $routed_centres $x] < 0} {
    lappend new_centres $x
  }
}
set kept {}
set removed_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] ne "M7" || [lsearch -exact -integer $new_centres $x] < 0} {
          continue
        }
        set layer [$box getTechLayer]
        set x_low [$box xMin]
        set x_high [$box xMax]
        odb::dbSBox_destroy $box
        if {[in_columns $x]} {
          odb::dbSBox_create $swire $layer $x_low $row_low $x_high $row_high STRIPE
          lappend kept [list $net $x_low $row_low $x_high $row_high]
        }
      } else {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq "" || ![regexp {^via[67]_} [$via getName]]} {
          continue
        }
        set on_new 0
        foreach centre $new_centres {
          if {abs($x - $centre) < 10} {
            set on_new 1
            break
          }
        }
        if {$on_new && !([in_columns $x] && $y >= $row_low && $y <= $row_high)} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      }
    }
  }
}
puts "STRAPS [llength $kept] M7 straps added of [llength $new_centres], $removed_vias vias taken off with the rest"

set stream [open $build_dir/straps_added.txt w]
foreach strap $kept {
  puts $stream [join $strap " "]
}
close $stream
write_db $build_dir/straps_grid.odb
write_def $build_dir/straps_grid.def
