# Limiting paths by unit

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
read_timing
set target $place_target_slack
set margin 50

proc unit_of {name} {
  set unit [lindex [split $name .] 0]
  expr {[string match u_* $unit] ? $unit : "port"}
}

# Collect the worst path to every endpoint within the margin of zero slack
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set units {}
set worst 1e9
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set end [get_full_name [$path_end pin]]
  set pins [[$path_end path] pins]
  set start [get_full_name [lindex $pins end]]
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      set start [get_full_name $pin]
      break
    }
  }
  set unit [unit_of $end]
  set worst [expr {min($worst, $slack)}]
  dict lappend units $unit [list $slack $start $end]
}

# Report each unit's share of the late endpoints, and its worst path
set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-16s %6s %6s %6s %9s  %s" unit near failing missed worst_ps "worst path"]
foreach unit [lsort [dict keys $units]] {
  set entries [lsort -real -index 0 [dict get $units $unit]]
  set failing [llength [lmap entry $entries { expr {[lindex $entry 0] < 0 ? 1 : [continue]} }]]
  set missed [llength [lmap entry $entries { expr {[lindex $entry 0] < $target ? 1 : [continue]} }]]
  lassign [lindex $entries 0] slack start end
  puts $report [format "%-16s %6d %6d %6d %9.1f  %s -> %s" $unit [llength $entries] $failing $missed $slack $start $end]
  puts [format "unit slack: %-16s %5d ends within %d ps, %5d failing, worst %8.1f ps" $unit [llength $entries] $margin $failing $slack]
}
close $report
if {[llength $ends] == 0} {
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
}
puts "unit slack: worst [format %.1f $worst] ps, report in $::env(FLOW_REPORT)"
check [expr {$worst >= $target}] [format "worst setup slack %.1f ps, at least %d ps" $worst $target]
finish "unit slack"
