# Functional ECO 1: neighbor peaks left in the residual

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

set ::clock_tree_built 1
open_corner_checkpoint $::env(FLOW_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $out/eco_report.txt w]

# Let the global router follow every change from here on
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc say {text} {
  puts "eco: $text"
  puts $::report $text
}

# Index the registers by their RTL names
# A register's instance is its RTL name with escaped brackets and the synthesis suffix
# ($_SDFF_PP0_ and the like).
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} rtl_name]} {
    dict set registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Inverted output of a register: every flop of the design has QN only
proc register_n {name} {
  return [pin_net [register $name] QN]
}

# Find the core reset at the sequencer
# The reset tree grows from the synchronizer's QN (active high) through buffers and inverters;
# the ECO takes the net of that polarity whose driver lies nearest the sequencer.
proc reset_net_near {x y} {
  set root [pin_net [register u_core_reset_sync.stage1] QN]
  set todo [list $root 0]
  set best ""
  set best_distance 1e12
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    if {!$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output [expr {$inverted ^ [string match INV* $master]}]
        }
      }
    }
  }
  return $best
}

# Add one cell and its output net, with its inputs on the given nets
set eco_cells {}
set eco_nets {}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

proc add_cell {name master pins {output ""}} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  if {$output eq ""} {
    return $inst
  }
  set net [add_net ${name}_$output]
  [$inst findITerm $output] connect $net
  return $net
}

