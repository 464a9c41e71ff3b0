# Clock latency and skew at one corner

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]

# Pick the corner's libraries
set corner $::env(FLOW_CORNER)
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  typical {
    set libs {}
    foreach vt {LVT RVT SLVT} {
      lappend libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
    foreach macro $macro_cells {
      lappend libs $lib_dir/$macro.lib
    }
  }
  default { error "clock report: FLOW_CORNER is $corner; give slow, typical or fast" }
}
read_timing $libs
set_propagated_clock [all_clocks]

# Measure each clock's latency at its register and macro clock pins
set report [open $::env(FLOW_REPORT) w]
foreach clock {core_clk cfg_clk} {
  set file [file rootname $::env(FLOW_REPORT)]_$clock.txt
  report_clock_latency -clock $clock > $file
  set text [read [open $file]]
  if {![regexp {rise -> rise.*?\n *([0-9.]+) +network latency (\S+)\n +([0-9.]+) network latency (\S+)\n.*?\n +([0-9.]+) skew} \
    $text -> early early_pin late late_pin skew]} {
    error "clock report: no latency of $clock in the report"
  }
  set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  check [expr {$loads <= 16}] "$clock drives a tree ($loads loads on its port net)"
  set line [format "%-8s %-8s %8.1f %8.1f %8.1f  %s  %s" $clock $corner $early $late $skew $early_pin $late_pin]
  puts "clock report: $line"
  puts $report $line
}
close $report
finish "clock report"
