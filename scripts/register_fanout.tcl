# Register fanout through buffers

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set limit 24


proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB[0-9])} [$master getName]
}

# Count the sinks of a net, looking through buffers and inverters
# Scan inputs are left out, since the chain order is no functional load.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [sinks [$out getNet]]
        }
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    } else {
      incr count
    }
  }
  return $count
}

# Measure every register's fanout
set registers 0
set over {}
set worst 0
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]

  # Leave out the reset synchronizers, the only flops with an asynchronous reset, which drive their domain's reset tree
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [sinks [$iterm getNet]]
    }
  }
  set worst [expr {max($worst, $count)}]
  if {$count > $limit} {
    lappend over [list $count $name]
  }
}
if {$registers == 0} {
  error "register fanout: no registers found"
}
puts "register fanout: $registers registers, the largest drives $worst sinks"
# List the 40 worst, or all with FLOW_LIST_ALL set
set shown [expr {[info exists ::env(FLOW_LIST_ALL)] ? "end" : 39}]
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 $shown] {
  puts [format "register fanout: %5d  %s" {*}$entry]
}
check [expr {[llength $over] == 0}] "[llength $over] registers drive more than $limit sinks"
finish "register fanout"
