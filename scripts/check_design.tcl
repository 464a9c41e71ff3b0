# Constraints, macros and supplies of a placed design

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]

# Note every query of the constraints that matches nothing
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_as_read
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched "STA-$id $message"
  }
  ::sta::sta_warn_as_read $id $message
}
read_timing
rename ::sta::sta_warn {}
rename ::sta::sta_warn_as_read ::sta::sta_warn
foreach line $unmatched {
  puts "check design: $line"
}
check [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraint queries match nothing"

# Find endpoints that no constraint times
set report [file join [file dirname $::env(FLOW_DEF)] unconstrained.txt]
check_setup -unconstrained_endpoints -verbose > $report
set endpoints 0
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+\S} $line]} {
    incr endpoints
    if {$endpoints <= 10} {
      puts "check design: unconstrained [string trim $line]"
    }
  }
}
close $channel
check [expr {$endpoints == 0}] "$endpoints unconstrained endpoints, listed in $report"

# Check each macro's place
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == [llength $macro_row] / 3}] "[llength $macros] macros in the layout"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies in the core"
  lassign [$inst getOrigin] x y
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name is on the manufacturing grid"
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set obox [$other getBBox]
      set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] \
        || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
      if {!$apart} {
        check 0 "$name overlaps [$other getName]"
      }
    }
  }
}

# Check that every supply pin is on a supply net with a grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "check design: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
check [expr {$open == 0}] "$open supply pins unconnected"
foreach net {VDD VSS} {
  set found [$block findNet $net]
  check [expr {$found ne "NULL" && [llength [$found getSWires]] > 0}] "$net has a grid"
  set joined [expr {![catch {check_power_grid -net $net} message]}]
  check $joined "every shape and pin of $net is joined to its grid[expr {$joined ? {} : " ($message)"}]"
}
finish "check design"
