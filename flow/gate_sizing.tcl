# ============================================================================
# gate_sizing.tcl  Clock gate sizes matched to the register tree
# ============================================================================

# Every clock gate starts as the ICGx1 of the wrapper. Its delay sets how late
# its branch arrives against the free-running registers, and the tree builder
# balances gated branches only coarsely. Each unit gate takes the size whose
# branch arrives closest to the free registers' mean, which the port budgets
# and the shift paths also count from. The bank gates are sized where they
# are hung on the tree (cts_post.tcl).
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------
set ::gate_of_net [dict create]

proc gate_above {net} {
    set name [$net getName]
    if {[dict exists $::gate_of_net $name]} {
        return [dict get $::gate_of_net $name]
    }
    set found ""
    if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set found [$inst getName]
            } else {
                set input [$inst findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set found [gate_above [$input getNet]]
                }
            }
        }
    }
    dict set ::gate_of_net $name $found
    return $found
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

set free_pins   {}
set sized_gates {}
set gate_pins  [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match spare_* [[$iterm getInst] getName]]} {
        continue
    }
    set gate  [gate_above [$iterm getNet]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sized_gates $gate
    } elseif {$gate eq ""} {
        lappend free_pins $pin
    } else {
        dict lappend gate_pins $gate $pin
    }
}
foreach gate $sized_gates {
    dict unset gate_pins $gate
}
set target [mean_arrival $free_pins]
utl::info FLW 920 [format "gate_sizing: %d free registers, mean clock arrival %.1f ps" \
    [llength $free_pins] $target]

# ----------------------------------------------------------------------------
# Size of each gate
# ----------------------------------------------------------------------------
# A branch with many sinks is judged on every 16th, which is enough for a mean.
set sizes {1 2 3 4 5}
dict for {gate_name pins} $gate_pins {
    set gate   [$block findInst $gate_name]
    regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> flavour
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i 16} {
        lappend sample [lindex $pins $i]
    }

    set best_size  ""
    set best_error 1e30
    set report     {}
    foreach size $sizes {
        $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$flavour]
        set arrival [mean_arrival $sample]
        lappend report [format "x%d %.1f" $size $arrival]
        if {abs($arrival - $target) < $best_error - 0.5} {
            set best_size  $size
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    $gate swapMaster [$db findMaster ICGx${best_size}_ASAP7_75t_$flavour]
    utl::info FLW 921 [format "gate_sizing: %s (%d sinks) ICGx%s, %s" $gate_name [llength $pins] \
        $best_size [join $report {, }]]
}
