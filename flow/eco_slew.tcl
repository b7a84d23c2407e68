# ============================================================================
# eco_slew.tcl  Slew repair on the routed block after Vt recovery
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The clock slew limit binds at TT, which the flow's own corners leave out, so
# the kit's typical views join as a third corner of this session. Its slews
# equal those of a session that loads TT alone.
set ::env(CORNERS)           "slow fast typical"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Data pins are held to 90% of the Liberty limit (320 ps) at either corner.
# Register and bank clock pins are held to 56 ps at TT, against the 60 ps
# limit. The repair judges them on the old extraction, and the 4 ps cover
# the clock nets that it routes again, which are extracted only at the end.
set data_slew_bound  288.0
set clock_slew_bound 56.0
set clock_slew_limit 60.0
set group_size       24
set split_buffer     BUFx4f_ASAP7_75t_L
set buffer_sizes     {BUFx12 BUFx12f BUFx16f BUFx24}

# ----------------------------------------------------------------------------
# Extracted parasitics at all three corners
# ----------------------------------------------------------------------------
# The router's wires are those of the final report's extraction. The Vt
# swaps moved none, so that extraction is read rather than a new one. A swap
# drops the parasitics of the nets on the cell's pins, so it is read again
# after each round of swaps.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    utl::error FLW 920 "eco_slew: $spef is missing"
}
proc annotate {} {
    foreach corner {slow fast typical} {
        read_spef -corner $corner $::spef
    }
}
annotate

# ----------------------------------------------------------------------------
# Clock network nets
# ----------------------------------------------------------------------------
set clock_nets [dict create]
foreach port {clk ring_clk} {
    set pending [list [$block findNet $port]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $clock_nets [$net getName]]} {
            continue
        }
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Data pins near their slew limit
# ----------------------------------------------------------------------------
set slow_data [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    if {[string match spare_* [get_full_name $pin]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $data_slew_bound} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
        continue
    }
    dict lappend slow_data [get_full_name $net] [list [get_full_name $pin] $slew]
}
utl::info FLW 921 "eco_slew: [dict size $slow_data] data nets near the slew limit"

# Global routing watches the edits from here on.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock pins at TT
# ----------------------------------------------------------------------------
set typical [list [sta::find_scene typical]]

proc typical_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew_scenes_string rise $::typical max 0 3], \
                      [$vertex slew_scenes_string fall $::typical max 0 3])}]
}

# Spare flops hang on their tie nets and stay as they are.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![string match spare_* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst_clock_slew {} {
    set worst 0.0
    set name  ""
    set over  0
    foreach pin [register_clock_pins] {
        set slew [typical_slew $pin]
        if {$slew > $::clock_slew_bound} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set name  [get_full_name $pin]
        }
    }
    return [list $worst $name $over]
}

# Pins over a bound, by the instance that drives them
proc slow_clock_pins {bound} {
    set found [dict create]
    foreach pin [register_clock_pins] {
        set slew [typical_slew $pin]
        if {$slew <= $bound} {
            continue
        }
        set driver ""
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 928 "eco_slew: [get_full_name $pin] has no driver cell"
        }
        dict lappend found $driver [list $pin $slew]
    }
    return $found
}

lassign [worst_clock_slew] worst name over
utl::info FLW 929 [format "eco_slew: clock pins at TT, worst %.1f ps at %s, %d over %.0f ps" \
    $worst $name $over $clock_slew_bound]

