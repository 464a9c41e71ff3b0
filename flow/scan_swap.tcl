# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port $scan_enable_port has no net"
}

# Swap every plain flop for its scan twin, keeping name, place and nets
# dbInst::swapMaster needs equal pins, so each flop is made anew under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  set at [lsearch -exact $scan_swap $plain]
  if {$at < 0 || $at % 2} {
    if {[regexp {^(DFF|DHL|DLL|ICG|SDF)} $plain]} {
      dict incr kept $plain
    }
    continue
  }
  set master [$db findMaster [lindex $scan_swap [expr {$at + 1}]]]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setDoNotTouch $dont_touch
  incr swapped
}
puts "scan swap: $swapped flops swapped"
dict for {master count} $kept {
  puts "scan swap: $count $master kept"
}
if {$swapped == 0} {
  error "scan swap: no flop was swapped"
}

global_connect
report_design_area
write_db $out/scan.odb
puts "scan swap: wrote $out/scan.odb"
