# ============================================================================
# cts_pre.tcl  Clock wire model and bank clocks before the tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/spare_padding.tcl

# Clock nets are routed on M4 and above, mostly M5, so the tree builder and the
# estimates after it take M5's resistance instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Bank clock gates off the tree
# ----------------------------------------------------------------------------
# Each bank is clocked through a gate of its own. The tree builder would give
# the gates a macro tree, clocked well before the registers around the banks,
# which costs hold buffers on every bank input. The gates' clock pins are
# taken off here and hung one level above the register leaves once the tree
# exists (cts_post.tcl).
set ::bank_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL"} {
        utl::error FLW 908 "cts_pre: the clock of [$inst getName] does not come from a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::bank_gates [list [$gate getName] [$inst getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}

utl::info FLW 905 "cts_pre: [llength $::bank_gates] bank clock gates taken off the tree"
