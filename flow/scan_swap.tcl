# SCAN FLOPS
# Each plain flop takes its scan twin of the same drive and threshold. The
# twin keeps QN, so the function is unchanged; SI and SE are joined at the
# stitch. Synchronizers and the phase generator stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept {}
set unknown [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base flavor]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    dict incr unknown $master_name
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavor]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
puts "SCAN swapped $swapped flops, kept [llength $kept] plain"
set report [open $build_dir/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name $kept {
  puts $report "kept $name"
}
dict for {master count} $unknown {
  puts "WARNING: $count flops of $master have no scan twin"
  puts $report "no_twin $master $count"
}
close $report
