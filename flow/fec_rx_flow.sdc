# ============================================================================
# fec_rx_flow.sdc  Functional constraints with the scan controls free
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/fec_rx_func.sdc

# The flow repairs one constraint set: with scan_en and scan_mode free, the
# shift paths between neighbouring flops get hold repair at the core period.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
