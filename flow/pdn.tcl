# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -starts_with POWER
}

# M8 and M9 carry interleaved VDD and VSS straps. A pair is centred under
# every bump row and column, so each bump's pad lands on straps of its net.
# The grid's offset places a strap's centre line.
set top_strap_spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}]
proc top_strap_offset {die_low core_low} {
  global bump_pitch top_strap_pitch
  set first [expr {$die_low + $bump_pitch / 2.0 - $top_strap_pitch / 4.0 - $core_low}]
  return [expr {fmod(fmod($first, $top_strap_pitch) + $top_strap_pitch, $top_strap_pitch)}]
}
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch \
  -offset [top_strap_offset $die_ly $core_ly] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch \
  -offset [top_strap_offset $die_lx $core_lx] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width; M5 straps over each
# macro join them to the core's M6.
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap width] -spacing [dict get $macro_strap spacing] \
  -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset] -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The router's own figures stop on M8 and M9, which the platform leaves
# without resistance.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
