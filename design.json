{
  "top": "fec_rx",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x21.sv",
    "rtl/slicer_bank.sv",
    "rtl/symbol_packer.sv",
    "rtl/erasure_marker.sv",
    "rtl/erasure_list_buffer.sv",
    "rtl/symbol_buffer.sv",
    "rtl/syndrome_unit.sv",
    "rtl/key_equation_solver.sv",
    "rtl/root_counter.sv",
    "rtl/chien_forney.sv",
    "rtl/output_packer.sv",
    "rtl/decode_control.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/ring_node.sv",
    "rtl/fec_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_rx_tb",
    "files": [
      "sim/fakeram7_128x64.sv",
      "sim/fakeram7_64x21.sv",
      "tb/fec_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=uncorrectable +seed=2",
      "+test=random_patterns +seed=3",
      "+test=config_reset +seed=4",
      "+test=reset_readout +seed=5",
      "+test=ring_forward +seed=6",
      "+test=erasure_list +seed=7",
      "+test=config_corners +seed=8",
      "+test=reset_traffic +seed=9",
      "+test=reset_random +seed=10",
      "+test=early_start +seed=11",
      "+test=counter_read +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_rx.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fec_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
