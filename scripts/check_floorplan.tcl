# Floorplan and scan targets of a placed design

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline: the core is the rows and sites frozen with the RTL, and the die adds the
# pin margin on every side
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
check [expr {abs($width / $height - $core_aspect) <= 0.05}] \
  [format "die %.2f x %.2f um, aspect %.3f against %.2f" $width $height [expr {$width / $height}] $core_aspect]
lassign $core_rows_sites frozen_rows frozen_sites
set rows [$block getRows]
set site_dbu [[[lindex $rows 0] getSite] getWidth]
set row_dbu [[[lindex $rows 0] getSite] getHeight]
# Rows are cut at the macros: count the row heights, and take the rows' bounding box
set heights [dict create]
set rows_box [list 1e15 1e15 -1e15 -1e15]
foreach row $rows {
  set box [$row getBBox]
  dict set heights [$box yMin] 1
  lassign $rows_box x0 y0 x1 y1
  set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
check [expr {[dict size $heights] == $frozen_rows}] \
  "[dict size $heights] rows of sites, against the frozen $frozen_rows"
set margin [expr {round($core_margin * [$block getDefUnits])}]
set core_x [expr {$frozen_sites * $site_dbu}]
set core_y [expr {$frozen_rows * $row_dbu}]
lassign $rows_box x0 y0 x1 y1
check [expr {$x0 == $margin && $y0 == $margin && $x1 - $x0 == $core_x && $y1 - $y0 == $core_y}] \
  [format "rows span %.3f x %.3f um at (%.2f, %.2f), against the frozen %.3f x %.3f um" \
     [microns $block [expr {$x1 - $x0}]] [microns $block [expr {$y1 - $y0}]] [microns $block $x0] [microns $block $y0] \
     [microns $block $core_x] [microns $block $core_y]]
check [expr {[$core xMin] == $margin && [$core yMin] == $margin && [$core dx] == $core_x && [$core dy] == $core_y}] \
  [format "core %.3f x %.3f um at (%.2f, %.2f), against the frozen %.3f x %.3f um at (%.2f, %.2f)" \
     [microns $block [$core dx]] [microns $block [$core dy]] [microns $block [$core xMin]] [microns $block [$core yMin]] \
     [microns $block $core_x] [microns $block $core_y] $core_margin $core_margin]
check [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == $core_x + 2 * $margin && [$die dy] == $core_y + 2 * $margin}] \
  [format "die %.3f x %.3f um, against the frozen %.3f x %.3f um" $width $height \
     [microns $block [expr {$core_x + 2 * $margin}]] [microns $block [expr {$core_y + 2 * $margin}]]]
set areas [layout_areas $block]
set placed [expr {([dict get $areas cells] + [dict get $areas macros]) / [dict get $areas core]}]
puts [format "check floorplan: cells and macros fill %.2f%% of the core after placement" [expr {100 * $placed}]]

# Check the starting utilization on the floorplan's netlist, every flop counted as its scan twin
if {![info exists ::env(FLOW_START_DEF)] || ![file exists $::env(FLOW_START_DEF)]} {
  error "check floorplan: FLOW_START_DEF names no floorplan"
}
set db [ord::get_db]
set twins {}
foreach {plain scan} $scan_swap {
  dict set twins $plain $scan
}
set start 0.0
set section ""
set channel [open $::env(FLOW_START_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> x y]} {
    check [expr {$x == [$die xMax] && $y == [$die yMax]}] "the floorplan and the placement have one die"
  } elseif {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
  } elseif {$section eq "COMPONENTS" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    if {[dict exists $twins $name]} {
      set name [dict get $twins $name]
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "check floorplan: cell $name of the floorplan is not in the libraries"
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
      set start [expr {$start + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
  }
}
close $channel
# The outline was sized to the core utilization at the RTL freeze. Later RTL changes move the
# figure inside a band that the floorplan document derives, outside which the netlist is
# wrong or incomplete.
# (floorplan document, section Outline: 1.0 point below the freeze figure, 0.5 above it).
set start_utilization_band {0.550 0.565}
set utilization [expr {$start / [dict get $areas core]}]
lassign $start_utilization_band band_low band_high
puts [format "check floorplan: cells and macros fill %.2f%% of the frozen core at the floorplan today, %.2f%% at the freeze" \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
check [expr {$utilization >= $band_low && $utilization <= $band_high}] \
  [format "cells and macros fill %.2f%% of the core at the floorplan, within %.1f%% to %.1f%%" \
     [expr {100 * $utilization}] [expr {100 * $band_low}] [expr {100 * $band_high}]]

# Check the macros' order, orientation and channels along the north edge
set previous ""
set west_edge -1
foreach {name orient gap} $macro_row {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "macro $name is in the layout"
    continue
  }
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq $orient}] "$name is $orient ([$inst getOrient])"
  check [expr {abs([$core yMax] - [$box yMax]) <= [$block getDefUnits] / 20}] "$name is flush with the north edge"
  if {$previous ne ""} {
    set space [microns $block [expr {[$box xMin] - $west_edge}]]
    if {$gap eq "channel"} {
      check [expr {abs($space - $macro_channel) < 0.01}] [format "%s faces %s across a %.2f um channel" $name $previous $space]
    } elseif {$gap eq "0"} {
      check [expr {abs($space) < 0.01}] "$name abuts $previous"
    } else {
      check [expr {$space >= $bay_min_width}] [format "%s lies %.2f um east of %s" $name $space $previous]
    }
  }
  set previous $name
  set west_edge [$box xMax]
}

