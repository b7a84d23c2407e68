# ============================================================================
# cts_post.tcl  Constraints and repair once the clock tree exists
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built, and
# the timing repair that the tree step skipped runs against them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/fec_rx_flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
