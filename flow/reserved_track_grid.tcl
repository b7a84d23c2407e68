# ============================================================================
# reserved_track_grid.tcl  M7 track grid and the SoC's reserved tracks
# ============================================================================

# M7 runs vertically; track k lies at x = offset + k * pitch from the die's
# left edge. Tracks with k divisible by three belong to the SoC's buses.
set m7_layer  [[ord::get_db_tech] findLayer M7]
set m7_pitch  [ord::dbu_to_microns [$m7_layer getPitch]]
set m7_width  [ord::dbu_to_microns [$m7_layer getWidth]]
set m7_offset_x 0.016

proc m7_track_x {track} {
    return [expr {$::m7_offset_x + $track * $::m7_pitch}]
}

# First track at or right of x whose index is residue mod 3
proc m7_track_at {x residue} {
    set track [expr {int(ceil(($x - $::m7_offset_x) / $::m7_pitch))}]
    while {$track % 3 != $residue} { incr track }
    return $track
}

proc m7_reserved {track} {
    return [expr {$track % 3 == 0}]
}
