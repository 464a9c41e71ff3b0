# Global placement

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

open_checkpoint $::env(FLOW_IN)

# Thin out the band under the residual banks
# The 1,060 signal pins of the four banks and their bank select lie here, and R13 and R14
# overflowed in this band (80% of the overflow within 25 um below the banks). The blockages
# hold for global placement only, since the taps in them are fixed and legalization refuses them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height_placed [expr {[[$block getCoreArea] dy] / double($dbu)}]
set band_top [expr {[[[$block findInst u_residual0.u_ram] getBBox] yMin] / double($dbu)}]
set band_right [expr {[[[$block findInst u_residual3.u_ram] getBBox] xMax] / double($dbu) + $macro_channel}]
set band [odb::dbBlockage_create $block [expr {round($core_margin * $dbu)}] \
  [expr {round(($band_top - $residual_band_height) * $dbu)}] [expr {round($band_right * $dbu)}] \
  [expr {round($band_top * $dbu)}]]
$band setMaxDensity $residual_band_max_density

# Thin out the strip along the east edge of u_residual3
# Its pins faced the bay until R41. Facing west since R48, it keeps the bay's west edge sparse,
# where cells drew wires across u_residual3 on M6: without the strip, R50 left 274 tracks of
# overflow against 111 in R48.
set strip_left [expr {[[[$block findInst u_residual3.u_ram] getBBox] xMax] / double($dbu)}]
set strip [odb::dbBlockage_create $block [expr {round($strip_left * $dbu)}] \
  [expr {round($band_top * $dbu)}] [expr {round(($strip_left + $residual_strip_width) * $dbu)}] \
  [expr {round(($core_margin + $core_height_placed) * $dbu)}]]
$strip setMaxDensity $residual_band_max_density

# Thin out the strip along the west edge of u_roots
# An M9 strap crosses that edge, and the memory's own supply stacks under it take M6 tracks at
# every supply pin, where M6 is the only horizontal layer over a memory. With the channels
# closed to global placement (R85), the gcells along the edge kept 3 to 6 horizontal tracks,
# which the wires from the bay's cells across u_roots overflowed; with the strip (R86, R87),
# none did.
set roots_left [expr {[[[$block findInst u_roots.u_ram] getBBox] xMin] / double($dbu)}]
set roots_bottom [expr {[[[$block findInst u_roots.u_ram] getBBox] yMin] / double($dbu)}]
set roots_strip [odb::dbBlockage_create $block \
  [expr {round(($roots_left - $residual_strip_width) * $dbu)}] [expr {round($roots_bottom * $dbu)}] \
  [expr {round($roots_left * $dbu)}] [expr {round(($core_margin + $core_height_placed) * $dbu)}]]
$roots_strip setMaxDensity $residual_band_max_density

# Close the pin channels to global placement
# The legalizer takes the channels' partial blockages for full ones. It moved the 2,331 cells
# that global placement had put into them (R80) to the nearest free rows, into piles below the
# IFFT memories, below the bank region and at the strip's corner beside u_residual3, where R80's
# last overflow lay. The clock tree stage opens the channels to the trees and the repairs.
set channel_boxes {}
foreach blockage [$block getBlockages] {
  if {abs([$blockage getMaxDensity] - $channel_max_density) < 0.01} {
    lappend channel_boxes [$blockage getBBox]
  }
}
set closed_channels {}
foreach box $channel_boxes {
  lappend closed_channels [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Hold the bank select and the canceller's stored-word registers under the residual banks
# These cells take the banks' read data and drive their write data. Placed in the bay, they drew
# the banks' nets across u_residual3 on M6, its only free horizontal layer (R41, R44). Held in
# the band under the banks, these nets leave the pin channels downwards and cross under the
# banks on every layer. The region stays to the end: the legalizer keeps other cells out of it,
# which leaves the band's top free for the routes out of the channels (R56, without it after
# this stage, left 212 tracks of overflow against 111 in R48).
set bank_region [odb::dbRegion_create $block bank_side]
$bank_region setRegionType INCLUSIVE
odb::dbBox_create $bank_region [expr {round($core_margin * $dbu)}] \
  [expr {round(($band_top - $bank_region_height) * $dbu)}] [expr {round($band_right * $dbu)}] \
  [expr {round($band_top * $dbu)}]
set bank_group [odb::dbGroup_create $bank_region bank_side]
set bank_members 0
foreach inst [$block getInsts] {
  foreach pattern $bank_region_members {
    if {[string match $pattern [$inst getName]]} {
      $bank_group addInst $inst
      incr bank_members
      break
    }
  }
}
puts "global placement: $bank_members cells held under the residual banks"

# Place for timing and for room to route, with the ports already on their edges
# R13 overflowed in a few dense spots of the canceller and bank select, so the placer also
# swells cells where its trial routes are crowded.
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $band
odb::dbBlockage_destroy $strip
odb::dbBlockage_destroy $roots_strip
foreach blockage $closed_channels {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $out/global.odb
write_def $out/global.def
puts "global placement: wrote $out/global.odb"
