# ============================================================================
# cts_post.tcl  Bank clocks, constraints and repair once the tree exists
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank clock pins on the register tree
# ----------------------------------------------------------------------------
# Each bank takes the leaf net of the nearest free-running register, so that
# it is clocked with the wrapper registers around it. A register behind a
# clock gate would gate the bank, so the leaf must trace back to the clock
# port through buffers only.
proc leaf_reaches_port {net port_net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $port_net} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^BUF} [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

foreach entry $::bank_clock_pins {
    lassign $entry bank_name port_name
    set bank      [$block findInst $bank_name]
    set port_net  [$block findNet $port_name]
    set clock_pin [$bank findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    set best_net      NULL
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        if {[leaf_reaches_port $leaf $port_net]} {
            set best_net      $leaf
            set best_distance $distance
        }
    }
    if {$best_net eq "NULL"} {
        utl::error FLW 906 "cts_post: no free-running leaf for $bank_name"
    }
    $clock_pin connect $best_net
    utl::info FLW 907 [format "cts_post: %s on %s, %.1f um away" $bank_name [$best_net getName] \
        [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree built, then repair
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built, and
# the timing repair that the tree step skipped runs against them at both
# corners.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/fec_rx_flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
