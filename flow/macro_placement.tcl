# ============================================================================
# macro_placement.tcl  Places the symbol and erasure list banks
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_low   [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top   [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# Pin channel on the west (pin) side of each bank, for the wrapper registers
# and hold buffers
set channel 9.0

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Nearest placement site at or left of x
proc on_site {x} {
    set block [ord::get_db_block]
    set left  [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set site  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    return [expr {$left + floor(($x - $left) / $site + 1e-6) * $site}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Symbol banks: east third, flush with the north and south edges, pins west
# ----------------------------------------------------------------------------
# Banks 0 and 1 on the south edge, 2 and 3 on the north edge; the east bank of
# each pair is flush with the east edge, with one pin channel between the two.
set symbol_banks [instances_of fakeram7_128x64]
lassign [master_size fakeram7_128x64] bank_width bank_height
set east_x [on_site [expr {$core_right - $bank_width}]]
set west_x [on_site [expr {$east_x - $channel - $bank_width}]]
set north_y [expr {$core_top - $bank_height}]

foreach inst $symbol_banks x [list $west_x $east_x $west_x $east_x] \
                           y [list $core_low $core_low $north_y $north_y] {
    place_macro -macro_name $inst -location [list $x $y] -orientation R0
}

# ----------------------------------------------------------------------------
# Erasure list banks: south edge beside the marker, pins west
# ----------------------------------------------------------------------------
set list_banks [instances_of fakeram7_64x21]
lassign [master_size fakeram7_64x21] list_width list_height
set list_x [on_site [expr {$core_left + 0.215 * $core_width}]]

foreach inst $list_banks {
    place_macro -macro_name $inst -location [list $list_x $core_low] -orientation R0
    set list_x [on_site [expr {$list_x + $list_width + $channel}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are cut 2 um around every bank (MACRO_ROWS_HALO). The pin channel keeps
# its rows but is held to half density, so that buffers still fit there later.
foreach inst [concat $symbol_banks $list_banks] {
    set box [[[ord::get_db_block] findInst $inst] getBBox]
    set left   [ord::dbu_to_microns [$box xMin]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top    [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list [expr {$left - $channel}] $bottom $left $top] -max_density 50
}
