# ============================================================================
# eco_slew.tcl  Slew repair on the routed block after Vt recovery
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Data pins are held to 90% of the Liberty limit (320 ps) at either corner.
# The clock's 60 ps limit is judged at TT, which this session does not load:
# TT slews on the clock leaves run at about 0.84 of the slow corner's, so a
# clock pin over 66 ps slow would be within 5% of the limit at TT.
set data_slew_bound  288.0
set clock_slew_bound 66.0
set group_size       24
set split_buffer     BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
# The router's wires are those of the final report's extraction. The Vt
# swaps moved none, so that extraction is read rather than a new one.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    utl::error FLW 920 "eco_slew: $spef is missing"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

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
# Pins near their slew limit
# ----------------------------------------------------------------------------
set slow_data  [dict create]
set slow_clock [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $clock_slew_bound} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} {
        # register clock pins only; the banks' clock pins have their own timing
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            dict lappend slow_clock $name [list [get_full_name $pin] $slew]
        }
    } elseif {$slew > $data_slew_bound} {
        dict lappend slow_data $name [list [get_full_name $pin] $slew]
    }
}
utl::info FLW 921 "eco_slew: [dict size $slow_data] data nets and [dict size $slow_clock] clock nets near the slew limit"

# ----------------------------------------------------------------------------
# Clock leaves: the leaf buffer takes the SLVT flavour
# ----------------------------------------------------------------------------
# A flavour swap keeps the footprint and every wire, and a faster edge at the
# buffer brings the far pin under the limit. The leaf's arrival moves by a
# few ps, which sign-off judges with the rest of the tree.
set swapped 0
dict for {name pins} $slow_clock {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
            $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
            incr swapped
            utl::info FLW 922 "eco_slew: [$inst getName] $master to SLVT for [lindex $pins 0]"
        }
    }
}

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

# Global routing watches the edits from here on.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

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
            lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count_in_group [llength [lindex $groups $i]]
        set x [expr {$sum_x / $count_in_group / $dbu}]
        set y [expr {$sum_y / $count_in_group / $dbu}]
        insert_buffer -buffer_cell $split_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] \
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
utl::info FLW 925 "eco_slew: $swapped clock buffers swapped, $count buffers added"

# ----------------------------------------------------------------------------
# Placement of the new buffers
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the changed nets, then fill
# ----------------------------------------------------------------------------
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_slew_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
