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
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $rail_stack_columns

# Add the M8 straps as a grid of their own
# In the rails' grid, M8 runs parallel to the M2 rails, so the grid builder takes every row for
# an unconnected channel and stops. Each strap lies centred on a rail of its own net and is
# narrow enough that the other net's stacks from the rails to M9 pass beside it; 1.6 um straps
# covered six rails and shorted the stacks of the other net.
define_pdn_grid -name mesh -voltage_domains Core
add_pdn_stripe -grid mesh -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $strap_spacing -extend_to_boundary
# The power-grid solver splits a via of more than eight columns into off-centre nodes and then
# joins the strap's nodes out of order, which put 100 mV on a memory fed past such a via (S5).
add_pdn_connect -grid mesh -layers {M8 M9} -max_columns $stack_columns

# Join the macros' M4 supply pins to the M9 straps above them
# The macro grids take no halo: with one, a strap at the joint of two abutting macros lost its
# stacks to the neighbour's halo, and that macro's supply stayed open.
define_pdn_grid -name macros -voltage_domains Core -macro -default -halo 0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
file delete $out/failed_vias.txt
pdngen -failed_via_report $out/failed_vias.txt

# Widen the M5 pads of the stacks whose width is an even multiple of M5's minimum width
# M5 may not be 48, 96, ... 480 nm wide along the rows (rule M5.W.3). A stack into a memory pin
# with five cuts in V4 has an M5 pad of 336 nm, and the grid builder's fill over it is as wide
# (second DRC draw on R94: 16 markers at u_ifft.u_delay256). Such a pad gets a fill 24 nm wider,
# an odd multiple.
set m5 [[$db getTech] findLayer M5]
set m5_step [expr {round(0.024 * $dbu)}]
set widened 0
foreach net_name {VDD VSS} {
  set spots [dict create]
  set fills [dict create]
  set net_swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        set via_boxes [expr {$via ne "NULL" && $via ne "" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
        foreach via_box $via_boxes {
          if {[$via_box getTechLayer] eq $m5} {
            dict lappend spots "$x $y" [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m5 && [$box getWireShapeType] eq "DRCFILL"} {
        set key "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        dict lappend fills $key $box
        dict lappend spots $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {key shapes} $spots {
    lassign [lindex $shapes 0] x0 y0 x1 y1
    foreach shape $shapes {
      lassign $shape a0 b0 a1 b1
      set x0 [expr {min($x0, $a0)}]
      set y0 [expr {min($y0, $b0)}]
      set x1 [expr {max($x1, $a1)}]
      set y1 [expr {max($y1, $b1)}]
    }
    set width [expr {$x1 - $x0}]
    if {$width % (2 * $m5_step) != 0 || $width > 20 * $m5_step} {
      continue
    }
    if {[dict exists $fills $key]} {
      foreach box [dict get $fills $key] {
        odb::dbSBox_destroy $box
      }
    }
    odb::dbSBox_create $net_swire $m5 [expr {$x0 - $m5_step / 2}] $y0 [expr {$x1 + $m5_step / 2}] $y1 DRCFILL
    incr widened
  }
}
puts "floorplan: $widened M5 stack pads widened to an odd multiple of the minimum width"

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

# Bridge the memories with M8 lines
# The M8 straps stop at the macros, so a memory was fed along the one M9 strap above it, and
# the two-port memories dropped 16% (S5). Each line lies over one of the memory's own M4
# supply pins, where it covers the pin's stack to M9, and steps to a rail of its net at the
# macro edge, so that it crosses the channel beside the other net's rail stacks and ends on the
# next strap of its net there. The lines alternate between the nets, and a line is shortened or
# left out wherever it would come closer than 0.05 um to the other net. Near an edge of 80 to
# 120 nm, M8 needs 0.08 um (rule M8.S.5): a line's step overlaps the macro by 0.1 um, which
# leaves such edges at the macro's sides, and a step beside u_residual0 stood 70 nm from the
# other net's pin stack there in R94. A line keeps 0.08 um to the other net within 0.08 um of
# those joints, and to any pad of the other net with a side of 80 to 120 nm.
set line_half [expr {round($strap_width * $dbu / 2)}]
set line_clearance [expr {round(0.05 * $dbu)}]
set pad_clearance [expr {round(0.08 * $dbu)}]
set pad_side_min [expr {round(0.08 * $dbu)}]
set pad_side_max [expr {round(0.12 * $dbu)}]
set line_step [expr {round(0.1 * $dbu)}]
set line_snap [expr {round(0.04 * $dbu)}]
set line_step_max [expr {round(0.32 * $dbu)}]
# A strap counts for a line only where it reaches 0.5 um into the rows past the macro halo,
# since a strap in the halo has no rail stacks to join the line to
set strap_reach [expr {round(($macro_halo + 0.5) * $dbu)}]
set pad_half [expr {round(0.024 * $dbu)}]
set rail_origin [expr {round($core_margin * $dbu)}]
set rail_pitch [expr {round($row_height * $dbu)}]
set tech [$db getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# Clear the M8 straps from the channels between the macros
# In a channel the straps of one net run on every third rail and fence the other net's memory
# lines out: in R27 and R33 only 2 of the 15 VDD lines of u_ifft.u_delay256 crossed its
# channel. The channel's rails keep their stacks to both straps of the channel.
set macro_boxes {}
dict for {name inst} $macros {
  lappend macro_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax]]
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set cleared 0
foreach west [lrange $macro_boxes 0 end-1] east [lrange $macro_boxes 1 end] {
  set channel_left [lindex $west 2]
  set channel_right [lindex $east 0]
  if {$channel_right <= $channel_left || $channel_right - $channel_left > round(($macro_channel + 2) * $dbu)} {
    continue
  }
  set channel_bottom [expr {max([lindex $west 1], [lindex $east 1])}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDY] != round($strap_width * $dbu)} {
          continue
        }
        if {[$box xMin] >= $channel_left - $dbu / 10 && [$box xMax] <= $channel_right + $dbu / 10 \
            && [$box yMin] >= $channel_bottom} {
          odb::dbSBox_destroy $box
          incr cleared
        }
      }
    }
  }
}
puts "floorplan: $cleared M8 strap pieces cleared from the channels between the macros"

# Collect each net's M8 shapes and M9 straps
foreach net_name {VDD VSS} {
  set m8_shapes($net_name) {}
  set m9_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        set via_boxes [expr {$via ne "NULL" && $via ne "" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
        foreach via_box $via_boxes {
          if {[$via_box getTechLayer] eq $m8} {
            lappend m8_shapes($net_name) [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend m8_shapes($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX]} {
        lappend m9_straps($net_name) [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set macro_spans {}
dict for {name inst} $macros {
  lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}

dict for {name inst} $macros {
  set bbox [$inst getBBox]
  set left [$bbox xMin]
  set right [$bbox xMax]

  # List the supply pins, each with the rails of its net that a line can step to
  # A line lies on its pin unless a rail is within 0.04 um, and its channel part takes any rail
  # of its net within 0.32 um, so that the two parts overlap without a short step.
  set pin_centres(VDD) {}
  set pin_centres(VSS) {}
  set candidates {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    set parity [expr {$net_name eq "VDD" ? 1 : 0}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin_y [expr {[$bbox yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
        lappend pin_centres($net_name) $pin_y
        set index [expr {int(round(double($pin_y - $rail_origin) / $rail_pitch))}]
        set segment $pin_y
        set rails {}
        foreach offset {0 -1 1 -2 2} {
          set candidate_index [expr {$index + $offset}]
          if {$candidate_index % 2 != $parity} {
            continue
          }
          set rail_y [expr {$rail_origin + $rail_pitch * $candidate_index}]
          if {abs($rail_y - $pin_y) < $line_snap} {
            set segment $rail_y
          }
          lappend rails $rail_y
        }
        set steps {}
        foreach rail_y $rails {
          set step [expr {abs($rail_y - $segment)}]
          if {$step < $line_step_max && ($step == 0 || $step >= $line_snap)} {
            lappend steps $rail_y
          }
        }
        lappend candidates [list $segment $steps $net_name]
      }
    }
  }

  # Find the macros' neighbours, which no line crosses
  set west_limit 0
  set east_limit [$block getDieArea]
  set east_limit [$east_limit xMax]
  foreach span $macro_spans {
    lassign $span span_left span_right
    if {$span_right <= $left && $span_right > $west_limit} {
      set west_limit $span_right
    }
    if {$span_left >= $right && $span_left < $east_limit} {
      set east_limit $span_left
    }
  }

  # Place the lines from south to north, one net after the other
  set last ""
  set placed 0
  foreach candidate [lsort -index 0 -integer $candidates] {
    lassign $candidate segment steps net_name
    if {$net_name eq $last} {
      continue
    }
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set fits 1
    foreach other_y $pin_centres($other) {
      if {abs($other_y - $segment) < $line_half + $pad_half + $line_clearance} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }

    # Try each rail for the channel parts and keep the longest line
    set chosen ""
    foreach rail $steps {
      set fits 1

      # Reach the next strap of the net in the channel on each side
      set x0 $left
      set x1 $right
      foreach strap $m9_straps($net_name) {
        lassign $strap strap_left strap_right
        set strap_centre [expr {($strap_left + $strap_right) / 2}]
        if {$strap_centre <= $left && $strap_left <= $left - $strap_reach && $strap_centre >= $west_limit \
            && ($x0 == $left || $strap_left > $x0)} {
          set x0 $strap_left
        }
        if {$strap_centre >= $right && $strap_right >= $right + $strap_reach && $strap_centre <= $east_limit \
            && ($x1 == $right || $strap_right < $x1)} {
          set x1 $strap_right
        }
      }

      # Keep clear of the other net
      foreach shape $m8_shapes($other) {
        lassign $shape a0 b0 a1 b1
        set clearance $line_clearance
        foreach side [list [expr {$a1 - $a0}] [expr {$b1 - $b0}]] {
          if {$side >= $pad_side_min && $side < $pad_side_max} {
            set clearance $pad_clearance
          }
        }
        if {($a1 > $left - $pad_clearance && $a0 < $left + $line_step + $pad_clearance) \
            || ($a1 > $right - $line_step - $pad_clearance && $a0 < $right + $pad_clearance)} {
          set clearance $pad_clearance
        }
        if {$a1 <= $x0 - $clearance || $a0 >= $x1 + $clearance} {
          continue
        }
        set near_segment [expr {$b1 > $segment - $line_half - $clearance \
          && $b0 < $segment + $line_half + $clearance \
          && $a1 > $left - $clearance && $a0 < $right + $clearance}]
        set near_rail [expr {$b1 > $rail - $line_half - $clearance && $b0 < $rail + $line_half + $clearance}]
        if {!$near_segment && !$near_rail} {
          continue
        }
        # Near the part over the macro: a shape beside the macro shortens the line, one over
        # the macro leaves the pin without a line
        if {$near_segment} {
          set centre [expr {($a0 + $a1) / 2}]
          if {$centre <= $left} {
            set x0 [expr {max($x0, $a1 + $clearance)}]
          } elseif {$centre >= $right} {
            set x1 [expr {min($x1, $a0 - $clearance)}]
          } else {
            set fits 0
            break
          }
        }
        # Near the rail of the steps: a step that reaches the shape is shortened to end short of
        # it, or left out where the shape stands within a step's length of the macro
        if {$near_rail && $x0 < $left && $a0 < $left + $line_step + $clearance && $a1 > $x0 - $clearance} {
          set x0 [expr {$a1 + $clearance <= $left ? max($x0, $a1 + $clearance) : max($x0, $left)}]
        }
        if {$near_rail && $x1 > $right && $a1 > $right - $line_step - $clearance && $a0 < $x1 + $clearance} {
          set x1 [expr {$a0 - $clearance >= $right ? min($x1, $a0 - $clearance) : min($x1, $right)}]
        }
      }

      # Keep the edges off those of the net's own pads, which would leave short steps
      foreach shape $m8_shapes($net_name) {
        lassign $shape a0 b0 a1 b1
        if {$a1 <= $x0 || $a0 >= $x1 || $b1 - $b0 > $line_half} {
          continue
        }
        set band [expr {$a1 > $left && $a0 < $right ? $segment : $rail}]
        foreach edge [list [expr {$band - $line_half}] [expr {$band + $line_half}]] {
          foreach pad_edge [list $b0 $b1] {
            if {$pad_edge != $edge && abs($pad_edge - $edge) < $line_snap} {
              set fits 0
            }
          }
        }
      }
      if {$fits && $x1 - $x0 >= 2 * $dbu && ($chosen eq "" || $x1 - $x0 > [lindex $chosen 2] - [lindex $chosen 1])} {
        set chosen [list $rail $x0 $x1]
      }
    }
    if {$chosen eq ""} {
      continue
    }
    lassign $chosen rail x0 x1

    # Take in the net's own pads that the ends of the steps would cut, which would leave short steps
    foreach shape $m8_shapes($net_name) {
      lassign $shape a0 b0 a1 b1
      if {$b1 - $b0 > $line_half || $b1 <= $rail - $line_half || $b0 >= $rail + $line_half} {
        continue
      }
      if {$x0 < $left && $a0 < $x0 && $a1 > $x0 - $line_snap} {
        set x0 [expr {min($x0, $a0)}]
      }
      if {$x1 > $right && $a1 > $x1 && $a0 < $x1 + $line_snap} {
        set x1 [expr {max($x1, $a1)}]
      }
    }

    # Draw the line over the macro and its steps into the channels
    set boxes [list [list [expr {max($x0, $left)}] [expr {$segment - $line_half}] \
      [expr {min($x1, $right)}] [expr {$segment + $line_half}]]]
    if {$x0 < $left} {
      lappend boxes [list $x0 [expr {$rail - $line_half}] [expr {$left + $line_step}] [expr {$rail + $line_half}]]
    }
    if {$x1 > $right} {
      lappend boxes [list [expr {$right - $line_step}] [expr {$rail - $line_half}] $x1 [expr {$rail + $line_half}]]
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach box $boxes {
      odb::dbSBox_create $swire $m8 {*}$box STRIPE
      lappend m8_shapes($net_name) $box
    }
    set last $net_name
    incr placed
  }
  puts [format "floorplan: %-26s %3d M8 lines" $name $placed]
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
