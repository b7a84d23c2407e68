# ============================================================================
# write_sdc.tcl  Stand-alone constraints of each mode for the hand-off
# ============================================================================

source [file dirname [info script]]/load_block.tcl

set root  $::env(PROJECT_ROOT)
set views $::env(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------
# The project's constraints count the port budgets from the clock pin of the
# register nearest the mean arrival of its clock, picked at each corner alone.
set ::clock_tree_built 1
source $root/constraints/fec_rx_func.sdc

# The nearest register can change between sessions, whose offsets from the
# mean differ by hundredths of a ps (a session on the netlist picks another
# one at the slow corner than sign-off). Every register within this many ps
# of the nearest one is taken as one that sign-off may pick.
set window 0.1

set reference {}
foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals {}
    foreach pin [dict keys $pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key from corner edge
                if {$from eq $name && $edge eq "rise"} {
                    dict set arrivals [sta::get_full_name $pin] $corner $side [sta::time_sta_ui $time]
                }
            }
        }
    }
    set arrivals [dict filter $arrivals script {register times} {
        expr {[llength [concat {*}[dict values $times]]] == 4 * [llength $corners]}
    }]

    # earliest and latest arrivals of the registers sign-off may pick
    set bounds {}
    set nearest {}
    foreach corner $corners {
        set mean [sta::time_sta_ui [dict get $means $corner]]
        set ranked {}
        dict for {register times} $arrivals {
            set early [dict get $times $corner min]
            set late  [dict get $times $corner max]
            lappend ranked [list [expr {abs(($early + $late) / 2 - $mean)}] $register $early $late]
        }
        set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
        dict set nearest $corner [lindex $ranked 0 1]
        set limit [expr {[lindex $ranked 0 0] + $window}]
        set early_low  Inf
        set early_high -Inf
        set late_low   Inf
        set late_high  -Inf
        foreach entry $ranked {
            lassign $entry offset register early late
            if {$offset > $limit} break
            set early_low  [expr {min($early_low, $early)}]
            set early_high [expr {max($early_high, $early)}]
            set late_low   [expr {min($late_low, $late)}]
            set late_high  [expr {max($late_high, $late)}]
        }
        dict set bounds $corner [list $early_low $early_high $late_low $late_high]
    }

    # one register and two margins for the inputs, and for the outputs
    # The timer counts a -max delay from the late arrival at the reference pin
    # and a -min delay from the early one, with one pin for both. The margin
    # raises each -max delay and lowers each -min delay until the budget is no
    # kinder than from any register in the bounds, at every corner.
    foreach direction {input output} {
        set ranked {}
        dict for {register times} $arrivals {
            set kinder {max {} min {}}
            foreach corner $corners {
                lassign [dict get $bounds $corner] early_low early_high late_low late_high
                set early [dict get $times $corner min]
                set late  [dict get $times $corner max]
                if {$direction eq "input"} {
                    dict lappend kinder max [expr {$late_high - $late}]
                    dict lappend kinder min [expr {$early - $early_low}]
                } else {
                    dict lappend kinder max [expr {$late - $late_low}]
                    dict lappend kinder min [expr {$early_high - $early}]
                }
            }
            set score 0.0
            set margins {}
            foreach side {max min} {
                set values [dict get $kinder $side]
                set margin [expr {ceil(max(0.0, [tcl::mathfunc::max {*}$values]) * 10) / 10.0}]
                dict set margins $side $margin
                foreach value $values {
                    set score [expr {max($score, $margin - $value)}]
                }
            }
            lappend ranked [list $score $register $margins]
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] score register margins
        dict set reference $clock $direction [list $register $margins]

        # tighter than from the nearest register, -max and -min
        set tighter {}
        foreach corner $corners {
            set own     [dict get $arrivals $register $corner]
            set closest [dict get $arrivals [dict get $nearest $corner] $corner]
            set late  [expr {[dict get $own max] - [dict get $closest max]}]
            set early [expr {[dict get $own min] - [dict get $closest min]}]
            set sign  [expr {$direction eq "input" ? 1 : -1}]
            lappend tighter [format "%.1f/%.1f" [expr {[dict get $margins max] + $sign * $late}] \
                                 [expr {[dict get $margins min] - $sign * $early}]]
        }
        puts "write_sdc: $clock ${direction}s from $register, -max up [dict get $margins max] ps,\
              -min down [dict get $margins min] ps,\
              tighter than from the nearest register by [join $tighter {, }] ps ([join $corners {, }])"
    }
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Every line of the project's file is kept except the helper's: its source
# line goes, each 'set NAME [at_mean_arrival CLOCK]' goes, and {*}$NAME turns
# into the clock and reference pin, with the margin on the delay. The clock
# tree is built, so the clocks are propagated without the flow's condition.
proc hand_off {source target reference window} {
    set mode [string map {fec_rx_ "" .sdc ""} [file tail $source]]
    set reader [open $source]
    set lines [split [string trimright [read $reader] \n] \n]
    close $reader

    set text {}
    lappend text "# Generated by flow/views/write_sdc.tcl from constraints/[file tail $source]"
    lappend text "# and the routed block. Do not edit."
    lappend text "#"
    lappend text "# Sign-off counts each port budget from the register nearest the mean clock"
    lappend text "# arrival at each corner. The budgets below count from one register each for"
    lappend text "# the inputs and the outputs of a clock, with each -max delay raised and each"
    lappend text "# -min delay lowered by the margin given in ps, so that at every corner they"
    lappend text "# are no kinder than from any register within $window ps of the nearest one."
    lappend text "#"
    lappend text [format "# %-9s %-7s %-56s %-7s %s" clock ports register "-max up" "-min down"]
    dict for {clock directions} $reference {
        dict for {direction choice} $directions {
            lassign $choice register margins
            lappend text [format "# %-9s %-7s %-56s %-7.1f %.1f" $clock ${direction}s $register \
                              [dict get $margins max] [dict get $margins min]]
        }
    }
    lappend text ""

    set words {}
    set skip 0
    foreach line $lines {
        if {$skip} {
            if {[string trim $line] eq "\}"} { set skip 0 }
            continue
        }
        if {[regexp {^\s*if \{\[info exists ::clock_tree_built\]} $line]} {
            lappend text "set_propagated_clock \[all_clocks\]"
            set skip 1
            continue
        }
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            dict set words $name $clock
            continue
        }
        if {[regexp {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(.*)$} $line \
                 -> command direction name side value rest]
            && [dict exists $words $name] && [string is double -strict $value]} {
            set clock [dict get $words $name]
            lassign [dict get $reference $clock $direction] register margins
            set margin [dict get $margins $side]
            if {$margin > 0} {
                set value [format %.1f [expr {$side eq "max" ? $value + $margin : $value - $margin}]]
            }
            set line "${command}-clock $clock -reference_pin \[get_pins {$register}\] -$side $value$rest"
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
            error "$source: no stand-alone form for: $line"
        }
        if {$line eq "" && [lindex $text end] eq ""} {
            continue
        }
        lappend text $line
    }

    set writer [open $target w]
    puts $writer [join $text \n]
    close $writer
    puts "write_sdc: $mode -> $target"
}

foreach mode {func shift capture} {
    hand_off $root/constraints/fec_rx_$mode.sdc $views/fec_rx_$mode.sdc $reference $window
}
