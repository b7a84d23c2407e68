# ============================================================================
# scan_order.tcl  Re-stitches the scan chains by clock arrival
# ============================================================================

set scan_block    [ord::get_db_block]
set scan_chains   8
set arrival_bin   4.0
set leaf_window   2.0
set late_capture  5.0

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_master {inst} {
    return [[$inst getMaster] getName]
}

proc scan_center {inst} {
    return [scan_center_box [$inst getBBox]]
}

proc scan_center_box {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The port or flop behind a net, through buffers, inverters and gates, as
# scan_stitch.tcl traces it: {port NAME}, {flop NAME} or {}
proc scan_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list port [[lindex $bterms 0] getName]]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] && ![string match ICG* [scan_master $inst]]} {
            return [list flop [$inst getName]]
        }
        set net NULL
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return {}
}

# The scan flop whose D a first stage feeds, through buffers and inverters
proc scan_second_stage {inst} {
    set pending [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $pending] > 0} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load   [$iterm getInst]
                set master [scan_master $load]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return [$load getName]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set pending $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Each chain is walked from its scan_in port, past the input buffer, along
# SI and lockup latch D pins. Only its head net, its scan_out buffer and its
# lockup latches are kept, since membership is worked out again below.
set chain_heads   {}
set chain_tails   {}
set old_lockups   {}
set stitched      0
for {set c 0} {$c < $scan_chains} {incr c} {
    set chain_net [[$scan_block findBTerm "scan_in\[$c\]"] getNet]
    while 1 {
        set loads {}
        foreach load [$chain_net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [scan_master [lindex $loads 0]]]} {
            break
        }
        set chain_net [[[lindex $loads 0] findITerm Y] getNet]
    }

    # The placement's stitching leaves the port on the first flop's SI. Each
    # scan_in port gets an input buffer of its own, as the other inputs have,
    # placed at the port for the legalizer to move, so that no port meets a
    # flop's pin whichever flop the chain opens with below.
    if {[llength [$chain_net getBTerms]]} {
        set buffer_name "scan_in_buffer_$c"
        if {[$scan_block findInst $buffer_name] ne "NULL"} {
            utl::error FLW 948 "scan_order: $buffer_name exists, but scan_in\[$c\] meets no buffer"
        }
        set port_loads {}
        foreach load [$chain_net getITerms] {
            if {[$load isInputSignal]} {
                lappend port_loads $load
            }
        }
        set buffer     [odb::dbInst_create $scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
        set buffer_net [odb::dbNet_create $scan_block "${buffer_name}_y"]
        foreach load $port_loads {
            $load disconnect
            $load connect $buffer_net
        }
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $buffer_net
        lassign [scan_center_box [[$scan_block findBTerm "scan_in\[$c\]"] getBBox]] port_x port_y
        $buffer setLocation $port_x $port_y
        $buffer setPlacementStatus PLACED
        set chain_net $buffer_net
    }
    lappend chain_heads $chain_net

    for {set step 0} {$step < 100000} {incr step} {
        set next_cell ""
        foreach load [$chain_net getITerms] {
            set load_master [scan_master [$load getInst]]
            set load_pin    [[$load getMTerm] getName]
            if {([string match SDFH* $load_master] && $load_pin eq "SI") || ([string match DLL* $load_master] && $load_pin eq "D")} {
                set next_cell [$load getInst]
            }
        }
        if {$next_cell eq ""} {
            break
        }
        if {[string match DLL* [scan_master $next_cell]]} {
            lappend old_lockups $next_cell
            set chain_net [[$next_cell findITerm Q] getNet]
        } else {
            incr stitched
            set chain_net [[$next_cell findITerm QN] getNet]
        }
    }

    set port_driver [scan_driver [[$scan_block findBTerm "scan_out\[$c\]"] getNet]]
    if {$port_driver eq "" || ![regexp {^BUF} [scan_master [$port_driver getInst]]]} {
        utl::error FLW 941 "scan_order: scan_out\[$c\] is not driven by a buffer"
    }
    lappend chain_tails [[$port_driver getInst] findITerm A]
}

