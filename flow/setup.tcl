source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
file mkdir $build_dir/reports
set_thread_count $thread_count

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
# Setup is repaired at SS and hold at FF in one session. The macros have a
# typical view only, which both corners read.
define_corners {*}[dict keys $timing_corners]
dict for {corner process} $timing_corners {
  foreach flavor $library_flavors {
    foreach group $library_groups {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor $process]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# DESIGN
if {[info exists ::env(PNR_DB)]} {
  read_db $::env(PNR_DB)
} else {
  read_verilog $::env(PNR_NETLIST)
  link_design $design_top
}

# CONSTRAINTS
read_sdc $::env(PNR_SDC)
set_timing_derate -late $ocv_late
set_timing_derate -early $ocv_early
foreach master $macro_masters {
  set_timing_derate -late $macro_late_derate -cell_delay [get_lib_cells */$master]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Hold repair, with the hold buffers free for it alone. Ends that already
# meet the margin get no padding beyond it: in freeze-10 the repair at global
# route put 4,544 hold buffers on 931 failing ends.
proc repair_hold {margin} {
  global hold_cells dont_use_cells hold_setup_margin
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin -hold_missed_only
  set_dont_use $dont_use_cells
}

# The flow's constraints leave test_mode and scan_en free, so the core clock
# also times paths from them that no mode has; the register-to-register
# figures are reported beside the totals.
proc report_stage_timing {stage} {
  global build_dir
  set report $build_dir/reports/$stage.timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} -digits 1 >> $report
  set registers $build_dir/reports/$stage.registers.rpt
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 \
    -format full_clock -fields {fanout capacitance} -digits 1 > $registers
  puts "TIMING $stage register to register"
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -digits 1
  puts "TIMING $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
