# Scan chain stitch

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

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
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "scan stitch: clock of [[$iterm getInst] getName] not traced to a port"
}

# Return the net on a pin, made anew if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Order flops up the west half of a strip and down the east half
proc u_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [location $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap pair [lrange $by_x 0 [expr {$half - 1}]] { lindex $pair 0 }]
  set east [lmap pair [lrange $by_x $half end] { lindex $pair 0 }]
  set up [lmap pair [lsort -integer -index 1 [lmap inst $west { list $inst [lindex [location $inst] 1] }]] { lindex $pair 0 }]
  set down [lmap pair [lsort -integer -decreasing -index 1 [lmap inst $east { list $inst [lindex [location $inst] 1] }]] { lindex $pair 0 }]
  return [concat $up $down]
}

# Collect the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
  }
}
set total 0
dict for {clock insts} $flops {
  puts "scan stitch: [llength $insts] flops on $clock"
  incr total [llength $insts]
}
if {$total == 0} {
  error "scan stitch: no scan flops found"
}

# Cut the flops into strips by x, one chain each
set all {}
dict for {clock insts} $flops {
  foreach inst $insts {
    lappend all [list $inst $clock [lindex [location $inst] 0]]
  }
}
set all [lsort -integer -index 2 $all]
set length [expr {int(ceil($total / double($scan_chains)))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $all [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set groups {}
  foreach entry $strip {
    dict lappend groups [lindex $entry 1] [lindex $entry 0]
  }

  # Put the core clock's flops first, then the register clock's behind a lockup latch
  set order {}
  foreach clock [lsort -decreasing [dict keys $groups]] {
    lappend order $clock [u_order [dict get $groups $clock]]
  }
  lappend chains $order
}

# Keep a synchronizer's first stage off the end of a chain
set chains [lmap order $chains {
  set last [lindex $order end]
  set insts [lindex $last end]
  if {[llength $insts] > 1 && [regexp $scan_sync_first [[lindex $insts end] getName]]} {
    set insts [linsert [lrange $insts 0 end-1] end-1 [lindex $insts end]]
    lset order end $insts
  }
  set order
}]

# Wire each chain from scan_in to scan_out
set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $out/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  puts $report "chain $chain scan_in\[$chain\]"
  set count 0
  set last ""
  foreach {clock insts} [lindex $chains $chain] {

    # Cross to the next clock through a latch on the launching clock
    if {$last ne ""} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[location [lindex $insts 0]]
      $latch setPlacementStatus PLACED
      puts $report "  $scan_lockup_cell scan_lockup_$chain"
      incr lockups
    }
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set previous [pin_net $inst QN]
      puts $report "  $clock [$inst getName]"
      incr count
    }
    set last [lindex $insts end]
  }

  # Drive the scan output through a buffer in place of the tie-off
  set port_net [$output getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[location $last]
  $buffer setPlacementStatus PLACED
  puts $report "  scan_out\[$chain\] after $count flops"
  puts "scan stitch: chain $chain has $count flops"
}
close $report

# Remove the tie-off cells that drive nothing now
set removed 1
set swept 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0 && [regexp {^(TIE|BUF|INV)} [$master getName]]} {
      odb::dbInst_destroy $inst
      set removed 1
      incr swept
    }
  }
}
puts "scan stitch: $lockups lockup latches, $swept tie-off cells removed"

global_connect
write_db $out/stitched.odb
write_def $out/stitched.def
write_verilog $out/$design.v
puts "scan stitch: wrote $out/stitched.odb"