# ----------------------------------------------------------------------------
# Clock drivers: SLVT flavour, then the next drive strength
# ----------------------------------------------------------------------------
# A flavour swap keeps the footprint, but global routing, which watches the
# edits from here on, takes the wires off every net of the swapped cell, so
# those nets are routed again below. Where a swap is not enough,
# the buffer takes the next size up, to be legalized and routed below. The
# new route moved the far pin of a resized leaf by 1.5 ps in trials, so a
# resized driver's pins are held 2 ps lower. A bank clock pin (25 fF) at the
# end of a long leaf wire gains little from a larger driver, so its net goes
# to a split instead.
set reroute_allowance 2.0
set swapped    0
set resized    {}
set split_nets [dict create]
for {set round 0} {$round < 5} {incr round} {
    set changed 0
    dict for {name pins} [slow_clock_pins [expr {$clock_slew_bound - $reroute_allowance}]] {
        if {[dict exists $split_nets $name]} {
            continue
        }
        set inst [$block findInst $name]
        set pins [lsort -real -decreasing -index 1 $pins]
        lassign [lindex $pins 0] pin worst
        if {$worst <= $clock_slew_bound && $inst ni $resized} {
            continue
        }
        set master  [[$inst getMaster] getName]
        set on_bank [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
        if {![regexp {^((BUF|ICG)[^_]*)_ASAP7_75t_(SL|L|R)$} $master -> base family flavour]} {
            dict set split_nets $name $pins
            continue
        }
        if {$flavour ne "SL"} {
            $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
            incr swapped
            incr changed
            utl::info FLW 922 [format "eco_slew: %s %s to SLVT for %s at %.1f ps" $name $master \
                [get_full_name $pin] $worst]
            continue
        }
        set size [lsearch -exact $buffer_sizes $base]
        if {$on_bank || $size < 0 || $size == [llength $buffer_sizes] - 1} {
            dict set split_nets $name $pins
            continue
        }
        set next [lindex $buffer_sizes $size+1]_ASAP7_75t_SL
        $inst swapMaster [$db findMaster $next]
        lappend resized $inst
        incr changed
        utl::info FLW 930 [format "eco_slew: %s %s to %s for %s at %.1f ps" $name $master $next \
            [get_full_name $pin] $worst]
    }
    if {$changed == 0} {
        break
    }
    annotate
}
set resized [lsort -unique $resized]

# ----------------------------------------------------------------------------
# Clock pins that still miss: a twin of the driver takes them
# ----------------------------------------------------------------------------
# The twin hangs on the driver's input net among the pins that it takes, so
# those pins keep their depth in the tree and their arrival moves by the wire
# alone. The twin's net has no parasitics in this session, so the split is
# judged on the final extraction.
set twins {}
dict for {name pins} $split_nets {
    set inst  [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        utl::warn FLW 931 "eco_slew: $name has no input A, its slow clock pins stay on it"
        continue
    }
    set count [llength $twins]
    set twin  [odb::dbInst_create $block [$inst getMaster] eco_slew_clock_buffer_$count]
    set net   [odb::dbNet_create $block eco_slew_clock_net_$count]
    $net setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm Y] connect $net
    dict set clock_nets [$net getName] 1

    set sum_x 0.0
    set sum_y 0.0
    foreach entry $pins {
        set pin   [lindex $entry 0]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $net
    }
    $twin setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
    $twin setPlacementStatus PLACED
    lappend twins $twin
    utl::info FLW 932 [format "eco_slew: %s takes %d pins of %s, first %s at %.1f ps" [$twin getName] \
        [llength $pins] $name [get_full_name [lindex $pins 0 0]] [lindex $pins 0 1]]
}
lassign [worst_clock_slew] worst name over
utl::info FLW 933 [format "eco_slew: %d swapped, %d resized, %d twins; worst clock pin at TT %.1f ps at %s before routing" \
    $swapped [llength $resized] [llength $twins] $worst $name]

# ----------------------------------------------------------------------------
# Data nets: the far loads move behind buffers of their own
# ----------------------------------------------------------------------------
# Loads are split by halving the group along its longer side until each part
# has at most group_size loads. The part nearest the driver stays on the net,
# and every other part gets a buffer at its centre.
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_loads [lrange $sorted $half end] $size]]
}

