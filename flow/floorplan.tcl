source $::env(FLOW_DIR)/load.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline on the row and track grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(CORE_MARGIN) margin_x margin_y
if {[info exists ::env(FLOORPLAN_OUTLINE_TCL)] && $::env(FLOORPLAN_OUTLINE_TCL) ne ""} {
  source $::env(FLOORPLAN_OUTLINE_TCL)
} else {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
}
set columns [expr {int(($die_width - 2 * $margin_x) / (2 * $site_width) + 1e-6) * 2}]
set rows [expr {int(($die_height - 2 * $margin_y) / (8 * $row_height) + 1e-6) * 8}]
set core_width [expr {$columns * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f [expr {$core_width + 2 * $margin_x}]] x [format %.3f [expr {$core_height + 2 * $margin_y}]] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

source $::env(MACRO_PLACEMENT_TCL)
source $::env(IO_PLACEMENT_TCL)

save_stage 2_1_floorplan
