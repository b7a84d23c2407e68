# ============================================================================
# global_place_post.tcl  After global placement: channels, scan, spares
# ============================================================================

# The half-density blockages in the bank pin channels only steer global
# placement. The legalizer would treat them as hard and reject the taps and
# end caps inside them, so they are removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
