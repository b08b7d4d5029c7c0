{
  "top": "lpc",
  "files": [
    "rtl/lpc_pkg.sv",
    "rtl/lpc.sv",
    "rtl/lpc_bank_ring.sv",
    "rtl/lpc_clock_gate.sv",
    "rtl/lpc_coef_ram.sv",
    "rtl/lpc_coef_table.sv",
    "rtl/lpc_column_buffer.sv",
    "rtl/lpc_core_stop.sv",
    "rtl/lpc_filter_multiplier.sv",
    "rtl/lpc_filter_sequencer.sv",
    "rtl/lpc_ifm_capture.sv",
    "rtl/lpc_line_bank.sv",
    "rtl/lpc_line_filter.sv",
    "rtl/lpc_line_stamp.sv",
    "rtl/lpc_line_writer.sv",
    "rtl/lpc_out_stage.sv",
    "rtl/lpc_pix_capture.sv",
    "rtl/lpc_pix_fifo.sv",
    "rtl/lpc_pix_intake.sv",
    "rtl/lpc_predictor.sv",
    "rtl/lpc_read_line_select.sv",
    "rtl/lpc_read_mac.sv",
    "rtl/lpc_read_path.sv",
    "rtl/lpc_read_scheduler.sv",
    "rtl/lpc_reg_core.sv",
    "rtl/lpc_reg_port.sv",
    "rtl/lpc_resampler.sv",
    "rtl/lpc_reset_sync.sv",
    "rtl/lpc_sync.sv",
    "rtl/lpc_timebase.sv",
    "rtl/lpc_toggle_hold.sv",
    "rtl/lpc_toggle_receive.sv",
    "rtl/lpc_xfer_pipe.sv",
    "rtl/lpc_xfer_stage.sv"
  ],
  "inc": [],
  "defines": ["LPC_TAPS=4", "LPC_ID_CODE=8'h01", "LPC_REFUSE_MISSING_MACRO=1'b0"],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "clk_pix",
      "period_ns": 15.151,
      "target_ns": 15.151
    },
    {
      "port": "clk_ifm",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_xfer",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ifm_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_xfer_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpc_tb",
    "files": ["model/lpc_model_pkg.sv", "tb/lpc_tb_pkg.sv", "tb/lpc_tb.sv"],
    "inc": [],
    "timescale": "1ns/1fs",
    "defines": ["LPC_GRADE_ID=32'h4C504301"],
    "plusargs": [
      "+test=workload",
      "+test=stop_restart +seed=3",
      "+test=stop_restart +seed=8",
      "+test=long_stop +seed=23",
      "+test=resets +seed=5",
      "+test=reset_short +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_short +seed=9 +verilator+rand+reset+1",
      "+test=reset_transfer +seed=11",
      "+test=registers +seed=13",
      "+test=geometry +seed=17",
      "+test=backpressure +seed=19",
      "+test=repairs +seed=31"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpc_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
