# ============================================================================
# write_early_liberty.tcl  Earliest clock-to-output model at one corner
# ============================================================================
# Sourced at the end of write_liberty.tcl, in its session and with its corner,
# constraints and finished late model.

set early_library ${library}_early
set early_target  $views/$early_library.lib

# ----------------------------------------------------------------------------
# Outputs and loads of the late model
# ----------------------------------------------------------------------------
set reader [open $target]
set late [read $reader]
close $reader

if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
          $late -> index]} {
    error "no load template in $target"
}
set loads [split [string map {" " ""} $index] ,]

set outputs {}
set pattern {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);\s*timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : rising_edge;}
foreach {match port capacitance clock} [regexp -all -inline $pattern $late] {
    lappend outputs $port $capacitance $clock
}
set port_count [llength [all_outputs]]
if {[llength $outputs] != 3 * $port_count} {
    error "$target has [expr {[llength $outputs] / 3}] clock-to-output arcs for $port_count outputs"
}

# ----------------------------------------------------------------------------
# Parasitics of the output nets
# ----------------------------------------------------------------------------
# A load set after the first timing update leaves the output net's parasitics
# stale (the arrival stays at the old load or loses the wire), so the output
# nets' SPEF is read again after every set_load. It goes into the parasitics
# named after the corner, which load_block.tcl filled, so that the other nets
# keep theirs.
set output_spef $views/work/${early_library}_outputs.spef
exec awk {
    /^\*D_NET / { net = $0 "\n"; driven = 0; next }
    net == ""    { print; next }
                 { net = net $0 "\n" }
    $1 == "*P" && $3 == "O" { driven = 1 }
    $1 == "*END" { if (driven) printf "%s", net; net = "" }
} $::env(VIEWS_SPEF) > $output_spef
set output_nets [exec grep -c {^\*D_NET } $output_spef]
if {$output_nets != $port_count} {
    error "$::env(VIEWS_SPEF) has $output_nets nets on outputs for $port_count outputs"
}

# ----------------------------------------------------------------------------
# Earliest arrival and slew at each port
# ----------------------------------------------------------------------------
# The early arcs are nominal like the late ones, so the derate goes. The
# table's load is the total on the model's pin, whose capacitance stands for
# the output wire, so each port gets the table's load less that wire. A port
# whose wire exceeds the load is timed with the bare wire.
unset_timing_derate

foreach load $loads {
    foreach {port capacitance clock} $outputs {
        set_load [expr {max($load - $capacitance, 0.0)}] [get_ports $port]
    }
    sta::set_path_divider |
    read_spef -name $corner $output_spef
    sta::set_path_divider /
    foreach {port capacitance clock} $outputs {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                                  -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq ""} {
                error "no early $edge path from $clock to $port"
            }
            set arrival($port,$edge,$load) [expr {[$path data_arrival_time] * 1e12}]
            set slew($port,$edge,$load) [get_property [get_ports $port] slew_min_$edge]
        }
    }
}

# ----------------------------------------------------------------------------
# Early tables
# ----------------------------------------------------------------------------
# Loads below the pin's own capacitance never occur at the top. Their entries
# continue the line from the bare wire to the next load, so that the table
# interpolates exactly between those two.
proc early_table {figures port edge capacitance loads} {
    upvar $figures figure
    set next ""
    foreach load $loads {
        if {$load > $capacitance} {
            set next $load
            break
        }
    }
    if {$next eq ""} {
        error "$port: capacitance $capacitance fF beyond the table"
    }
    set bare $figure($port,$edge,[lindex $loads 0])
    set slope [expr {($figure($port,$edge,$next) - $bare) / ($next - $capacitance)}]
    set values {}
    foreach load $loads {
        if {$load > $capacitance} {
            lappend values [format %.5f $figure($port,$edge,$load)]
        } else {
            lappend values [format %.5f [expr {$bare + $slope * ($load - $capacitance)}]]
        }
    }
    return [join $values ,]
}

set text $late
set widest 0.0
foreach {port capacitance clock} $outputs {
    set start [string first "pin(\"$port\") \{" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    foreach {table edge figures} {cell_rise rise arrival rise_transition rise slew
                                  cell_fall fall arrival fall_transition fall slew} {
        set values [early_table $figures $port $edge $capacitance $loads]
        set found [format {%s\(template_1\) \{\s*index_1\("%s"\);\s*values\("([^"]+)"\)} $table $index]
        if {![regexp -start $start -indices $found $text -> span] || [lindex $span 1] > $end} {
            error "$port: no $table table on the late model's loads"
        }
        if {$figures eq "arrival"} {
            set late_values [split [string range $text {*}$span] ,]
            foreach load $loads late_value $late_values early_value [split $values ,] {
                if {$load > $capacitance} {
                    set widest [expr {max($widest, $late_value - $early_value)}]
                }
            }
        }
        set text [string replace $text {*}$span $values]
    }
}

# ----------------------------------------------------------------------------
# Finished model
# ----------------------------------------------------------------------------
set edits [regsub {^/\*.*?\*/\n} $text {} text]
incr edits [regsub "^library \\($library\\) \\{" $text "library ($early_library) \{" text]
if {$edits != 2} {
    error "the late model $target does not have the expected header ($edits of 2 edits)"
}

set header "/* $early_library.lib: early timing model of fec_rx at the $corner corner,\n"
append header "   generated by flow/views/write_early_liberty.tcl from the routed block,\n"
append header "   arcs ordered by flow/views/order_arcs.py. Do not edit.\n"
append header "   It is fec_rx_$corner.lib with each output's clock-to-output arc and\n"
append header "   transition taken from the block's earliest path, for hold. The arcs are\n"
append header "   nominal, without OCV derate or clock uncertainty. */\n"
set writer [open $early_target w]
puts -nonewline $writer $header$text
close $writer
puts "write_early_liberty: $corner: [expr {[llength $outputs] / 3}] outputs, early arcs up to [format %.1f $widest] ps before the late ones"
puts "write_early_liberty: $early_target"
