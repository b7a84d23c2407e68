# ============================================================================
# pin_placement.tcl  Places the ports by interface on their edges
# ============================================================================

set block   [ord::get_db_block]
set die     [$block getDieArea]
set width   [ord::dbu_to_microns [$die dx]]
set height  [ord::dbu_to_microns [$die dy]]
# Height of the symbol banks in the east corners, from their master as the
# macro placement takes it
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_128x64] getHeight]]

# Spreads ports evenly from one point to another along an edge, each on the
# nearest track of its layer (M4 across the west and east edges, M5 across
# the north and south edges).
proc spread_pins {ports edge from to width height} {
    set depth  0.240
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch  [ord::dbu_to_microns [$tech_layer getPitch]]
    set offset 0.012
    set wire   [ord::dbu_to_microns [$tech_layer getWidth]]
    set count  [llength $ports]
    set step   [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]

    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$from + $i * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set inset [expr {$depth / 2}]
        switch $edge {
            west  { set location [list $inset $along];                  set size [list $depth $wire] }
            east  { set location [list [expr {$width - $inset}] $along];  set size [list $depth $wire] }
            south { set location [list $along $inset];                  set size [list $wire $depth] }
            north { set location [list $along [expr {$height - $inset}]]; set size [list $wire $depth] }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# ----------------------------------------------------------------------------
# West: samples from the equalizer, lane 0 at the top
# ----------------------------------------------------------------------------
set samples [concat rx_cw_start rx_valid [bus rx_sample 48]]
spread_pins [lreverse $samples] west [expr {0.25 * $height}] [expr {0.75 * $height}] \
    $width $height

# ----------------------------------------------------------------------------
# East: corrected words to the PCS, between the north and south symbol banks
# ----------------------------------------------------------------------------
set words [concat [bus pcs_data 60] pcs_valid pcs_uncorrectable]
spread_pins $words east [expr {$bank_height + 6.0}] [expr {$height - $bank_height - 6.0}] \
    $width $height

# ----------------------------------------------------------------------------
# North: configuration ring, west of the symbol banks
# ----------------------------------------------------------------------------
set ring [concat ring_clk ring_rst_n [bus ring_node_id 2] [bus ring_in 16] ring_in_valid \
                 [bus ring_out 16] ring_out_valid]
spread_pins $ring north [expr {0.30 * $width}] [expr {0.50 * $width}] \
    $width $height

# ----------------------------------------------------------------------------
# South: clock and reset at the centre, scan on either side
# ----------------------------------------------------------------------------
set south [concat [bus scan_in 8] scan_en scan_mode clk rst_n [bus scan_out 8]]
spread_pins $south south [expr {0.5 * $width - 10.0}] [expr {0.5 * $width + 10.0}] \
    $width $height
