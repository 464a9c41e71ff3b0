# Leakage recovery on the routes: threshold-voltage swaps on cells with setup slack to spare
#
# A logic cell whose every path keeps at least recover_floor ps of setup slack at the slow
# corner moves one flavour up, SLVT to LVT or LVT to RVT. Flavours of a cell share its
# footprint and pins, so the routes stand as they are. The stage-slack target of the
# specification (Timing targets) wants the datapath stages within 0 to 250 ps, and this is
# the repair's way to spend the slack of a stage above it: R35 ended three butterfly rounding
# stages at 251 to 270 ps through SLVT cells. Clock-tree cells, registers, clock gates and
# delay cells keep their flavour.

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

set ::clock_tree_built 1
open_corner_checkpoint $::env(FLOW_IN)
set_thread_count $threads
set block [ord::get_db_block]

# Extract the routes for the timer, in the way the tool's hooks give where they give one
if {[llength [info commands flow_extract]]} {
  flow_extract $platform_dir/rcx_patterns.rules
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
set_propagated_clock [all_clocks]

# Worst setup slack over a cell's outputs at the slow corner, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The next flavour up of a master, or none; the library time unit is ps
set flavour_next {SL L L R}
proc next_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  if {![dict exists $::flavour_next $flavour]} {
    return ""
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $::flavour_next $flavour]]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern [$target getName]]} {
      return ""
    }
  }
  return $target
}

# Logic cells that may change: no register, latch, clock gate, delay cell, tap or fill, and
# nothing on a clock net
proc recoverable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|HB[1-4]|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set candidates {}
foreach inst [$block getInsts] {
  if {[recoverable $inst] && [next_master [$inst getMaster]] ne ""} {
    lappend candidates $inst
  }
}
puts "recover: [llength $candidates] logic cells below RVT"

proc flavour_counts {block} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}
puts "recover: before, cells by flavour [flavour_counts $block]"
puts "recover: before, worst setup slack [format %.1f [worst_slack -max]] ps"

# Rounds from a wide guard to a narrow one: swap every candidate whose slack clears the floor
# by the guard, then take back each swap whose cell ends below the floor.
set swapped 0
foreach guard $recover_guards {
  # read every slack first, on one timing state, then swap
  set round {}
  foreach inst $candidates {
    set target [next_master [$inst getMaster]]
    if {$target ne "" && [cell_slack $inst] >= $recover_floor + $guard} {
      lappend round [list $inst [$inst getMaster] $target]
    }
  }
  foreach entry $round {
    lassign $entry inst old target
    replace_cell [$inst getName] [$target getName]
  }
  set taken_back 0
  foreach entry $round {
    lassign $entry inst old target
    if {[cell_slack $inst] < $recover_floor} {
      replace_cell [$inst getName] [$old getName]
      incr taken_back
    }
  }
  set kept [expr {[llength $round] - $taken_back}]
  incr swapped $kept
  puts "recover: guard $guard ps, [llength $round] swaps, $taken_back taken back, $kept kept,\
    worst setup slack [format %.1f [worst_slack -max]] ps"
}

# Each round takes back every swap whose cell ends below the floor, so a path at the floor or
# above stays there, and the worst slack, far below the floor, stays as it was.
puts "recover: after, cells by flavour [flavour_counts $block]"
puts "recover: after, worst setup slack [format %.1f [worst_slack -max]] ps"
puts "recover: $swapped flavour steps kept"

write_db $out/recovered.odb
puts "recover: wrote $out/recovered.odb"
