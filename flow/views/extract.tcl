# ============================================================================
# extract.tcl  Final netlists and parasitics of the routed block
# ============================================================================

set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_ODB)

# Plain slashes in every flat name, as load_block.tcl reads the block
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fillers, decaps and taps have no Liberty view. They stay in the netlist for
# LVS, with the supply pins, and leave the one for timing.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

write_verilog -include_pwr_gnd $views/fec_rx.v
write_verilog -remove_cells $physical $views/fec_rx_nofill.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of rules, so one extraction serves every corner, as in
# sign-off. The cut resistances come with the database from the platform.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "extract: [$layer getName] [format %.1f [$layer getResistance]] ohm a cut"
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $views/work/extracted.spef
