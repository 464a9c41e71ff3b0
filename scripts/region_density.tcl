# Cell density by region under the macro row

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set limit 0.60

# Find the macros' edges
proc macro_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "region density: macro $name not found"
  }
  set box [$inst getBBox]
  list [microns $block [$box xMin]] [microns $block [$box yMin]] [microns $block [$box xMax]] [microns $block [$box yMax]]
}
set core [$block getCoreArea]
set core_left [microns $block [$core xMin]]
set core_right [microns $block [$core xMax]]
set residual3 [macro_box $block u_residual3.u_ram]
set roots [macro_box $block u_roots.u_ram]
set delay64 [macro_box $block u_ifft.u_delay64.u_ram]

# Cut the core into columns below the macro groups, west to east
set regions [list \
  "under the residual banks" $core_left [expr {[lindex $residual3 2] + $macro_halo}] \
  "bay" [expr {[lindex $residual3 2] + $macro_halo}] [expr {[lindex $roots 0] - $macro_halo}] \
  "under u_roots" [expr {[lindex $roots 0] - $macro_halo}] [expr {[lindex $roots 2] + $macro_halo}] \
  "under the IFFT macros" [expr {[lindex $roots 2] + $macro_halo}] [expr {[lindex $delay64 2] + $macro_halo}] \
  "under u_profile" [expr {[lindex $delay64 2] + $macro_halo}] $core_right]

# Sum the row area of each region
set free {}
foreach {name left right} $regions {
  dict set free $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [microns $block [$box xMin]]
  set x1 [microns $block [$box xMax]]
  set height [microns $block [$box dy]]
  foreach {name left right} $regions {
    set overlap [expr {min($x1, $right) - max($x0, $left)}]
    if {$overlap > 0} {
      dict set free $name [expr {[dict get $free $name] + $overlap * $height}]
    }
  }
}

# Sum the cell area of each region, and of each unit in it
set used {}
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
  set area [inst_area $block $inst]
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit] || [is_tap $inst]} {
    set unit other
  }
  foreach {name left right} $regions {
    if {$x >= $left && $x < $right} {
      dict set used $name [expr {[dict exists $used $name] ? [dict get $used $name] + $area : $area}]
      dict set units $name $unit [expr {[dict exists $units $name $unit] ? [dict get $units $name $unit] + $area : $area}]
    }
  }
}

# Report and hold each region to the limit
foreach {name left right} $regions {
  set room [dict get $free $name]
  set area [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
  if {$room <= 0} {
    error "region density: region $name has no rows"
  }
  set density [expr {$area / $room}]
  puts [format "region density: %-26s x %6.1f to %6.1f um, %8.1f of %8.1f um2, %5.1f%%" \
    $name $left $right $area $room [expr {100 * $density}]]
  if {[dict exists $units $name]} {
    set line {}
    foreach {unit unit_area} [concat {*}[lsort -real -decreasing -index 1 [lmap {u a} [dict get $units $name] {list $u $a}]]] {
      if {$unit_area / $area >= 0.03} {
        lappend line [format "%s %.0f%%" $unit [expr {100 * $unit_area / $area}]]
      }
    }
    puts "region density:   [join $line {, }]"
  }
  check [expr {$density <= $limit}] [format "%s at %.1f%%, at most %.0f%%" $name [expr {100 * $density}] [expr {100 * $limit}]]
}
finish "region density"
