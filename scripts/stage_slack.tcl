# Worst setup slack by arithmetic stage

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
read_timing
set units {u_rotator u_ifft u_canceller}

# Window, which a test may narrow
set window {0 250}
if {[info exists ::env(FLOW_STAGE_WINDOW)] && $::env(FLOW_STAGE_WINDOW) ne ""} {
  set window $::env(FLOW_STAGE_WINDOW)
}
if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]] \
    || ![string is double -strict [lindex $window 1]]} {
  error "stage slack: window '$window' is not two numbers in ps"
}
lassign $window low high

# Read what each register's fan-in cone holds, from the elaborated netlist of synthesis
# Each line gives a register bit, the operators held, those behind a decision, and whether it is an
# index register.
if {![info exists ::env(FLOW_CONES)] || ![file exists $::env(FLOW_CONES)]} {
  error "stage slack: no cone list: FLOW_CONES names no file"
}
set cones [dict create]
set file [open $::env(FLOW_CONES)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] register held decided index
  dict set cones $register [list [split $held ,] $index]
}
close $file
if {[dict size $cones] == 0} {
  error "stage slack: the cone list $::env(FLOW_CONES) names no register"
}

# Name the role of a library cell in a fan-in cone
proc cell_role {master} {
  if {[$master isBlock]} {
    return start
  }
  set name [$master getName]
  switch -regexp -- $name {
    {^(FA|HA|MAJI?|XOR2|XNOR2)x}                   { return adder }
    {^((AND|OR|NAND|NOR)[2-5]|AOI?[0-9]+|OAI?[0-9]+|A2O1A1I|A2O1A1O1I|O2A1O1I)x} { return logic }
    {^(BUF|INV|CKINVDC|HB[1-4])x}                  { return buffer }
    {^TIE(HI|LO)x}                                 { return constant }
    {^(DFF|SDF|DHL|DLL|ICG)}                       { return start }
  }
  return unknown
}

# Find what drives a net, once for each net
# The source is a start (register, memory or port), a constant, or a cell with its input nets.
proc net_source {net} {
  if {[info exists ::sources($net)]} {
    return $::sources($net)
  }
  set driver [$net getFirstOutput]
  if {$driver in {NULL ""}} {
    set source [list undriven [$net getName]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [list start [$bterm getName]]
      }
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set role [cell_role $master]
    if {$role eq "start"} {
      set source [list start "[$inst getName]/[[$driver getMTerm] getName]"]
    } elseif {$role in {adder logic buffer}} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni {NULL ""}} {
          lappend inputs [$iterm getNet]
        }
      }
      set source [list $role $inst $inputs]
    } else {
      set source [list $role [$master getName]]
    }
  }
  set ::sources($net) $source
  return $source
}

# Count the adder cells, logic cells and inputs of one data pin's cone, to tell a constant input
proc cone_counts {iterm} {
  set counts [dict create adder 0 logic 0 buffer 0]
  set inputs {}
  set problems {}
  set nets [list [$iterm getNet]]
  array set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set source [net_source $net]
    lassign $source role what more
    switch -- $role {
      start {
        dict set inputs $what 1
      }
      constant {}
      adder - logic - buffer {
        if {![info exists seen($what)]} {
          set seen($what) 1
          dict incr counts $role
          lappend nets {*}$more
        }
      }
      default {
        lappend problems "$role $what"
      }
    }
  }
  list [dict get $counts adder] [dict get $counts logic] [dict size $inputs] $problems
}

