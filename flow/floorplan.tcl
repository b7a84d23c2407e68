# ============================================================================
# floorplan.tcl  Outline on the bank pin grid, then the port pins
# ============================================================================

# CORE_UTILIZATION and CORE_ASPECT_RATIO size the core. Its height is then
# rounded up to a multiple of 2.16 um (8 rows, 45 M4 tracks), so that a bank
# flush with the north edge sits on a row and has its M4 pins on tracks, and
# the margin is set to the same 2.16 um.
set grid    2.16
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set site    [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]

set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $grid - 1e-6) * $grid}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $grid}] [expr {$core_height + 2 * $grid}]] \
    -core_area [list $grid $grid [expr {$core_width + $grid}] [expr {$core_height + $grid}]]
source $::env(MAKE_TRACKS)

utl::info FLW 904 [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

source $::env(PROJECT_ROOT)/flow/pin_placement.tcl
