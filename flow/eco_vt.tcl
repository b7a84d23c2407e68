# ============================================================================
# eco_vt.tcl  Vt recovery on the routed block by slack
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Setup keeps 40 ps over the flow's extraction for the gap to sign-off's, and
# hold keeps what the flow left (at least 5 ps).
set setup_guard 40.0
set hold_floor  5.0

# Rounds of {slack for RVT, slack for SLVT to LVT} in ps, loosest first
set rounds {
    {250 120}
    {160  80}
    {110  60}
}

set slvt_limit 28.0
set rvt_floor  30.0

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
# The final report has extracted these wires already. A swap of flavour moves
# no wire, and extract_parasitics in this session would drop the router's
# patches from the database written below, so that extraction is read.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    utl::error FLW 917 "eco_vt: $spef is missing"
}

# A swap drops the parasitics of the nets on the cell's pins, and the wires
# stay as they are, so the same extraction is read again after each change.
proc annotate {} {
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}
annotate

# ----------------------------------------------------------------------------
# Cells of the clock network
# ----------------------------------------------------------------------------
# Buffers, dummy loads and gates from each clock port down to the register
# and bank clock pins keep their flavour, so the tree's skew stays as built.
set clock_cells [dict create]
foreach port {clk ring_clk} {
    set pending [list [$block findNet $port]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} {
                continue
            }
            if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set clock_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
utl::info FLW 910 "eco_vt: [dict size $clock_cells] clock network cells kept"

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Each logic cell by its flavour and the pins whose slack bounds it
set candidates {}
foreach cell [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![regexp {^(?!TAPCELL|FILLER|DECAP)(.+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
    }
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] in {D SI}} {
            lappend pins $pin
        }
    }
    lappend candidates [list $inst $base $pins]
}

proc flavour_of {inst} {
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

proc shares {} {
    set counts {SL 0 L 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [list [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
                 [expr {100.0 * [dict get $counts R] / $total}] $total]
}

proc cell_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && [string is double $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc timing_summary {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $fast max]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
}

proc report_state {label} {
    lassign [shares] slvt lvt rvt total
    lassign [timing_summary] setup_slow setup_fast hold_fast hold_slow
    utl::info FLW 911 [format "eco_vt %-8s SLVT %.1f%% LVT %.1f%% RVT %.1f%% of %d; setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
        $label $slvt $lvt $rvt $total $setup_slow $setup_fast $hold_slow $hold_fast]
}

# Instances of the swapped set on paths below a slack bound
proc swapped_on_paths {delay bound swapped} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 20000 \
                      -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} {
                continue
            }
            if {$inst ne "NULL" && $inst ne "" && [dict exists $swapped [$inst getName]]} {
                dict set found [$inst getName] 1
            }
        }
    }
    return [dict keys $found]
}

proc revert {names swapped_name} {
    upvar $swapped_name swapped
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        $inst swapMaster [dict get $swapped $name]
        dict unset swapped $name
    }
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
report_state before
lassign [timing_summary] setup_slow setup_fast hold_fast hold_slow
set hold_guard [expr {min($hold_floor, $hold_fast, $hold_slow)}]
set setup_guard [expr {min($setup_guard, $setup_slow, $setup_fast)}]

# ----------------------------------------------------------------------------
# Rounds: swap by slack, then give back the cells on paths that fell short
# ----------------------------------------------------------------------------
set ::original [dict create]
set round 0
foreach thresholds $rounds {
    lassign $thresholds to_rvt slvt_to_lvt
    incr round

    # Slacks are all read before the first swap, since each swap would make
    # the next read retime the block.
    set choices {}
    foreach candidate $candidates {
        lassign $candidate inst base pins
        set flavour [flavour_of $inst]
        if {$flavour eq "R"} {
            continue
        }
        set slack [cell_slack $pins]
        set target ""
        if {$slack >= $to_rvt} {
            set target R
        } elseif {$flavour eq "SL" && $slack >= $slvt_to_lvt} {
            set target L
        }
        if {$target ne ""} {
            lappend choices [list $inst ${base}_ASAP7_75t_$target]
        }
    }

    set swapped [dict create]
    foreach choice $choices {
        lassign $choice inst master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            continue
        }
        dict set swapped [$inst getName] [$inst getMaster]
        if {![dict exists $::original [$inst getName]]} {
            dict set ::original [$inst getName] [$inst getMaster]
        }
        $inst swapMaster $master
    }
    set count [dict size $swapped]
    annotate

    for {set pass 0} {$pass < 6} {incr pass} {
        lassign [timing_summary] setup_slow setup_fast hold_fast hold_slow
        if {min($setup_slow, $setup_fast) >= $setup_guard && min($hold_fast, $hold_slow) >= $hold_guard} {
            break
        }
        set losers [concat [swapped_on_paths max $setup_guard $swapped] \
                           [swapped_on_paths min $hold_guard $swapped]]
        if {[llength $losers] == 0} {
            break
        }
        revert [lsort -unique $losers] swapped
        annotate
    }

    lassign [timing_summary] setup_slow setup_fast hold_fast hold_slow
    if {min($setup_slow, $setup_fast) < $setup_guard || min($hold_fast, $hold_slow) < $hold_guard} {
        revert [dict keys $swapped] swapped
        annotate
        utl::warn FLW 912 "eco_vt: round $round given back whole"
    }
    utl::info FLW 913 "eco_vt: round $round kept [dict size $swapped] of $count swaps"
    report_state "round $round"
}

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------
# A slower flavour drives a long net with a slower edge. Where a pin comes
# within 10% of the Liberty limit (320 ps), the swapped cells that drive its
# net get their flavour back. The tighter limit holds in this session only.
set_max_transition 288 [current_design]

proc electrical_violators {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    foreach name [electrical_violators] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[catch {sta::sta_to_db_inst [$driver instance]} inst] || $inst eq "NULL" || $inst eq ""} {
                    continue
                }
                if {[dict exists $::original [$inst getName]]} {
                    dict set drivers [$inst getName] 1
                }
            }
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    foreach name [dict keys $drivers] {
        [$block findInst $name] swapMaster [dict get $::original $name]
        dict unset ::original $name
    }
    annotate
    utl::info FLW 915 "eco_vt: [dict size $drivers] drivers of slow edges given back"
}
set remaining [llength [electrical_violators]]
if {$remaining > 0} {
    utl::warn FLW 916 "eco_vt: $remaining pins still within 10% of the slew or load limit"
}

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------
report_state after
lassign [shares] slvt lvt rvt total
if {$slvt > $slvt_limit || $rvt < $rvt_floor} {
    utl::warn FLW 914 [format "eco_vt: SLVT %.1f%% and RVT %.1f%% miss the mix" $slvt $rvt]
}

report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/7_eco_vt_setup.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/7_eco_vt_hold.txt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