# Move one load pin to another net, and note both nets for rerouting
set touched_nets {}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# Sources in the sequencer and the search
set in_search_n [register_n u_sequencer.state\[5\]]
set search_done_n [register_n u_search.done]
set slot_n(0) [register_n u_sequencer.slot\[0\]]
set slot_n(1) [register_n u_sequencer.slot\[1\]]
set start_n [register_n u_sequencer.occasion_start]
set finish_n [register_n u_sequencer.occasion_done]
for {set bit 0} {$bit < 11} {incr bit} {
  set count_n($bit) [register_n u_search.peak_count\[$bit\]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set length_n($bit) [register_n u_search.u_list.list_length\[$bit\]]
}
set anchor [register u_sequencer.occasion_done]
set anchor_box [$anchor getBBox]
set reset [reset_net_near [$anchor_box xMin] [$anchor_box yMin]]
say "core reset taken from net [$reset getName]"

# Compare the peak count with the list length
# The carries of length - count - 1 run in inverted form, so that each stage takes a
# register's QN as it stands and one inverter: the last carry is low when count > length.
for {set bit 0} {$bit < 4} {incr bit} {
  set length($bit) [add_cell eco1_length_$bit INVx1_ASAP7_75t_L [list A $length_n($bit)] Y]
}
set carry_n [add_cell eco1_carry_0 OR2x2_ASAP7_75t_L [list A $count_n(0) B $length(0)] Y]
for {set bit 1} {$bit < 4} {incr bit} {
  set carry_n [add_cell eco1_carry_$bit MAJx2_ASAP7_75t_L [list A $count_n($bit) B $length($bit) C $carry_n] Y]
}
set high_low [add_cell eco1_high_0 AND4x1_ASAP7_75t_L \
  [list A $count_n(10) B $count_n(9) C $count_n(8) D $count_n(7)] Y]
set high_mid [add_cell eco1_high_1 AND3x1_ASAP7_75t_L [list A $count_n(6) B $count_n(5) C $count_n(4)] Y]
set above [add_cell eco1_above NAND3x1_ASAP7_75t_L [list A $carry_n B $high_low C $high_mid] Y]

# Set at the end of a neighbor search that left peaks
set search_end [add_cell eco1_search_end NOR2x1_ASAP7_75t_L [list A $in_search_n B $search_done_n] Y]
set left_n [add_cell eco1_left NAND3x1_ASAP7_75t_L [list A $search_end B $slot_n(1) C $above] Y]
set slot_0 [add_cell eco1_slot INVx1_ASAP7_75t_L [list A $slot_n(0)] Y]
set set_n(0) [add_cell eco1_set_0 OR2x2_ASAP7_75t_L [list A $left_n B $slot_0] Y]
set set_n(1) [add_cell eco1_set_1 OR2x2_ASAP7_75t_L [list A $left_n B $slot_n(0)] Y]

# Flag registers on the sequencer's unit clock
# Each sits next to occasion_done and takes its clock leaf and scan enable.
set clock [pin_net $anchor CLK]
set scan_enable [pin_net $anchor SE]
foreach slot {0 1} {
  set running($slot) [add_cell "u_sequencer.neighbor_left\\\[$slot\\\]\$_SDFF_PP0_" SDFHx1_ASAP7_75t_L \
    [list CLK $clock SE $scan_enable]]
  set last($slot) [add_cell "u_sequencer.neighbor_left_last\\\[$slot\\\]\$_SDFFE_PP0P_" SDFHx1_ASAP7_75t_L \
    [list CLK $clock SE $scan_enable]]
  set running_n($slot) [add_net eco1_neighbor_left_n_$slot]
  set last_n($slot) [add_net eco1_neighbor_left_last_n_$slot]
  [$running($slot) findITerm QN] connect $running_n($slot)
  [$last($slot) findITerm QN] connect $last_n($slot)
}

# Running flags: clear at the occasion start and in reset, else hold or set
set start [add_cell eco1_start INVx1_ASAP7_75t_L [list A $start_n] Y]
foreach slot {0 1} {
  set next [add_cell eco1_running_$slot AOI211x1_ASAP7_75t_L \
    [list A1 $running_n($slot) A2 $set_n($slot) B $reset C $start] Y]
  [$running($slot) findITerm D] connect $next
}

# Last occasion's flags: copy at occasion_done, clear in reset
set finish [add_cell eco1_finish INVx1_ASAP7_75t_L [list A $finish_n] Y]
foreach slot {0 1} {
  set held_n [add_cell eco1_copy_$slot AO22x1_ASAP7_75t_L \
    [list A1 $finish A2 $running_n($slot) B1 $finish_n B2 $last_n($slot)] Y]
  set next [add_cell eco1_last_$slot NOR2x1_ASAP7_75t_L [list A $reset B $held_n] Y]
  [$last($slot) findITerm D] connect $next
}

# Record bits 60:59: OR the running flags into the queue's head at the port buffers
# A buffer at the flag drives the long wire to the east edge.
foreach slot {0 1} {
  set bit [expr {59 + $slot}]
  set port_buffer [[[$block findBTerm "m_axis_detection_tdata\[$bit\]"] getNet] getITerms]
  set port_buffer [[lindex $port_buffer 0] getInst]
  set head_n [pin_net [register u_detect.g_entry\[0\].data\[$bit\]] QN]
  set flag_far [add_cell eco1_port_drive_$slot BUFx4_ASAP7_75t_L [list A $running_n($slot)] Y]
  set record_bit [add_cell eco1_port_$slot NAND2x1_ASAP7_75t_L [list A $head_n B $flag_far] Y]
  move_pin $port_buffer A $record_bit
  set port_cell($slot) $port_buffer
}

# Register decode of 0x0008
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [register_n u_registers.request_address\[$bit\]]
}
set write_n [register_n u_registers.request_write]
set zero_low [add_cell eco1_zero_0 AND5x1_ASAP7_75t_L \
  [list A $address_n(0) B $address_n(1) C $address_n(2) D $address_n(4) E $address_n(5)] Y]
set zero_mid [add_cell eco1_zero_1 AND5x1_ASAP7_75t_L \
  [list A $address_n(6) B $address_n(7) C $address_n(8) D $address_n(9) E $address_n(10)] Y]
set zero_high [add_cell eco1_zero_2 AND5x1_ASAP7_75t_L \
  [list A $address_n(11) B $address_n(12) C $address_n(13) D $address_n(14) E $address_n(15)] Y]
set address_3 [add_cell eco1_address_3 INVx1_ASAP7_75t_L [list A $address_n(3)] Y]
set hit [add_cell eco1_hit AND4x1_ASAP7_75t_L [list A $zero_low B $zero_mid C $zero_high D $address_3] Y]
set read_hit [add_cell eco1_read_hit AND2x2_ASAP7_75t_L [list A $hit B $write_n] Y]

# A read of 0x0008 is a plain read: no error, and the read enables open
set perform [register u_registers.perform_plain]
set plain [add_cell eco1_plain OR2x2_ASAP7_75t_L [list A [pin_net $perform D] B $read_hit] Y]
move_pin $perform D $plain
set enable_old [pin_net [register u_registers.read_enable_copy\[0\]] D]
set enable [add_cell eco1_read_enable OR2x2_ASAP7_75t_L [list A $enable_old B $read_hit] Y]
for {set byte 0} {$byte < 4} {incr byte} {
  move_pin [register u_registers.read_enable_copy\[$byte\]] D $enable
}

