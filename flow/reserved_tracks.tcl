# ============================================================================
# reserved_tracks.tcl  Blocks every third M7 track for the SoC
# ============================================================================

source $::env(PROJECT_ROOT)/flow/reserved_track_grid.tcl

set block  [ord::get_db_block]
set die    [$block getDieArea]
set top    [$die yMax]
set right  [ord::dbu_to_microns [$die xMax]]
set half   [ord::microns_to_dbu [expr {$m7_width / 2.0}]]
set count  0

for {set track 0} {[m7_track_x $track] < $right} {incr track 3} {
    set center [ord::microns_to_dbu [m7_track_x $track]]
    odb::dbObstruction_create $block $m7_layer [expr {$center - $half}] [$die yMin] \
        [expr {$center + $half}] $top
    incr count
}

utl::info FLW 903 "reserved_tracks: $count M7 tracks blocked for the SoC"