set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name [dict keys $slow_data] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        utl::warn FLW 923 "eco_slew: $name has no driver cell or one load, left as it is"
        continue
    }
    set groups [split_loads $loads [expr {min($group_size, ([llength $loads] + 1) / 2)}]]

    # the group nearest the driver stays
    set nearest 0
    set best 1e30
    for {set i 0} {$i < [llength $groups]} {incr i} {
        foreach load [lindex $groups $i] {
            set distance [expr {abs([lindex $load 1] - [lindex $driver 0]) + abs([lindex $load 2] - [lindex $driver 1])}]
            if {$distance < $best} {
                set best $distance
                set nearest $i
            }
        }
    }

    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
        if {$i == $nearest} {
            continue
        }
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load [lindex $groups $i] {
            lassign $load iterm x y
            # The database's names carry escaped brackets, so the pin is found
            # by its path, which a get_pins pattern would escape twice.
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 942 "eco_slew: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend pins $pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count_in_group [llength [lindex $groups $i]]
        set x [expr {$sum_x / $count_in_group / $dbu}]
        set y [expr {$sum_y / $count_in_group / $dbu}]
        set timing_net [sta::find_net $name]
        if {$timing_net eq "NULL" || $timing_net eq ""} {
            set timing_net [get_nets [string map {[ \\[ ] \\]} $name]]
        }
        insert_buffer -buffer_cell $split_buffer -net $timing_net \
            -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
        incr count
    }
    utl::info FLW 924 "eco_slew: $name, [llength $loads] loads in [llength $groups] groups"
}
# A buffer on a net inside a module takes the module's prefix.
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match *eco_slew_buffer_* [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {[llength $new_cells] != $count} {
    utl::error FLW 927 "eco_slew: $count buffers added but [llength $new_cells] found"
}
utl::info FLW 925 "eco_slew: $count data buffers added"

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only these move.
set moving [concat $new_cells $twins $resized]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $moving {
    $inst setPlacementStatus PLACED
}

# A new cell that abuts a locked one can cover the only access point of the
# neighbour's pin, and the router then stops (DRT-1231). One free site on
# each side of the new and resized cells avoids that.
foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the changed nets, then fill
# ----------------------------------------------------------------------------
# A twin's input net and the net that it took loads from both change.
set changed_nets [dict create]
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach name [dict keys $split_nets] {
    set net [[[$block findInst $name] findITerm Y] getNet]
    dict set changed_nets [$net getName] $net
}

utl::info FLW 937 "eco_slew: [dict size $changed_nets] nets routed again"
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Old wires that end on a gcell line over a pin
# ----------------------------------------------------------------------------
# The router cuts every route at its worker edges, which lie on gcell lines,
# so a routed block keeps wire ends on those lines. An incremental route takes
# an old net into a worker from its wire ends. Where such an end lies on a pin
# whose access points all sit in the next worker, as on the long M2 scan
# enable pin of SDFHx1, the route stops with DRT-1231 on a cell that no change
# touched. Those nets are routed again with the changed ones.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set on_x [dict create]
set on_y [dict create]
foreach x $grid_x {
    dict set on_x $x 1
}
foreach y $grid_y {
    dict set on_y $y 1
}

proc crosses_line {lines low high} {
    set index [lsearch -sorted -integer -bisect $lines $high]
    return [expr {$index >= 0 && [lindex $lines $index] >= $low}]
}

proc end_on_pin {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[crosses_line $::grid_x [$rect xMin] [$rect xMax]] ||
                [crosses_line $::grid_y [$rect yMin] [$rect yMax]]} {
                lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    if {[llength $pins] == 0} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set x_min [$shape xMin]
            set y_min [$shape yMin]
            set x_max [$shape xMax]
            set y_max [$shape yMax]
            foreach pin $pins {
                lassign $pin pin_layer pin_x_min pin_y_min pin_x_max pin_y_max
                if {$pin_layer ne $layer || $pin_x_min > $x_max || $pin_x_max < $x_min ||
                    $pin_y_min > $y_max || $pin_y_max < $y_min} {
                    continue
                }
                foreach x [list $x_min $x_max] {
                    if {[dict exists $::on_x $x] && $x >= $pin_x_min && $x <= $pin_x_max} {
                        return 1
                    }
                }
                foreach y [list $y_min $y_max] {
                    if {[dict exists $::on_y $y] && $y >= $pin_y_min && $y <= $pin_y_max} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set edge_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    if {[end_on_pin $net]} {
        dict set edge_nets [$net getName] $net
    }
}
dict for {name net} $edge_nets {
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 940 "eco_slew: [dict size $edge_nets] more nets with a wire end on a gcell line over a pin routed again"
global_route -end_incremental

# A route that has stopped leaves its partial wires and markers in the
# router, and a second detailed_route in this session reports those markers
# to the end, so the route runs once.
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_slew_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

set report  [open $::env(REPORTS_DIR)/7_eco_slew_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers > 0} {
    utl::error FLW 941 "eco_slew: $markers router markers left in 7_eco_slew_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ----------------------------------------------------------------------------
# Clock pins at TT on the routed wires
# ----------------------------------------------------------------------------
# The database is written first, since an extraction in this session would
# drop the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_eco_slew.spef
write_spef $spef
annotate

lassign [worst_clock_slew] worst name over
if {$worst > $clock_slew_limit} {
    utl::error FLW 934 [format "eco_slew: %s at %.1f ps at TT after routing, over the %.0f ps limit" \
        $name $worst $clock_slew_limit]
}
if {$over > 0} {
    utl::warn FLW 935 [format "eco_slew: %d clock pins over %.0f ps at TT after routing, worst %s at %.1f ps" \
        $over $clock_slew_bound $name $worst]
}
utl::info FLW 936 [format "eco_slew: worst clock pin at TT after routing %.1f ps at %s" $worst $name]
