# ============================================================================
# fec_rx_capture.sdc  Scan capture mode timing constraints
# ============================================================================
# Units: ps and fF (ASAP7 Liberty).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {clk ring_clk}]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Flops load D in the capture cycle.
set_case_analysis 0 [get_ports scan_en]
# The clock gates' test enable is scan_en AND scan_mode, so in capture every
# gate follows its functional enable. The clock gating checks at the ICG ENA
# pins are timed in this mode.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x21}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x21}]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# samples from the equalizer
set_input_delay  {*}$outside -max 400 [get_ports rx_*]
set_input_delay  {*}$outside -min 0   [get_ports rx_*]

# corrected data to the PCS
set_output_delay {*}$outside -max 450 [get_ports pcs_*]
set_output_delay {*}$outside -min 0   [get_ports pcs_*]

# scan chains, idle outside shift, held to the core port budgets
set_input_delay  {*}$outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]

set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# ring words and the node number
set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in* ring_node_id*}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in* ring_node_id*}]

set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset enters a two-flop synchronizer in every domain it reaches, so only
# the wire to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer resolves any arrival time, so hold does not apply.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. A signal from the core enters a two-flop
# synchronizer, or is data that the handshake holds stable while it is sampled,
# so the path is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds from the ring to the core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation: core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation: ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
