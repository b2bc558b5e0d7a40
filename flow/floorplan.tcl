source $::env(FLOW_SCRIPTS)/clock_gate_bypass.tcl

source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Synthesis buffers go before the outline is sized, as the flow would remove
# them just after it, and repair_design rebuilds what the placement needs.
remove_buffers

# outline from the scan netlist
# Cells and macros fill the core to the target utilization, with the long
# side east-west. Width and height are rounded to the site and row grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($cell_area + $macro_area) / $::env(TARGET_UTILIZATION) }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_width [expr { round(sqrt($core_area * $::env(TARGET_ASPECT)) / $site_width) * $site_width }]
set core_height [expr { round($core_area / $core_width / $row_height) * $row_height }]

set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]]