# ----------------------------------------------------------------------------
# Clock arrival and launch time of every scan flop
# ----------------------------------------------------------------------------
# Arrivals are the early ones, which come from the fast corner, where hold
# is tightest. The launch time is the early arrival at QN, because the load
# on QN moves clock-to-output by up to 40 ps, more than the tree's spread.
set ::scan_flop_leaf    [dict create]
set ::scan_leaf_flops   [dict create]
set ::scan_flop_arrival [dict create]
set ::scan_flop_late    [dict create]
set ::scan_flop_launch  [dict create]
set ::scan_flop_place   [dict create]
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    set flop        [$clock_iterm getInst]
    if {![string match SDFH* [scan_master $flop]] || [string match spare_* [$flop getName]]} {
        continue
    }
    set flop_name     [$flop getName]
    set clock_arrival [get_property $clock_pin arrival_min_rise]
    set output_pin    [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"]
    set launch        [expr {min([get_property $output_pin arrival_min_rise], [get_property $output_pin arrival_min_fall])}]
    dict set ::scan_flop_arrival $flop_name $clock_arrival
    dict set ::scan_flop_late    $flop_name [get_property $clock_pin arrival_max_rise]
    dict set ::scan_flop_launch  $flop_name $launch
    dict set ::scan_flop_place   $flop_name [scan_center $flop]
    dict set ::scan_flop_leaf $flop_name [[$clock_iterm getNet] getName]
    dict lappend ::scan_leaf_flops [[$clock_iterm getNet] getName] $flop_name
}
if {[dict size $::scan_flop_arrival] != $stitched} {
    utl::error FLW 942 "scan_order: [dict size $::scan_flop_arrival] scan flops, $stitched on the chains"
}

# ----------------------------------------------------------------------------
# Clock tree order
# ----------------------------------------------------------------------------
# The tree is walked from each clock port, children latest first. Leaves
# that follow each other in this walk share most of their clock path, so a
# shift path between them loses little to the derates on the part that is
# not shared.
set ::scan_leaf_clock   [dict create]
set ::scan_leaf_rank    [dict create]

# {leaves total count} below a net, leaves in walk order
proc scan_tree_walk {net clock depth} {
    set name    [$net getName]
    set leaves  {}
    set total   0.0
    set count   0
    if {[dict exists $::scan_leaf_flops $name]} {
        lappend leaves $name
        dict set ::scan_leaf_clock $name $clock
        foreach flop [dict get $::scan_leaf_flops $name] {
            set total [expr {$total + [dict get $::scan_flop_arrival $flop]}]
            incr count
        }
    }
    if {$depth > 64} {
        return [list $leaves $total $count]
    }
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [scan_master $inst]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set branch [scan_tree_walk [$output getNet] $clock [expr {$depth + 1}]]
                if {[lindex $branch 2] > 0} {
                    lappend branches [list [expr {[lindex $branch 1] / [lindex $branch 2]}] {*}$branch]
                }
            }
        }
    }
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        lappend leaves {*}[lindex $branch 1]
        set total [expr {$total + [lindex $branch 2]}]
        incr count [lindex $branch 3]
    }
    return [list $leaves $total $count]
}

set clock_flops [dict create]
foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
        set bterm [$scan_block findBTerm [get_full_name $clock_source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set walk [scan_tree_walk [$bterm getNet] [get_name $clock] 0]
        foreach leaf_net [lindex $walk 0] {
            dict set ::scan_leaf_rank $leaf_net [dict size $::scan_leaf_rank]
        }
        dict incr clock_flops [get_name $clock] [lindex $walk 2]
    }
}
dict for {leaf_net flops} $::scan_leaf_flops {
    if {![dict exists $::scan_leaf_rank $leaf_net]} {
        utl::error FLW 943 "scan_order: [lindex $flops 0] is clocked by $leaf_net, which no clock port reaches"
    }
}

