# SLVT share of cells

source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set limit 0.25

# Count the cells of each threshold flavour, taps and fill aside
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_tap $inst] || [string match FILLER* $master] \
      || [string match DECAP* $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    error "slvt share: cell $master of [$inst getName] has no threshold flavour"
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "slvt share: no cells"
}
dict for {flavour count} $counts {
  puts [format "slvt share: %-3s %7d cells, %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
check [expr {$share <= $limit}] [format "SLVT is %.1f%% of %d cells, at most %.0f%%" \
  [expr {100 * $share}] $total [expr {100 * $limit}]]
finish "slvt share"
