# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins without the supply mesh
set resolution 0.1
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
  set resolution $::env(FLOW_PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(FLOW_PICTURE)
puts "picture: wrote $::env(FLOW_PICTURE)"
