source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_DIR)
set stage place
if {[info exists ::env(PNR_IMAGE_STAGE)]} {
  set stage $::env(PNR_IMAGE_STAGE)
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/$stage.def

# PICTURES
# One of the cells and macros without the grid, one of the grid's top layers.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png
set shown {-display_option {Nets/Power true} -display_option {Nets/Ground true}}
foreach layer {M8 M9 V8} {
  lappend shown -display_option [list Layers/$layer true]
}
save_image -resolution 0.2 {*}$shown $build_dir/$stage.grid.png
