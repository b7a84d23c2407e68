# ============================================================================
# spare_cells.tcl  Spare gate clusters on a lattice over the core
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# {kind master count}; a count of 0 names a single cell without an index
set spare_mix {
    xnor2 XNOR2x1 6
    xor2  XOR2x1  1
    nand2 NAND2x1 2
    nor2  NOR2x1  2
    nand3 NAND3x1 2
    nor3  NOR3x1  1
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    ao22  AO22x1  2
    aoi22 AOI22x1 1
    inv   INVx1   2
    buf   BUFx4f  1
    flop  SDFHx1  0
    tielo TIELOx1 0
    tiehi TIEHIx1 0
}
set spare_flavour _ASAP7_75t_R

foreach {kind base count} $spare_mix {
    set name ${base}$spare_flavour
    if {[$db findMaster $name] eq "NULL"} {
        utl::error FLW 950 "spare_cells: $name is not in the loaded libraries"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            utl::error FLW 951 "spare_cells: $name is a dont-use cell ($pattern)"
        }
    }
}

# ----------------------------------------------------------------------------
# Rows and sites
# ----------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_x0    [$core xMin]
set core_y0    [$core yMin]
set core_w     [$core dx]
set core_h     [$core dy]
set first_row  [lindex [$block getRows] 0]
set site_w     [[$first_row getSite] getWidth]
set row_h      [[$first_row getSite] getHeight]

# Segments of each row by the y of its bottom edge. Rows are cut around the
# banks with their keep-out, so a cluster that lies on rows alone is clear of
# both.
set row_spans  [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}

proc on_rows {spans y x0 x1} {
    if {![dict exists $spans $y]} {
        return 0
    }
    foreach span [dict get $spans $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Cluster shapes
# ----------------------------------------------------------------------------
# Cells go into rows by width, widest first. Each is one site of padding from
# its neighbours on either side, so neighbouring spares sit two sites apart.
# The usual shape has three rows; a narrow one of six rows is tried beside it
# at each step of the search below, so that a cluster whose lattice point
# falls on a bank can stand in a bank pin channel (9 um wide, about 5 um of
# rows), which the three-row shape does not fit. The nearest place where
# either shape fits is taken, the three-row shape first at equal distance, so
# a point on open rows keeps the three-row shape.
set cells {}
foreach {kind base count} $spare_mix {
    set master [$db findMaster ${base}$spare_flavour]
    if {$count == 0} {
        lappend cells [list $kind $master [$master getWidth]]
    } else {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list ${kind}_$n $master [$master getWidth]]
        }
    }
}
proc cluster_shape {cells rows site_w} {
    set layout {}
    set widths {}
    for {set r 0} {$r < $rows} {incr r} {
        lappend layout {}
        lappend widths 0
    }
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset layout $shortest [concat [lindex $layout $shortest] [list $cell]]
        lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 2] + 2 * $site_w}]
    }
    return [list $layout $widths]
}
set shapes {}
foreach rows {3 6} {
    lappend shapes [concat $rows [cluster_shape $cells $rows $site_w]]
}

