# Utilization of cells and macros

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]

# Measure the core's use
set areas [layout_areas $block]
dict with areas {
  set utilization [expr {($cells + $macros) / $core}]
  set with_taps [expr {($cells + $taps + $macros) / $core}]
  puts [format "utilization: core %.1f um2, cells %.1f um2 (%d), taps %.1f um2, macros %.1f um2" \
    $core $cells $cell_count $taps $macros]
  puts [format "utilization: cells and macros %.2f%%, with taps %.2f%%" \
    [expr {100 * $utilization}] [expr {100 * $with_taps}]]
}

# Hold it to the band given, if any
if {[info exists ::env(FLOW_UTILIZATION)]} {
  lassign $::env(FLOW_UTILIZATION) low high
  check [expr {$utilization >= $low && $utilization <= $high}] \
    [format "cells and macros fill %.2f%% of the core, within %.1f%% to %.1f%%" \
      [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
finish utilization
