# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Sum the cell and macro areas, counting every flop as its scan twin
set swap_area {}
foreach {plain scan} $scan_swap {
  set master [$db findMaster $scan]
  dict set swap_area $plain [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [$inst getName] $inst
  } elseif {[dict exists $swap_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $swap_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: netlist cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
if {[info exists ::env(FLOW_CELL_AREA)] && $::env(FLOW_CELL_AREA) ne ""} {
  set cell_area $::env(FLOW_CELL_AREA)
  puts "floorplan: core sized for [format %.1f $cell_area] um2 of cells given by FLOW_CELL_AREA"
}

# Size the core from the utilization and the aspect ratio, unless the outline is frozen
if {[llength $core_rows_sites] == 2} {
  lassign $core_rows_sites rows sites
  puts "floorplan: outline frozen at $rows rows of $sites sites"
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set rows [expr {2 * round(sqrt($core_area / $core_aspect) / $row_height / 2)}]
  set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells and macros fill %.2f%% of the core" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height $core_width $core_height $rows $sites]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macro row's width and the bay that takes the rest
set fixed_width 0.0
foreach {name orient gap} $macro_row {
  if {![dict exists $macros $name]} {
    error "floorplan: macro $name is not in the netlist"
  }
  set master [[dict get $macros $name] getMaster]
  set fixed_width [expr {$fixed_width + [$master getWidth] / double($dbu)}]
  if {$gap eq "channel"} {
    set fixed_width [expr {$fixed_width + $macro_channel}]
  }
}
if {[dict size $macros] != [llength $macro_row] / 3} {
  error "floorplan: the netlist has [dict size $macros] macros, the plan [expr {[llength $macro_row] / 3}]"
}
set bay [expr {floor(($core_width - $fixed_width) / $site_width) * $site_width}]
if {$bay < $bay_min_width} {
  error "floorplan: the bay between the residual banks and u_roots is $bay um, under $bay_min_width"
}
puts "floorplan: macro row [format %.2f $fixed_width] um, bay [format %.2f $bay] um"

# Place the macros flush with the north edge, pins on the M4 tracks
set core_top [expr {$core_margin + $core_height}]
set x $core_margin
set channels {}
set west_height 0.0
foreach {name orient gap} $macro_row {
  set inst [dict get $macros $name]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$gap eq "channel"} {
    lappend channels [list $x [expr {$x + $macro_channel}] [expr {$core_top - min($height, $west_height)}]]
    set x [expr {$x + $macro_channel}]
  } elseif {$gap eq "bay"} {
    set x [expr {$x + $bay}]
  }
  set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-26s %-3s at %8.3f %8.3f" $name $orient $x $y]
  set x [expr {$x + $width}]
  set west_height $height
}

# Reserve the pin channels for hold buffers
# Each channel is filled to half at most, so that hold repair finds room beside the pins. The
# blockage stops short of the row ends, where the end caps stand fixed.
set endcap_width [expr {[[$db findMaster $tap_cell] getWidth] / double($dbu)}]
foreach channel $channels {
  lassign $channel left right bottom
  set inset [expr {$macro_halo + 2 * $endcap_width}]
  set blockage [odb::dbBlockage_create $block [expr {round(($left + $inset) * $dbu)}] \
    [expr {round($bottom * $dbu)}] [expr {round(($right - $inset) * $dbu)}] \
    [expr {round($core_top * $dbu)}]]
  $blockage setMaxDensity $channel_max_density
}

# Cut the rows around the macros and place the taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the rails and the M9 straps with via stacks down to M2
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# Add the M8 straps as a grid of their own
# In the rails' grid, M8 runs parallel to the M2 rails, so the grid builder takes every row for
# an unconnected channel and stops. Each strap lies centred on a rail of its own net and is
# narrow enough that the other net's stacks from the rails to M9 pass beside it; 1.6 um straps
# covered six rails and shorted the stacks of the other net.
define_pdn_grid -name mesh -voltage_domains Core
add_pdn_stripe -grid mesh -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $strap_spacing -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9}

# Join the macros' M4 supply pins to the M9 straps above them
# The macro grids take no halo: with one, a strap at the joint of two abutting macros lost its
# stacks to the neighbour's halo, and that macro's supply stayed open.
define_pdn_grid -name macros -voltage_domains Core -macro -default -halo 0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
file delete $out/failed_vias.txt
pdngen -failed_via_report $out/failed_vias.txt

# Take out the mesh's own vias to M9
# The stacks of the rails under each strap already join it to M9, and the mesh's vias on the
# same spots doubled their V8 cuts (R19). The grid builder drops straps without vias as
# floating, so these vias are taken out after it.
set strap_height [expr {round($strap_width * $dbu)}]
foreach net_name {VDD VSS} {
  set stacks {}
  set mesh_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach via_box [$box getViaBoxes] {
        if {[[$via_box getTechLayer] getName] ne "M8"} {
          continue
        }
        if {[$via_box getDY] == $strap_height} {
          lappend mesh_vias $box
        } else {
          dict lappend stacks [expr {[$box xMin] / 1000}] $box
        }
        break
      }
    }
  }
  set removed 0
  foreach box $mesh_vias {
    set covered 0
    foreach key [list [expr {[$box xMin] / 1000 - 1}] [expr {[$box xMin] / 1000}] [expr {[$box xMin] / 1000 + 1}]] {
      foreach stack [expr {[dict exists $stacks $key] ? [dict get $stacks $key] : {}}] {
        if {[$stack xMin] < [$box xMax] && [$stack xMax] > [$box xMin] \
            && [$stack yMin] < [$box yMax] && [$stack yMax] > [$box yMin]} {
          set covered 1
          break
        }
      }
      if {$covered} {
        break
      }
    }
    if {$covered} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "floorplan: $net_name, $removed of [llength $mesh_vias] mesh vias to M9 taken out over the rails' stacks"
}

# Stop on a supply net that the grid leaves unconnected
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Place the pins by edge, the west and east ones below the macros
proc port_names {patterns {except {}}} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name ni $except} {
      lappend names $name
    }
  }
  return $names
}
set bottom_west [expr {[[[dict get $macros u_residual0.u_ram] getBBox] yMin] / double($dbu) - 2 * $macro_halo}]
set bottom_east [expr {[[[dict get $macros u_profile.u_ram] getBBox] yMin] / double($dbu) - 2 * $macro_halo}]
set low [expr {$core_margin + 2}]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:$low-$bottom_west
set_io_pin_constraint -pin_names [port_names $pins_east] -region right:$low-$bottom_east
set_io_pin_constraint -pin_names [port_names $pins_south_centre] \
  -region bottom:[expr {$centre - 6}]-[expr {$centre + 6}]
set_io_pin_constraint -pin_names [port_names $pins_south [port_names $pins_south_centre]] \
  -region bottom:$low-[expr {$die_width - $low}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $low -write_pin_placement $out/pins.tcl

# Write the checkpoint
report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: wrote $out/floorplan.odb"
