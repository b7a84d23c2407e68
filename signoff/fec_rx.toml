# ==============================================================================
# fec_rx.toml  Sign-off configuration of the fec_rx block
# ==============================================================================
include  = "signoff/fec_rx.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fec_rx/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/fec_rx/base/6_final.odb"
gds   = "build/flow/results/asap7/fec_rx/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fec_rx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_rx_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fec_rx_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit ships an empty stub for the 128x64 bank and a 64x21 model that ORs
# writes into the old word, so both use the project's own models.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Port budgets in the modes that the specification's limits leave open
# ------------------------------------------------------------------------------
# The node number is static, tied off by the SoC, and timed as a ring input.
[[timing.port]]
name     = "ring_node_id*"
modes    = ["func", "capture", "shift"]
input_ns = [0.0, 5.0]

# Scan ports carry nothing outside shift; they keep the core budgets there.
[[timing.port]]
name     = "scan_in*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.45]

# Functional ports keep their functional budgets during shift.
[[timing.port]]
name     = "rx_*"
modes    = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "pcs_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