# The scan ports are timed on the clock with the most flops. The flops of
# the other clock go into one run inside their chain, away from its ends.
set core_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_flops] 0]

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first synchronizer stage samples a raw reset port or a flop of the other
# clock. It may feed its second stage and nothing else, so the two are kept
# together as one unit, placed and timed as the second stage.
set first_of [dict create]
dict for {flop_name leaf_net} $::scan_flop_leaf {
    set clock [dict get $::scan_leaf_clock $leaf_net]
    set data  [[[$scan_block findInst $flop_name] findITerm D] getNet]
    if {$data eq "NULL"} {
        continue
    }
    lassign [scan_source $data] kind root
    if {$kind eq "port"} {
        set first [string match *rst_n $root]
    } elseif {$kind eq "flop" && [dict exists $::scan_flop_leaf $root]} {
        set first [expr {[dict get $::scan_leaf_clock [dict get $::scan_flop_leaf $root]] ne $clock}]
    } else {
        set first 0
    }
    if {!$first} {
        continue
    }
    set second [scan_second_stage [$scan_block findInst $flop_name]]
    if {$second ne "" && $second ne $flop_name && ![dict exists $first_of $second]} {
        dict set first_of $second $flop_name
    }
}
set paired [dict values $first_of]

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------
# Whole leaves go to a chain, cut by x into eight strips of equal count, so
# that a chain changes leaf as seldom as the tree allows. Only the leaf at
# each cut is split, by x. A cut never falls inside a pair: a single unit
# moves ahead of the pair instead.
set leaf_units [dict create]
dict for {flop_name leaf_net} $::scan_flop_leaf {
    if {$flop_name in $paired} {
        continue
    }
    set unit [expr {[dict exists $first_of $flop_name] ? [list [dict get $first_of $flop_name] $flop_name] : [list $flop_name]}]
    dict lappend leaf_units $leaf_net $unit
}

set leaf_x {}
dict for {leaf_net units} $leaf_units {
    set sum 0
    foreach unit $units {
        set sum [expr {$sum + [lindex [dict get $::scan_flop_place [lindex $unit end]] 0]}]
    }
    lappend leaf_x [list $leaf_net [expr {$sum / [llength $units]}]]
}

set sequence {}
foreach leaf_entry [lsort -real -index 1 $leaf_x] {
    set units [dict get $leaf_units [lindex $leaf_entry 0]]
    set keyed {}
    foreach unit $units {
        lappend keyed [list [lindex [dict get $::scan_flop_place [lindex $unit end]] 0] $unit]
    }
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sequence [lindex $item 1]
    }
}

set flop_total [dict size $::scan_flop_arrival]
set members    {}
set chain      {}
set count      0
set c          0
for {set position 0} {$position < [llength $sequence]} {incr position} {
    set unit  [lindex $sequence $position]
    set limit [expr {($c + 1) * $flop_total / $scan_chains}]
    if {$count + [llength $unit] > $limit} {
        for {set later [expr {$position + 1}]} {$later < [llength $sequence]} {incr later} {
            if {[llength [lindex $sequence $later]] == 1} {
                break
            }
        }
        if {$later == [llength $sequence]} {
            utl::error FLW 944 "scan_order: no single flop left to balance chain $c"
        }
        set single   [lindex $sequence $later]
        set sequence [lreplace $sequence $later $later]
        set sequence [linsert $sequence $position $single]
        set unit     $single
    }
    lappend chain $unit
    incr count [llength $unit]
    if {$count == $limit} {
        lappend members $chain
        set chain {}
        incr c
    }
}