# Check the keep-outs: no cell centre in a halo, channels under their density limit
# Centres are taken, so that a global placement, whose cells may still overlap, is judged too.
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set intruders 0
set macros [lmap {name orient gap} $macro_row { $block findInst $name }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo && $y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "check floorplan: [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells in the macros' $macro_halo um halos"
set channels [expr {[llength [lsearch -all -exact $macro_row channel]]}]
set reserved 0
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $channel_max_density) < 0.01} {
    incr reserved
  }
}
check [expr {$reserved == $channels}] "$reserved of $channels pin channels reserved at $channel_max_density%"

# Check that each port is on its edge and on a signal layer
proc port_edge {block bterm} {
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}
set misplaced 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {edge patterns} [list west $pins_west east $pins_east south $pins_south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  set edge [port_edge $block $bterm]
  set layer_ok 1
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        set layer_ok 0
      }
    }
  }
  incr ports
  if {$want eq "" || $edge ne $want || !$layer_ok} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "check floorplan: port $name on the [expr {$edge eq {} ? {no} : $edge}] edge, planned [expr {$want eq {} ? {nowhere} : $want}]"
    }
  }
}
check [expr {$ports > 0 && $misplaced == 0}] "$misplaced of $ports ports off their planned edge or above M7"

# Check the routing layers: signals up to M7, supply straps only on the rail and mesh layers
set top_signal [lindex [split $signal_layers -] 1]
check [expr {[[[[ord::get_db] getTech] findLayer $top_signal] getRoutingLevel] <= 7}] "signals are routed up to $top_signal"
set stray {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Via stacks pad their middle layers with fill shapes, which count with the vias
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $supply_layers && $layer ni $stray} {
          lappend stray $layer
        }
      }
    }
  }
}
check [expr {[llength $stray] == 0}] "supply straps only on $supply_layers[expr {[llength $stray] ? ", also on $stray" : ""}]"

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
    if {[llength $inputs] != 1} {
      return none
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

# Find the next scan element from a net, looking through buffers
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
      lappend found [list inst $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
      set out [$inst findITerm Y]
      foreach bterm [[$out getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      lappend found {*}[scan_next [$out getNet]]
    }
  }
  return $found
}

# Trace the scan chains from scan_in to scan_out
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    check 0 "chain $chain starts at scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set count 0
  set clock ""
  set lockup 0
  set last ""
  set ok 1
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      check 0 "chain $chain continues to one element after $count flops, found [llength $next]: [lmap item $next { expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]} }]"
      set ok 0
      break
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      check [expr {$next eq "scan_out\[$chain\]"}] "chain $chain ends at $next after $count flops"
      break
    }
    if {[string match DLL* [[$next getMaster] getName]]} {
      set lockup 1
      set net [[$next findITerm Q] getNet]
      continue
    }
    set name [$next getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      check 0 "chain $chain passes $name, which is no scan flop or is in a chain already"
      set ok 0
      break
    }
    dict set flops $name 1
    set this_clock [clock_port [$next findITerm CLK]]
    if {$clock ne "" && $this_clock ne $clock && !$lockup} {
      check 0 "chain $chain changes from $clock to $this_clock at $name without a lockup latch"
      set ok 0
    }
    set clock $this_clock
    set lockup 0
    set last $name
    incr count
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      check 0 "chain $chain stops at $name"
      set ok 0
      break
    }
  }
  if {$last ne "" && [regexp $scan_sync_first $last]} {
    check 0 "chain $chain ends on the synchronizer stage $last"
    set ok 0
  }
  incr chained $count
  lappend lengths $count
}
set total [dict size $flops]
check [expr {$total > 0 && $chained == $total}] "$chained of $total scan flops in $scan_chains chains, lengths [join $lengths { }]"
# Check that scan_en reaches every scan flop through a buffer tree
proc tree_sinks {net depth} {
  set sinks 0
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]] && $depth < 32} {
      lassign [tree_sinks [[$inst findITerm Y] getNet] [expr {$depth + 1}]] more wide
      incr sinks $more
      set widest [expr {max($widest, $wide)}]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr sinks
    }
  }
  list $sinks $widest
}
set enable [[$block findBTerm $scan_enable_port] getNet]
lassign [tree_sinks $enable 0] sinks widest
check [expr {$widest <= 128 && $sinks >= $total}] \
  "$scan_enable_port reaches $sinks scan enables through buffers, at most $widest loads a net of 128"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match DFFASR* [[$inst getMaster] getName]]} {
    incr plain
  }
}
check [expr {$plain == 0}] "$plain flops without scan left"
finish "check floorplan"
