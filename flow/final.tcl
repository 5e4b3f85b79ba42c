set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# FILL
# Fillers close the rows; the wires are not touched.
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $filler_masters
global_connect
check_placement
puts "ROUTE wiring faults: [check_wiring]"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_masters $build_dir/final.pg.v