# ----------------------------------------------------------------------------
# Order inside each chain
# ----------------------------------------------------------------------------
# Leaves go latest first in bins of a few ps, and in tree order inside a
# bin, which is also an order by location. Inside a leaf the units follow
# the nearest neighbour among those within a ps or two of the latest left,
# and the unit with the latest launch goes last, because it launches across
# to the next leaf.
proc scan_sequence {units start bin window} {
    set by_leaf [dict create]
    foreach unit $units {
        dict lappend by_leaf [dict get $::scan_flop_leaf [lindex $unit end]] $unit
    }
    set keyed {}
    dict for {leaf group} $by_leaf {
        set sum 0.0
        foreach unit $group {
            set sum [expr {$sum + [dict get $::scan_flop_arrival [lindex $unit end]]}]
        }
        lappend keyed [list $leaf [expr {$sum / [llength $group]}]]
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $keyed {lindex $entry 1}]]
    set ranked {}
    foreach entry $keyed {
        lassign $entry leaf mean
        lappend ranked [list $leaf [expr {int(($latest - $mean) / $bin)}] [dict get $::scan_leaf_rank $leaf]]
    }

    set order {}
    set here  $start
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] {
        set left [dict get $by_leaf [lindex $entry 0]]
        set path {}
        while {[llength $left]} {
            set arrivals [lmap unit $left {dict get $::scan_flop_arrival [lindex $unit 0]}]
            set floor    [expr {[tcl::mathfunc::max {*}$arrivals] - $window}]
            set best     0
            set best_distance 1e30
            for {set i 0} {$i < [llength $left]} {incr i} {
                if {[lindex $arrivals $i] < $floor} {
                    continue
                }
                set distance [scan_distance $here [dict get $::scan_flop_place [lindex $left $i 0]]]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend path $unit
            set here [dict get $::scan_flop_place [lindex $unit end]]
        }
        set strongest [lindex [lsort -real -decreasing -index 1 \
            [lmap unit $path {list $unit [dict get $::scan_flop_launch [lindex $unit end]]}]] 0 0]
        set path [lsearch -all -inline -exact -not $path $strongest]
        lappend path $strongest
        lappend order {*}$path
        set here [dict get $::scan_flop_place [lindex $strongest end]]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Old stitching off
# ----------------------------------------------------------------------------
dict for {flop_name leaf_net} $::scan_flop_leaf {
    [[$scan_block findInst $flop_name] findITerm SI] disconnect
}
foreach latch $old_lockups {
    set output [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A lockup latch is open while the launching clock is low, so the next
# domain samples stable data. Its clock is the launching flop's leaf net, and
# it is placed on that flop for the legalizer to move.
set lockups      0
set chain_lines  {}
set late_lines   {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set port  [$scan_block findBTerm "scan_in\[$c\]"]
    set start [scan_center_box [$port getBBox]]
    set core_units {}
    set run_units  {}
    foreach unit [lindex $members $c] {
        set clock [dict get $::scan_leaf_clock [dict get $::scan_flop_leaf [lindex $unit end]]]
        if {$clock eq $core_clock} {
            lappend core_units $unit
        } else {
            lappend run_units $unit
        }
    }

    if {[llength $core_units] == 0} {
        utl::error FLW 945 "scan_order: chain $c holds no $core_clock flops"
    }

    # The scan_in port is timed from the mean clock arrival, so a late first
    # flop fails hold by tens of ps. The chain opens instead with one of the
    # units with the earliest late arrival, the one with the latest launch,
    # and pays for one late capture after it.
    set earliest [tcl::mathfunc::min {*}[lmap unit $core_units {dict get $::scan_flop_late [lindex $unit 0]}]]
    set first_unit ""
    foreach unit $core_units {
        if {[dict get $::scan_flop_late [lindex $unit 0]] > $earliest + $leaf_window} {
            continue
        }
        if {$first_unit eq "" || [dict get $::scan_flop_launch [lindex $unit end]] > [dict get $::scan_flop_launch [lindex $first_unit end]]} {
            set first_unit $unit
        }
    }
    set core_units [lsearch -all -inline -exact -not $core_units $first_unit]
    set order [list $first_unit {*}[scan_sequence $core_units [dict get $::scan_flop_place [lindex $first_unit end]] $arrival_bin $leaf_window]]

    # The run goes in at the leaf change where it adds the least wire.
    if {[llength $run_units]} {
        set run [scan_sequence $run_units $start $arrival_bin $leaf_window]
        set run_first [dict get $::scan_flop_place [lindex $run 0 0]]
        set run_last  [dict get $::scan_flop_place [lindex $run end end]]
        set run_position 0
        set best_cost 1e30
        for {set position 1} {$position < [llength $order]} {incr position} {
            set before [lindex $order [expr {$position - 1}] end]
            set after  [lindex $order $position 0]
            if {[dict get $::scan_flop_leaf $before] eq [dict get $::scan_flop_leaf [lindex $order $position end]]} {
                continue
            }
            set cost [expr {[scan_distance [dict get $::scan_flop_place $before] $run_first] \
                          + [scan_distance $run_last [dict get $::scan_flop_place $after]] \
                          - [scan_distance [dict get $::scan_flop_place $before] [dict get $::scan_flop_place $after]]}]
            if {$cost < $best_cost} {
                set run_position $position
                set best_cost $cost
            }
        }
        if {$run_position == 0} {
            utl::error FLW 946 "scan_order: chain $c has no leaf change to take its [llength $run] $core_clock-free flops"
        }
        set order [concat [lrange $order 0 [expr {$run_position - 1}]] $run [lrange $order $run_position end]]
    }

    set previous_net  [lindex $chain_heads $c]
    set previous      ""
    set late_count    0
    set flop_count    0
    foreach unit $order {
        foreach flop_name $unit {
            set flop  [$scan_block findInst $flop_name]
            set clock [dict get $::scan_leaf_clock [dict get $::scan_flop_leaf $flop_name]]
            if {$previous ne ""} {
                set previous_leaf [dict get $::scan_flop_leaf $previous]
                if {[dict get $::scan_leaf_clock $previous_leaf] ne $clock} {
                    set launch [$scan_block findInst $previous]
                    regexp {_ASAP7_75t_(\w+)$} [scan_master $launch] -> latch_flavour
                    set latch_name "scan_lockup_${c}_$lockups"
                    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$latch_flavour]
                    set latch [odb::dbInst_create $scan_block $latch_master $latch_name]
                    set latch_net [odb::dbNet_create $scan_block "${latch_name}_q"]
                    [$latch findITerm CLK] connect [$scan_block findNet $previous_leaf]
                    [$latch findITerm D]   connect $previous_net
                    [$latch findITerm Q]   connect $latch_net
                    $latch setLocation {*}[$launch getLocation]
                    $latch setPlacementStatus PLACED
                    set previous_net $latch_net
                    incr lockups
                } elseif {[dict get $::scan_flop_arrival $flop_name] - [dict get $::scan_flop_arrival $previous] > $late_capture} {
                    incr late_count
                }
            }
            [$flop findITerm SI] connect $previous_net
            set previous_net [[$flop findITerm QN] getNet]
            set previous     $flop_name
            incr flop_count
        }
    }

    set tail [lindex $chain_tails $c]
    $tail disconnect
    $tail connect $previous_net

    lappend chain_lines [format "chain %d  %5d flops  ends %s" $c $flop_count $previous]
    lappend late_lines  [format "chain %d  %5d shift paths capture more than %.0f ps after launch" $c $late_count $late_capture]
}

# The placement's own chain report stays for the checks of the placed block.
set chain_file [open $::env(REPORTS_DIR)/scan_chains_tree.txt w]
puts $chain_file [join $chain_lines \n]
puts $chain_file "lockup latches $lockups"
puts $chain_file [join $late_lines \n]
close $chain_file

# The shift wires changed, so the repair that follows needs new estimates.
estimate_parasitics -placement
utl::info FLW 947 "scan_order: $flop_total flops in $scan_chains chains by clock arrival, $lockups lockup latches, [llength $paired] synchronizer pairs"
