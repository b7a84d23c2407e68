# ==============================================================================
# fec_rx.toml  Sign-off configuration of the fec_rx block
# ==============================================================================
include  = "signoff/fec_rx.limits.toml"
design   = "design.json"
patience = 4

[files]
# Netlist from synthesis; layout after Vt recovery
synth = "build/flow/results/asap7/fec_rx/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/fec_rx/base_vt/6_final.odb"
gds   = "build/flow/results/asap7/fec_rx/base_vt/6_final.gds"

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clk and ring_clk"

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_config.request", "u_ring_node.u_config.acknowledge",
          "u_ring_node.u_status.request", "u_ring_node.u_status.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and snapshot handshakes, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_config.send_value"]
to     = ["u_ring_node.u_config.cfg_enable", "u_ring_node.u_config.cfg_threshold"]
reason = "configuration word held by the ring until acknowledged, captured by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_status.hold_corrected", "u_ring_node.u_status.hold_erasures",
          "u_ring_node.u_status.hold_failed"]
to     = ["u_ring_node.u_status.copy_corrected", "u_ring_node.u_status.copy_erasures",
          "u_ring_node.u_status.copy_failed"]
reason = "counter snapshot held by the core, copied by the ring on the synchronized acknowledge"

# Both resets enter a sync_2ff in every domain that they reach. Test modes get
# an entry of their own.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer per domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["capture"]
reason = "scan capture keeps the functional reset path, with no bypass, so the resets still reach only the synchronizers"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload,seed=1"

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

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed abstract and timing models of release 1.2 equal the ones
# that make views builds from the final routed block. views/ itself holds
# the latest release's (signoff/fec_rx_eco.toml compares them).
[[rebuilt]]
committed = "views/release-1.2/fec_rx.lef"
built     = "build/flow/views/fec_rx.lef"

[[rebuilt]]
committed = "views/release-1.2/fec_rx_*.lib"
built     = "build/flow/views/fec_rx_*.lib"
