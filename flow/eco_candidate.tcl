# ============================================================================
# eco_candidate.tcl  Erasure candidate rule as a metal-only change
# ============================================================================

read_db $::env(ECO_START_ODB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The edits come from find_candidate.py, which found the compare by function
# and picked a spare for each gate. Every net that gains or loses a pin is
# routed again, the spare clusters' tie nets included.
set touched [dict create]
set added   {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_candidate_* $name]} {
            utl::error FLW 970 "eco_candidate: net $name is missing"
        }
        set net [odb::dbNet_create $::block $name]
        lappend ::added $name
    }
    return $net
}

# The spares and their tie nets are dont_touch, which odb honours on a
# connect, so the flag is lifted for the edit and set again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set inst_flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_flag [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_flag
        touch $old
    }
    set new_flag [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_flag
    $inst setDoNotTouch $inst_flag
    touch $net
}

proc eco_gate {spare output_pin output pins} {
    set inst [$::block findInst $spare]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "eco_candidate: spare $spare is missing"
    }
    foreach {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 972 "eco_candidate: $spare has no pin $pin"
        }
        reconnect $iterm [find_net $name]
    }
    reconnect [$inst findITerm $output_pin] [find_net $output]
}

proc eco_move {inst_name pin from to} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 973 "eco_candidate: cell $inst_name is missing"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
        utl::error FLW 974 "eco_candidate: $inst_name/$pin is not on $from"
    }
    reconnect $iterm [find_net $to]
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    utl::error FLW 975 "eco_candidate: the cell count changed"
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
set names [lsort [dict keys $touched]]
foreach name $names {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set handle [open $::env(ECO_TOUCHED) w]
foreach name $names {
    puts $handle $name
}
close $handle

utl::info FLW 976 "eco_candidate: [llength $names] nets touched, [llength $added] of them new"
write_db $::env(ECO_PATCHED_ODB)
