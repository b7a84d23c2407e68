# ============================================================================
# changed_paths.tcl  Slack of the endpoints that a metal change reaches
# ============================================================================
# One corner per session. The routed block is loaded with its own extraction
# (load_block.tcl) and the functional constraints of sign-off, which hold its
# derates and clock uncertainty. With ECO_NETS set, the endpoints are those in
# the fan-out of the listed nets, and they are written to
# ECO_ENDPOINTS; without it, they are read from there, so that the start and
# the changed block are judged on the same endpoints.

source $::env(PROJECT_ROOT)/flow/views/load_block.tcl
# The tree is built, so the constraints propagate the clocks.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set corner [lindex $::env(VIEWS_CORNERS) 0]

if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
    set reader [open $::env(ECO_NETS)]
    set names [split [string trim [read $reader]] \n]
    close $reader
    # The fan-out is walked in the database: through combinational cells to
    # the data inputs of registers and macros and to output ports.
    set block [ord::get_db_block]
    set queue {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "changed_paths: net $name is not in the block"
        }
        lappend queue $net
    }
    set seen [dict create]
    set found [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found [$bterm getName] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match spare_*_low [$net getName]] && [string match spare_* [$inst getName]]} {
                # The unused spares on a cluster's tie net lead nowhere.
                continue
            }
            if {[$master isSequential] || [$master isBlock]} {
                dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set endpoints [lsort [dict keys $found]]
    set writer [open $::env(ECO_ENDPOINTS) w]
    puts $writer [join $endpoints \n]
    close $writer
} else {
    set reader [open $::env(ECO_ENDPOINTS)]
    set endpoints [split [string trim [read $reader]] \n]
    close $reader
}
if {[llength $endpoints] == 0} {
    error "changed_paths: no endpoint"
}

set worst_setup 1e9
set worst_hold  1e9
set lines {}
foreach name $endpoints {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "NULL" || [llength $pin] == 0} {
        error "changed_paths: endpoint $name is not in the block"
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        error "changed_paths: endpoint $name has no slack ($setup, $hold)"
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    lappend lines [format "%-60s %9.1f %9.1f" $name $setup $hold]
}
set writer [open $::env(ECO_PATHS_REPORT) w]
puts $writer "# changed_paths.tcl: $corner corner, functional mode, [file tail $::env(VIEWS_ODB)] of [file tail [file dirname $::env(VIEWS_ODB)]]"
puts $writer [format "# %d endpoints; worst setup slack %.1f ps, worst hold slack %.1f ps" [llength $endpoints] $worst_setup $worst_hold]
puts $writer [format "%-60s %9s %9s" "# endpoint" "setup ps" "hold ps"]
puts $writer [join $lines \n]
close $writer
puts [format "changed_paths: %s: %d endpoints, worst setup %.1f ps, worst hold %.1f ps" $corner [llength $endpoints] $worst_setup $worst_hold]
