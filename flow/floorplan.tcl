# ============================================================================
# floorplan.tcl  Outline on the bank pin grid, then the port pins
# ============================================================================

# The outline is fixed at RTL freeze (specification, section 10.1). It was
# sized once from the netlist that synthesis gave at the freeze: 12,194.6 um2
# of instances after the scan swap, macros included, at 46% starting
# utilization is a core of 26,484 um2, 230.15 x 115.07 um at 2:1. The height
# goes to the nearest multiple of 2.16 um (8 rows, 45 M4 tracks), so that a
# bank flush with the north edge sits on a row and has its M4 pins on
# tracks, and the width to the nearest site that keeps the area: 231.336 x
# 114.480 um, 46.0% and 1.98:1. The margin is the same 2.16 um.
# CORE_UTILIZATION in config.mk only seeds the flow's first outline, which
# this one replaces.
set grid        2.16
set core_width  231.336
set core_height 114.480

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $grid - round($core_height / $grid)) > 1e-6} {
  utl::error FLW 905 "floorplan: the fixed core is off the site or row grid"
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $grid}] [expr {$core_height + 2 * $grid}]] \
    -core_area [list $grid $grid [expr {$core_width + $grid}] [expr {$core_height + $grid}]]
source $::env(MAKE_TRACKS)

utl::info FLW 904 [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

source $::env(PROJECT_ROOT)/flow/pin_placement.tcl
