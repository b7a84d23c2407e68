# ============================================================================
# spare_padding.tcl  One free site beside each spare cell
# ============================================================================

# The legalizer keeps its padding only for the session, so it is set again
# before each detailed placement that should keep neighbours off the spares.
# The free site leaves an ECO route room to reach the spare's pins.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
    }
}