# Read data bits 3:0: {running, last} where the low byte reads a plain register
set enable_0 [add_cell eco1_enable_0 INVx1_ASAP7_75t_L [list A [register_n u_registers.read_enable_copy\[0\]]] Y]
set word [add_cell eco1_word AND3x1_ASAP7_75t_L \
  [list A $hit B $enable_0 C [register_n u_registers.reading_copy\[0\]]] Y]
set flag_n(0) $last_n(0)
set flag_n(1) $last_n(1)
set flag_n(2) $running_n(0)
set flag_n(3) $running_n(1)
for {set bit 0} {$bit < 4} {incr bit} {
  set data [register u_registers.access_read_data\[$bit\]]
  set flag [add_cell eco1_flag_$bit INVx1_ASAP7_75t_L [list A $flag_n($bit)] Y]
  set next [add_cell eco1_data_$bit AO21x1_ASAP7_75t_L [list A1 $word A2 $flag B [pin_net $data D]] Y]
  move_pin $data D $next
}

# Stitch the four flops into the chain that passes nearest
# The link taken runs between two core_clk flops on the flags' own clock leaf, so that the
# shift path sees no skew; four inverting flops keep the chain's sense.
set chain_lines [split [string trimright [read [open $::env(FLOW_CHAINS)]] \n] \n]
set chain_of [dict create]
set chain 0
foreach line $chain_lines {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    continue
  }
  dict set chain_of [lindex $line 1] [list $chain [lindex $line 0]]
}
set best_distance 1e12
foreach iterm [$clock getITerms] {
  set next [$iterm getInst]
  if {[$iterm isOutputSignal] || [lsearch -exact $eco_cells $next] >= 0} {
    continue
  }
  set scan_in [$next findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set previous ""
  foreach driver [[$scan_in getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set previous [$driver getInst]
    }
  }
  if {$previous eq "" || ![string match SDFH* [[$previous getMaster] getName]]} {
    continue
  }
  if {[pin_net $previous CLK] ne $clock || ![dict exists $chain_of [$next getName]]} {
    continue
  }
  set box [$next getBBox]
  set distance [expr {abs([$box xMin] - [$anchor_box xMin]) + abs([$box yMin] - [$anchor_box yMin])}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set stitch_next $next
    set stitch_previous $previous
  }
}
lassign [dict get $chain_of [$stitch_next getName]] stitch_chain stitch_clock
say "scan: chain $stitch_chain, between [$stitch_previous getName] and [$stitch_next getName]"

set shift_net [pin_net $stitch_next SI]
set chain_flops [list $running(0) $running(1) $last(0) $last(1)]
foreach flop $chain_flops {
  [$flop findITerm SI] connect $shift_net
  set shift_net [pin_net $flop QN]
}
move_pin $stitch_next SI $shift_net

# Write the chains with the new flops ahead of the link's far end
set chains_out [open $out/scan_chains.txt w]
foreach line $chain_lines {
  if {[lindex $line 1] eq [$stitch_next getName]} {
    foreach flop $chain_flops {
      puts $chains_out "  $stitch_clock [$flop getName]"
    }
  }
  puts $chains_out $line
}
close $chains_out

# Connect the supplies of the new cells
global_connect

# Aim each new cell at the pins that it joins
# Clock, scan enable and reset are trees that reach everywhere, so they do not pull.
set spread_nets [list $clock $scan_enable $reset]
foreach inst $eco_cells {
  set target($inst) [list [$anchor_box xMin] [$anchor_box yMin]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $eco_cells {
    set sum_x 0.0
    set sum_y 0.0
    set points 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [lsearch -exact $spread_nets $net] >= 0} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists target($other_inst)]} {
          lassign $target($other_inst) x y
        } else {
          set box [$other_inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr points
      }
    }
    if {$points} {
      set target($inst) [list [expr {round($sum_x / $points)}] [expr {round($sum_y / $points)}]]
    }
  }
}

