# ============================================================================
# fec_rx_shift.sdc  Scan shift mode timing constraints
# ============================================================================
# Units: ps and fF (ASAP7 Liberty).

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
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
# Flops load SI, so the chains shift.
set_case_analysis 1 [get_ports scan_en]
# scan_en and scan_mode together hold every clock gate open.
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

# scan chains
set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]

set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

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
# Clocks in shift
# ----------------------------------------------------------------------------
# The tester drives clk and ring_clk in phase at 100 MHz, and a chain crosses
# between them only through a lockup latch, so the two clocks are timed as one
# synchronous pair here. Only the functional crossing inputs are excepted (below).

# ----------------------------------------------------------------------------
# Functional crossing inputs in shift
# ----------------------------------------------------------------------------
# scan_en selects SI, so the D inputs of the crossing registers carry nothing
# while the chains shift, and in use their two clocks are asynchronous. Their
# hold check from the other clock is dropped, as in the functional mode; the
# chains' own steps between the clocks, through the lockup latches, stay timed.
set ring_to_core [get_pins {u_ring_node/u_config/u_request_sync/stage1*/D
                            u_ring_node/u_status/u_request_sync/stage1*/D
                            u_ring_node/u_config/cfg_threshold*/D
                            u_ring_node/u_config/cfg_enable*/D}]
set core_to_ring [get_pins {u_ring_node/u_config/u_acknowledge_sync/stage1*/D
                            u_ring_node/u_status/u_acknowledge_sync/stage1*/D
                            u_ring_node/u_status/copy_*/D}]

# ring words into the core's synchronizers and configuration registers
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
# core acknowledges and counter snapshot into the ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
