{
  "top": "tonopah_src",
  "files": [
    "rtl/src_coeff_pkg.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/carry_save_squarer.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cascade_engine.sv",
    "rtl/cascade_lane.sv",
    "rtl/cascade_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/compactor.sv",
    "rtl/constant_multiplier.sv",
    "rtl/domain_ctrl.sv",
    "rtl/farrow_ctrl.sv",
    "rtl/farrow_lane.sv",
    "rtl/fifo_reset_handshake.sv",
    "rtl/gray_counter.sv",
    "rtl/halfband_output.sv",
    "rtl/hb1_decim.sv",
    "rtl/hb2_decim.sv",
    "rtl/history_bank.sv",
    "rtl/out_fifo.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/sample_config.sv",
    "rtl/src_east_port.sv",
    "rtl/src_west_port.sv",
    "rtl/sync_bit.sv",
    "rtl/tonopah_src.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "clk_out",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tonopah_src_tb",
    "files": [
      "tb/src_reference_model_pkg.sv",
      "tb/tonopah_src_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=stops",
      "+test=resets",
      "+test=backpressure",
      "+test=ring",
      "+test=ring_open",
      "+test=ring_close",
      "+test=ring_reset",
      "+test=ring_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/src_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tonopah_src_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digitally Enhanced Wireless Transceivers for Multi-mode Reconfigurable Radios, section 3.3.1"
    ]
  }
}
