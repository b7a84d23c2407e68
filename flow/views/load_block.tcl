# ============================================================================
# load_block.tcl  Routed block with Liberty and parasitics per corner
# ============================================================================

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set reader [open $::env(VIEWS_DIR)/work/liberty/$corner.list]
    foreach file [split [string trim [read $reader]] \n] {
        read_liberty -corner $corner $file
    }
    close $reader
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
read_db $::env(VIEWS_ODB)

# The tree builder escapes the slashes of names under a kept module, and the
# other flat names carry plain ones. One form is needed for the parasitics,
# so every name takes the plain form, as sign-off reads the block.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEF divides names with '|', since flat names hold '/'.
sta::set_path_divider |
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}
sta::set_path_divider /