# Index the fill near the targets by row
set fill_reach 40000
set x_low 1e12
set x_high -1e12
set y_low 1e12
set y_high -1e12
foreach inst $eco_cells {
  lassign $target($inst) x y
  set x_low [expr {min($x_low, $x - $fill_reach)}]
  set x_high [expr {max($x_high, $x + $fill_reach)}]
  set y_low [expr {min($y_low, $y - $fill_reach)}]
  set y_high [expr {max($y_high, $y + $fill_reach)}]
}
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $x_low || [$box xMin] > $x_high || [$box yMin] < $y_low || [$box yMin] > $y_high} {
    continue
  }
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set fill_removed 0
set site_width_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]

# Place each new cell in the nearest run of fill that is wide enough, largest cells first
# The fill under the cell is removed; the finish stage of this script fills what is left.
set by_width {}
foreach inst $eco_cells {
  lappend by_width [list [[$inst getMaster] getWidth] $inst]
}
foreach entry [lsort -integer -decreasing -index 0 $by_width] {
  lassign $entry width inst
  lassign $target($inst) target_x target_y
  set best_cost 1e12
  dict for {row_y fills} $fill_rows {
    set row_cost [expr {abs($row_y + $row_height_dbu / 2 - $target_y)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set fills [lsort -integer -index 0 $fills]
    set run_start ""
    set run_end ""
    foreach fill [concat $fills [list {-1 -1 {}}]] {
      lassign $fill fill_x0 fill_x1
      if {$run_start ne "" && $fill_x0 == $run_end} {
        set run_end $fill_x1
        continue
      }
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {$run_start + round(double($x - $run_start) / $site_width_dbu) * $site_width_dbu}]
        set x [expr {max($run_start, min($x, $run_end - $width))}]
        set cost [expr {abs($x + $width / 2 - $target_x) + $row_cost}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_x $x
          set best_row $row_y
        }
      }
      set run_start $fill_x0
      set run_end $fill_x1
    }
  }
  if {$best_cost >= 1e12} {
    error "eco: no room in the fill near [$inst getName]"
  }

  # Remove the fill under the cell and take the row's orientation from it
  set kept {}
  set orient R0
  foreach fill [dict get $fill_rows $best_row] {
    lassign $fill fill_x0 fill_x1 fill_inst
    if {$fill_x1 > $best_x && $fill_x0 < $best_x + $width} {
      set orient [$fill_inst getOrient]
      odb::dbInst_destroy $fill_inst
      incr fill_removed
    } else {
      lappend kept $fill
    }
  }
  dict set fill_rows $best_row $kept
  $inst setOrient $orient
  $inst setLocation $best_x $best_row
  $inst setPlacementStatus PLACED
}
say "fill removed: $fill_removed cells"
check_placement -verbose

# Route the new and changed nets
# Every net that gained or lost a pin loses its wires, the clock leaf and the reset among them.
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched_nets]
set new_count 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  } else {
    incr new_count
  }
}
say "nets rerouted: [llength $touched], of them [expr {[llength $touched] - $new_count}] with wires before"
set rerouted_out [open $out/rerouted_nets.txt w]
foreach net $touched {
  puts $rerouted_out [$net getName]
}
close $rerouted_out
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $out/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# Fill the gaps again
set cells_before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement -verbose
say "fill added: [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Count the cells by master
set masters [dict create]
foreach inst $eco_cells {
  dict incr masters [[$inst getMaster] getName]
}
say "cells added: [llength $eco_cells]"
dict for {master count} $masters {
  say "  $master $count"
}

# Write the database, layout, netlist and chains
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
say "wrote $out/$design.odb"

# Time every path through the new nets, setup at the slow corner and hold at the fast one
if {[llength [info commands flow_extract]]} {
  flow_extract $platform_dir/rcx_patterns.rules
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
set new_nets [get_nets eco1_*]
report_checks -path_delay max -corner slow -through $new_nets -group_path_count 200 -endpoint_path_count 1 \
  -format end > $out/eco_setup.txt
report_checks -path_delay min -corner fast -through $new_nets -group_path_count 200 -endpoint_path_count 1 \
  -format end > $out/eco_hold.txt
report_checks -path_delay max -corner slow -through $new_nets -fields {fanout capacitance slew} > $out/eco_setup_path.txt
report_checks -path_delay min -corner fast -through $new_nets -fields {fanout capacitance slew} > $out/eco_hold_path.txt
report_worst_slack -max > $out/slack.txt
report_worst_slack -min >> $out/slack.txt
puts [read [open $out/slack.txt]]
close $report
