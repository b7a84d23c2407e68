# ============================================================================
# cts_pre.tcl  Clock wire model and bank clocks before the tree
# ============================================================================

# Clock nets are routed on M4 and above, mostly M5, so the tree builder and the
# estimates after it take M5's resistance instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the banks a macro tree of their own, clocked well
# before the registers around them, which costs hold buffers on every bank
# input. Their clock pins are taken off here and hung on the register tree
# once it exists (cts_post.tcl).
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    lappend ::bank_clock_pins [list [$inst getName] [$clock_net getName]]
    $clock_pin disconnect
}

utl::info FLW 905 "cts_pre: [llength $::bank_clock_pins] bank clock pins taken off the tree"
