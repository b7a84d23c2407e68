# ============================================================================
# cts_post.tcl  Bank clocks, constraints and repair once the tree exists
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built, and
# the timing repair that the tree step skipped runs against them at both
# corners once the bank gates hang on the tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/fec_rx_flow.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank clock gates on the register tree
# ----------------------------------------------------------------------------
# Each bank gate takes its clock from the branch of the free-running register
# nearest its bank, one to three levels above that register's leaf, and at
# the size whose bank clock arrives closest to its target. The gate's own
# delay then stands in for the levels below. The leaf must trace back to the
# clock port through buffers only, since a register behind a clock gate would
# gate the bank.
#
# The banks ask 50 ps of hold on every input, which registers drive directly,
# so a bank clocked with the registers needs a hold buffer on most of its
# pins. The bank clock is aimed 35 ps ahead of the free registers' mean
# instead. That spends setup of the register to bank paths, which have more
# than 100 ps to spare, and gives the read paths the same time back.
set bank_clock_lead 35.0
proc leaf_reaches_port {net port_net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $port_net} {
            return 1
        }
        set driver [net_driver $net]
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc mid_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set free_arrivals {}
set bank_pin      [dict create]
set leaf_is_free  [dict create]
set clock_net     [$block findNet [lindex $::bank_gates 0 2]]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict set bank_pin [$inst getName] $pin
        continue
    }
    set leaf [$iterm getNet]
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || $leaf eq "NULL"} {
        continue
    }
    if {![dict exists $leaf_is_free [$leaf getName]]} {
        dict set leaf_is_free [$leaf getName] [leaf_reaches_port $leaf $clock_net]
    }
    if {[dict get $leaf_is_free [$leaf getName]]} {
        lappend free_arrivals [mid_arrival $pin]
    }
}
set target [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
set target [expr {$target - $bank_clock_lead}]
utl::info FLW 909 [format "cts_post: %d registers on buffered leaves, bank clock target %.1f ps" \
    [llength $free_arrivals] $target]

foreach entry $::bank_gates {
    lassign $entry gate_name bank_name port_name
    set gate      [$block findInst $gate_name]
    set bank      [$block findInst $bank_name]
    set port_net  [$block findNet $port_name]
    lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y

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

    regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> flavour
    set net        $best_net
    set best       {}
    set best_error 1e30
    set tried      {}
    for {set level 1} {$level <= 3 && $net ne $port_net} {incr level} {
        set net [[[[net_driver $net] getInst] findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
        estimate_parasitics -placement
        foreach size {2 3 4 5} {
            $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$flavour]
            set arrival [mid_arrival [dict get $bank_pin $bank_name]]
            lappend tried [format "L%d x%d %.1f" $level $size $arrival]
            if {abs($arrival - $target) < $best_error - 0.5} {
                set best       [list $net $size $level $arrival]
                set best_error [expr {abs($arrival - $target)}]
            }
        }
    }
    lassign $best net size level arrival
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$flavour]
    estimate_parasitics -placement
    utl::info FLW 907 [format "cts_post: %s ICGx%d on %s, level %d, bank clock %.1f ps, nearest free register %.1f um (%s)" \
        $gate_name $size [$net getName] $level $arrival [ord::dbu_to_microns $best_distance] [join $tried {, }]]
}

# ----------------------------------------------------------------------------
# Unit gate sizes
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/gate_sizing.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains in clock arrival order, then repair
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/scan_order.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
