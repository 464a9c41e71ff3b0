# Layout reading for the checks

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the placed layout from its DEF
proc read_layout {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_cells {
    read_lef $::platform_dir/lef/$macro.lef
  }
  if {![info exists ::env(FLOW_DEF)] || ![file exists $::env(FLOW_DEF)]} {
    error "no layout: FLOW_DEF names no file"
  }
  read_def $::env(FLOW_DEF)
  return [ord::get_db_block]
}

# Read the libraries and constraints, with the routed parasitics or wires estimated from the placement
proc read_timing {{libs {}}} {
  if {$libs eq ""} {
    set libs $::slow_libs
  }
  foreach lib $libs {
    read_liberty $lib
  }
  if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_SPEF)
  } else {
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
}

proc microns {block value} {
  expr {$value / double([$block getDefUnits])}
}

proc inst_area {block inst} {
  set master [$inst getMaster]
  expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}
}

proc is_tap {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
    || [string match TAPCELL* [[$inst getMaster] getName]]}
}

# Sum the areas of cells, taps and macros, and the core
proc layout_areas {block} {
  set core [$block getCoreArea]
  set result [dict create cells 0.0 taps 0.0 macros 0.0 cell_count 0 \
    core [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]]
  foreach inst [$block getInsts] {
    set area [inst_area $block $inst]
    if {[[$inst getMaster] isBlock]} {
      dict set result macros [expr {[dict get $result macros] + $area}]
    } elseif {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    } elseif {[is_tap $inst]} {
      dict set result taps [expr {[dict get $result taps] + $area}]
    } else {
      dict set result cells [expr {[dict get $result cells] + $area}]
      dict incr result cell_count
    }
  }
  return $result
}

# Report a result line and remember a failure
set ::check_failures 0
proc check {ok text} {
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr ::check_failures
  }
}

proc finish {name} {
  if {$::check_failures} {
    puts "$name: FAIL ($::check_failures)"
    exit 1
  }
  puts "$name: pass"
  exit 0
}
