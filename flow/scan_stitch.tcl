# ============================================================================
# scan_stitch.tcl  Stitches the scan flops into eight chains by location
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set chain_count 8

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The single data or clock input of a buffer, inverter or clock gate
proc through_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# The port or flop that drives a net, through buffers, inverters and gates:
# {port NAME}, {flop INSTANCE} or {}
proc source_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set gate [string match ICG* [[$inst getMaster] getName]]
        if {[[$inst getMaster] isSequential] && !$gate} { return [list flop $inst] }
        set input [through_input $inst]
        if {$input eq ""} { return {} }
        set net [$input getNet]
    }
    return {}
}

proc clock_of {flop} {
    lassign [source_of [[$flop findITerm CLK] getNet]] kind root
    return [expr {$kind eq "port" ? $root : ""}]
}

# A first synchronizer stage samples a raw reset port or a flop of the other
# clock domain.
proc first_stage {flop clock} {
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    lassign [source_of $data] kind root
    switch $kind {
        port    { return [string match *rst_n $root] }
        flop    { return [expr {[clock_of $root] ne $clock}] }
        default { return 0 }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [center $inst] x y
    set clock [clock_of $inst]
    lappend flops [list $x $y [$inst getName] $clock [first_stage $inst $clock]]
}
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 911 "scan_stitch: only $total scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are cut by x into eight strips of equal count. Each chain runs up
# the west half of its strip and down the east half, so it starts and ends
# near the scan pins on the south edge. The scan ports are timed on clk, so a
# chain that holds ring_clk flops takes them as one run in its middle and
# changes domain exactly twice.
set by_x  [lsort -integer -index 0 $flops]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {$c * $total / $chain_count}]
    set last  [expr {($c + 1) * $total / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

    set core_flops {}
    set ring_flops {}
    foreach flop [concat $up $down] {
        if {[lindex $flop 3] eq "ring_clk"} { lappend ring_flops $flop } else { lappend core_flops $flop }
    }
    set middle [expr {[llength $core_flops] / 2}]
    set order  [concat [lrange $core_flops 0 [expr {$middle - 1}]] $ring_flops \
                       [lrange $core_flops $middle end]]

    lappend chains $order
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first synchronizer stage may feed its second stage and nothing else, so
# its scan output goes to that second stage too: the first stage moves to just
# before its second stage. Where the two lie in different chains, the second
# stage trades places with the flop after the first stage, which keeps the
# chain lengths. This also keeps a first stage from ending a chain.
proc second_stage {name} {
    set pending [list [[[[ord::get_db_block] findInst $name] findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $pending] > 0} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return [$inst getName]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set pending $next
    }
    return ""
}

proc find_flop {chains name} {
    for {set c 0} {$c < [llength $chains]} {incr c} {
        set i [lsearch -exact -index 2 [lindex $chains $c] $name]
        if {$i >= 0} { return [list $c $i] }
    }
    return {}
}

set pairs 0
foreach flop $flops {
    if {![lindex $flop 4]} continue
    set first  [lindex $flop 2]
    set second [second_stage $first]
    if {$second eq "" || $second eq $first} continue

    lassign [find_flop $chains $first]  c1 i1
    lassign [find_flop $chains $second] c2 i2
    if {$c1 == $c2} {
        set order [lindex $chains $c1]
        set entry [lindex $order $i1]
        set order [lreplace $order $i1 $i1]
        set i2    [lsearch -exact -index 2 $order $second]
        lset chains $c1 [linsert $order $i2 $entry]
    } else {
        set order_first  [lindex $chains $c1]
        set order_second [lindex $chains $c2]
        set successor    [expr {$i1 + 1}]
        set entry        [lindex $order_second $i2]
        if {$successor < [llength $order_first]} {
            lset order_second $i2 [lindex $order_first $successor]
            lset order_first $successor $entry
        } else {
            # first stage ends its chain: the flop before it trades instead
            lset order_second $i2 [lindex $order_first [expr {$i1 - 1}]]
            set order_first [concat [lrange $order_first 0 [expr {$i1 - 2}]] \
                                    [list [lindex $order_first $i1] $entry]]
        }
        lset chains $c1 $order_first
        lset chains $c2 $order_second
    }
    incr pairs
}
utl::info FLW 913 "scan_stitch: $pairs first synchronizer stages placed before their second stage"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The net behind an input port, past the input buffer that the flow adds
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
        }
    }
    return $net
}

# Removes the constant driver (tie cell and any buffers) left on a net
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads} return
        set driver [driver_of $net]
        if {$driver eq ""} { odb::dbNet_destroy $net; return }
        set inst  [$driver getInst]
        set input [through_input $inst]
        set next  [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set lockups 0
set report  {}
for {set c 0} {$c < $chain_count} {incr c} {
    set previous_net [port_net "scan_in\[$c\]"]
    set previous     ""
    foreach flop [lindex $chains $c] {
        set inst  [$block findInst [lindex $flop 2]]
        set clock [lindex $flop 3]

        # lockup latch where the chain changes clock domain: it is open while
        # the launching clock is low, so the next domain samples stable data
        if {$previous ne "" && [lindex $previous 3] ne $clock} {
            set launch [$block findInst [lindex $previous 2]]
            regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> flavour
            set latch_name "scan_lockup_${c}_$lockups"
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavour] $latch_name]
            set latch_net [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D]   connect $previous_net
            [$latch findITerm Q]   connect $latch_net
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            incr lockups
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous $flop
    }

    # The port keeps the output buffer that the flow gave it, which now takes
    # the chain's end instead of the constant, so no port meets logic.
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    set port_net [$scan_out getNet]
    set driver   [driver_of $port_net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set last   [$block findInst [lindex $previous 2]]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$c"]
        set new_net [odb::dbNet_create $block "scan_out_buffer_${c}_y"]
        $scan_out disconnect
        $scan_out connect $new_net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        set driver [$buffer findITerm Y]
        set old_net $port_net
    } else {
        set old_net [[[$driver getInst] findITerm A] getNet]
    }
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous_net
    remove_dead_driver $old_net

    lappend report [format "chain %d  %5d flops  ends %s" $c [llength [lindex $chains $c]] [lindex $previous 2]]
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
puts $file "lockup latches $lockups"
close $file
utl::info FLW 912 "scan_stitch: $total flops in $chain_count chains, $lockups lockup latches"