# A lattice point lies in row (rows - 1) / 2 of its cluster, counted from the
# bottom, each row centred on it.
proc cluster_fits {spans widths middle row_h x} {
    set rows [llength $widths]
    set below [expr {($rows - 1) / 2}]
    for {set r 0} {$r < $rows} {incr r} {
        set start [expr {$x - [lindex $widths $r] / 2}]
        if {![on_rows $spans [expr {$middle + ($r - $below) * $row_h}] $start [expr {$start + [lindex $widths $r]}]]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------
# Five rows of clusters; the odd rows are offset by half a pitch and hold one
# more, their end clusters pulled 3 um in from the core edge.
set edge_pull [expr {round(3.0 * $dbu)}]
set lattice {}
for {set j 0} {$j < 5} {incr j} {
    set y [expr {$core_y0 + round(($j + 0.5) * $core_h / 5.0)}]
    if {$j % 2 == 0} {
        for {set i 0} {$i < 8} {incr i} {
            lappend lattice [list [expr {$core_x0 + round(($i + 0.5) * $core_w / 8.0)}] $y]
        }
    } else {
        for {set i 0} {$i <= 8} {incr i} {
            set x [expr {$core_x0 + round($i * $core_w / 8.0)}]
            if {$i == 0} {
                set x [expr {$x + $edge_pull}]
            } elseif {$i == 8} {
                set x [expr {$x - $edge_pull}]
            }
            lappend lattice [list $x $y]
        }
    }
}

# A point on a bank, in its keep-out or too near the core edge moves to the
# nearest place where the whole cluster lies on rows, searched on a grid of
# four sites by one row up to 30 um away.
set search_reach [expr {round(30.0 * $dbu)}]
set search_steps {}
for {set i [expr {-$search_reach / (4 * $site_w)}]} {$i <= $search_reach / (4 * $site_w)} {incr i} {
    for {set k [expr {-$search_reach / $row_h}]} {$k <= $search_reach / $row_h} {incr k} {
        set dx [expr {$i * 4 * $site_w}]
        set dy [expr {$k * $row_h}]
        lappend search_steps [list [expr {double($dx) * $dx + double($dy) * $dy}] $dx $dy]
    }
}
set search_steps [lsort -real -index 0 $search_steps]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set moved      0
set narrow     0
set narrow_names {}
set worst_move 0.0
set touched    {}
set tie_nets   {}
for {set c 0} {$c < [llength $lattice]} {incr c} {
    lassign [lindex $lattice $c] lattice_x lattice_y
    set found 0
    foreach step $search_steps {
        lassign $step distance dx dy
        set x [expr {$lattice_x + $dx}]
        set y [expr {$lattice_y + $dy}]
        set middle [expr {$core_y0 + (($y - $core_y0) / $row_h) * $row_h}]
        foreach shape $shapes {
            lassign $shape rows layout widths
            if {[cluster_fits $row_spans $widths $middle $row_h $x]} {
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    if {!$found} {
        utl::error FLW 952 [format "spare_cells: no room for cluster %d within 30 um of (%.2f, %.2f)" $c \
            [expr {double($lattice_x) / $dbu}] [expr {double($lattice_y) / $dbu}]]
    }
    set move [expr {hypot($x - $lattice_x, $y - $lattice_y) / $dbu}]
    if {$move > 0} {
        incr moved
        set worst_move [expr {max($worst_move, $move)}]
    }
    set prefix [format "spare_%02d" $c]

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set spares  {}
    if {$rows != 3} {
        incr narrow
        lappend narrow_names $prefix
    }
    set below [expr {($rows - 1) / 2}]
    for {set r 0} {$r < $rows} {incr r} {
        set row_y [expr {$middle + ($r - $below) * $row_h}]
        set place_x [expr {$x - [lindex $widths $r] / 2 + $site_w}]
        set place_x [expr {$core_x0 + (($place_x - $core_x0) / $site_w) * $site_w}]
        foreach cell [lindex $layout $r] {
            lassign $cell kind master width
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $place_x $row_y
            $inst setPlacementStatus PLACED
            set place_x [expr {$place_x + $width + 2 * $site_w}]
            lappend spares $inst
        }
    }

    # Every input of every spare, flop clock included, sits on the cluster's
    # own TIELO. The TIEHI output and the spare outputs stay open for an ECO.
    set low [$block findInst ${prefix}_tielo]
    [$low findITerm L] connect $tie_net
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        if {![[$inst getMaster] isSequential]} {
            lappend touched [$inst getName]
        }
    }
    lappend tie_nets [$tie_net getName]
}

# Supplies are connected first, since global_connect skips a cell that cannot
# be touched. The tree builder stops on such a flop (ODB-0370), so the spare
# flops are left free, with every pin on the tie net.
global_connect
set_dont_touch [get_cells $touched]
set_dont_touch [get_nets $tie_nets]

utl::info FLW 953 [format "spare_cells: %d clusters of %d cells, %d moved off banks or edges, by %.2f um at most, %d in the narrow shape (%s)" \
    [llength $lattice] [llength $cells] $moved $worst_move $narrow [join $narrow_names {, }]]
