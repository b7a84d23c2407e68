# ==============================================================================
# fec_rx_eco.toml  Sign-off configuration of the erasure threshold ECO
# ==============================================================================
include  = "signoff/fec_rx.limits.toml"
design   = "build/eco/design.json"
patience = 4

[files]
# Netlist from synthesis of the patched RTL; layout after the metal-only ECO
synth = "build/flow/results/asap7/fec_rx/eco_synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/fec_rx/eco/6_final.odb"
gds   = "build/flow/results/asap7/fec_rx/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base: release 1.2 after Vt recovery
# ------------------------------------------------------------------------------
# M7 is the only layer kept whole. It holds the straps and power pins of the
# block, and its few signal wires sit between the SoC's reserved tracks. The
# nets that the change touches lie in the marker and the packer, which have
# no M7 wire, so their new routes must stay below M7 too. M5 and M6 carry
# signal wires that the change may reroute, so their straps rest on the grid
# and drop checks instead.
[frozen]
start  = "build/flow/results/asap7/fec_rx/base_vt/6_final.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M7"]
reason = "metal-only change of release 1.2: cells, fill and every M7 shape stay where they were"

[[goal]]
figure = "cells_added"
max    = 0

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
# views/ holds the views of the latest release, release 1.3: they equal the
# ones that make eco-views builds from the changed block.
[[rebuilt]]
committed = "views/fec_rx.lef"
built     = "build/flow/views_eco/fec_rx.lef"

[[rebuilt]]
committed = "views/fec_rx_*.lib"
built     = "build/flow/views_eco/fec_rx_*.lib"