# Group every register of the three units by unit, path and register
# Generate indices and bit indices are dropped, so that the lanes and bits of one register form one
# group, and the registers named stage<N>_ in one path form the group of stage N. Within a group,
# the registers that hold arithmetic or a table are judged apart from the rest.
set groups {}
set pins 0
set unplaced {}
set unparsed {}
set constants {}
foreach pin [get_pins */D] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[cell_role [$inst getMaster]] ne "start"} {
    continue
  }
  if {![regexp {^(u_[a-z]+)\.} $name -> unit] || $unit ni $units} {
    continue
  }

  # Find the register bit in the cone list
  set bit [string map {\\ {}} [$inst getName]]
  regsub {\$_.*$} $bit {} bit
  if {![dict exists $cones $bit]} {
    lappend unplaced $name
    continue
  }
  lassign [dict get $cones $bit] held index
  if {$index eq "index"} {
    set class index
  } elseif {"multiplier" in $held} {
    set class multiplier
  } elseif {"adder" in $held} {
    set class adder
  } elseif {"table" in $held} {
    set class table
  } else {
    set class none
  }

  # Name the group
  set register [string range $bit [string length $unit.] end]
  regsub -all {\[[0-9]+\]} $register {} register
  if {[regexp {^(.*?)stage([0-9]+)_} $register -> path stage]} {
    set group stage$stage
  } elseif {![regexp {^(.*\.)?([A-Za-z][A-Za-z0-9_]*)$} $register -> path group]} {
    set path ""
    set group $register
  }
  set judged [expr {$class in {multiplier adder table}}]
  set key [list $unit [string trimright $path .] $group $judged]

  # Take an infinite slack as no timed path, because Tcl reads the timer's INF as a number
  # A table bit that is the same for every index is a constant, so its register has no timed
  # path and is listed apart. Any other endpoint without a slack fails the check.
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    lassign [cone_counts $iterm] cone_adders cone_logic cone_inputs cone_problems
    if {$cone_inputs == 0 && [llength $cone_problems] == 0} {
      lappend constants $name
    } else {
      lappend unparsed "$name slack '$slack'"
    }
    continue
  }
  dict lappend groups $key [list $slack $name $class]
  incr pins
}
if {$pins == 0} {
  error "stage slack: no registers found in $units"
}
puts "stage slack: [dict size $groups] register groups, $pins endpoints"

# Take each group's worst slack and richest class
set rank {none 0 index 1 table 2 adder 3 multiplier 4}
set results {}
foreach key [dict keys $groups] {
  set worst {}
  set class none
  foreach end [dict get $groups $key] {
    lassign $end slack name end_class
    if {[dict get $rank $end_class] > [dict get $rank $class]} {
      set class $end_class
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  dict set results $key [list {*}$worst [llength [dict get $groups $key]] $class]
}

# Report every group, and judge those that hold arithmetic or a table against the window
set report [open $::env(FLOW_REPORT) w]
puts $report "# window $low to $high ps; judged: a register holds a multiplier, an adder other than an index step, or a table"
puts $report [format "%-12s %-56s %-28s %5s %-10s %9s  %-26s %s" \
  unit path group ends class slack_ps mark "worst endpoint"]
set judged 0
set outside 0
foreach key [lsort -index 0 [lsort -index 3 -integer -decreasing [lsort -index 2 -dictionary [lsort -index 1 [dict keys $results]]]]] {
  lassign $key unit path group is_judged
  lassign [dict get $results $key] slack name count class
  if {!$is_judged} {
    set mark [expr {$class eq "index" ? "not judged: index register" : "not judged: no arithmetic"}]
  } else {
    incr judged
    set mark [expr {$slack < $low ? "under" : ($slack > $high ? "over" : "in window")}]
    if {$mark ne "in window"} {
      incr outside
    }
  }
  puts $report [format "%-12s %-56s %-28s %5d %-10s %9.1f  %-26s %s" \
    $unit $path $group $count $class $slack $mark $name]
}
close $report
puts "stage slack: $judged of [dict size $results] register groups judged, report in $::env(FLOW_REPORT)"
foreach unit $units {
  set worst {}
  set best {}
  dict for {key result} $results {
    if {[lindex $key 0] eq $unit && [lindex $key 3]} {
      set slack [lindex $result 0]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      set best [expr {$best eq "" ? $slack : max($best, $slack)}]
    }
  }
  if {$worst eq ""} {
    puts [format "stage slack: %-12s no judged group" $unit]
  } else {
    puts [format "stage slack: %-12s judged groups from %.1f to %.1f ps" $unit $worst $best]
  }
}

# Judge
foreach name $constants {
  puts "stage slack: constant, not timed: $name"
}
foreach item $unparsed {
  puts "stage slack: unparsed $item"
}
foreach name $unplaced {
  puts "stage slack: not in the cone list: $name"
}
check [expr {[llength $unplaced] == 0}] "[llength $unplaced] registers of the units missing from the cone list"
check [expr {[llength $unparsed] == 0}] "[llength $unparsed] endpoints without a timed setup slack"
check [expr {$judged > 0}] "$judged register groups hold arithmetic or a table"
check [expr {$outside == 0}] "$outside of $judged judged register groups lie outside $low to $high ps"
finish "stage slack"
