# Worst setup slack by arithmetic stage

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
read_timing
set window {0 250}
set units {u_rotator u_ifft u_canceller}

# Group the stage registers' data pins by unit, path and stage
# Generate indices are dropped from the path, so that the lanes of one stage form one group.
set groups {}
set pins 0
foreach pin [get_pins */D] {
  set name [get_full_name $pin]
  if {![regexp {^(u_[a-z]+)\.(.*?)stage([0-9]+)_([A-Za-z0-9_]+)} $name -> unit path stage signal]} {
    continue
  }
  if {$unit ni $units} {
    continue
  }
  regsub -all {\\?\[[0-9]+\\?\]} $path {} path
  set slack [get_property $pin slack_max]
  set key [list $unit [string trimright $path .] $stage]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack $name [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 2] + 1 : 1}]]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 2 2 [expr {[lindex [dict get $groups $key] 2] + 1}]]
  }
  incr pins
}
if {$pins == 0} {
  error "stage slack: no stage registers found in $units"
}

# Report each stage's worst slack against the window
set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-12s %-44s %5s %6s %9s  %s" unit path stage ends slack_ps "worst endpoint"]
set outside 0
lassign $window low high
foreach key [lsort -index 0 [lsort -index 2 -integer [lsort -index 1 [dict keys $groups]]]] {
  lassign $key unit path stage
  lassign [dict get $groups $key] slack name count
  set mark [expr {$slack < $low ? "under" : ($slack > $high ? "over" : "")}]
  if {$mark ne ""} {
    incr outside
  }
  puts $report [format "%-12s %-44s %5d %6d %9.1f  %s %s" $unit $path $stage $count $slack $name $mark]
}
close $report
puts "stage slack: [dict size $groups] stages, $pins endpoints, report in $::env(FLOW_REPORT)"
foreach unit $units {
  set worst 1e9
  foreach key [dict keys $groups] {
    if {[lindex $key 0] eq $unit} {
      set worst [expr {min($worst, [lindex [dict get $groups $key] 0])}]
    }
  }
  puts [format "stage slack: %-12s worst %8.1f ps" $unit $worst]
}
check [expr {$outside == 0}] "$outside of [dict size $groups] stages lie outside $low to $high ps"
finish "stage slack"
