# ============================================================================
# check_spliced.tcl  Router rule check of a database in a box
# ============================================================================
# The routing session holds every other net as special wires, and the router
# checks no corner spacing against special wires: on run full8's block three
# M3 corner-spacing markers between rerouted and held wires came out only
# once the wires were regular again. This session checks the spliced
# database, where every wire is regular, over the box that holds the routed
# nets. The caller checks the start in the same box, and counts only the
# markers that the start lacks.

read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    error "check_spliced: the database has no gcell grid"
}
set box $::env(ECO_CHECK_BOX)
if {[llength $box] != 4} {
    error "check_spliced: box '$box' is not four numbers"
}
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
set category [$block findMarkerCategory eco_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "check_spliced: $count markers in ($box)"
