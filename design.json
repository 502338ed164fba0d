{
  "top": "marlstone",
  "files": [
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/mbist_collar.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/synchronizer.sv",
    "rtl/engine/burst_scheduler.sv",
    "rtl/engine/derotation_rom.sv",
    "rtl/engine/dfse_acs.sv",
    "rtl/engine/dfse_decision.sv",
    "rtl/engine/dfse_feedback.sv",
    "rtl/engine/fit_rom.sv",
    "rtl/engine/dfse_fit.sv",
    "rtl/engine/dfse_known.sv",
    "rtl/engine/dfse_lane.sv",
    "rtl/engine/dfse_llr.sv",
    "rtl/engine/dfse_metrics.sv",
    "rtl/engine/dfse_sequencer.sv",
    "rtl/engine/dfse_survivors.sv",
    "rtl/engine/dfse_table.sv",
    "rtl/engine/dfse_rotate.sv",
    "rtl/engine/dfse_taps.sv",
    "rtl/engine/dfse_core.sv",
    "rtl/engine/engine_bist.sv",
    "rtl/engine/engine_input.sv",
    "rtl/engine/llr_merge.sv",
    "rtl/engine/llr_output.sv",
    "rtl/engine/llr_packer.sv",
    "rtl/engine/sample_loader.sv",
    "rtl/engine/engine.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/engine_east_stage.sv",
    "rtl/top/engine_west_stage.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/word_queue.sv",
    "rtl/top/llr_collector.sv",
    "rtl/top/register_file.sv",
    "rtl/top/sample_dispatcher.sv",
    "rtl/top/marlstone.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marlstone_tb",
    "files": ["tb/bench_pkg.sv", "tb/axil_master.sv", "tb/jtag_master.sv", "tb/stream_source.sv", "tb/stream_sink.sv", "tb/marlstone_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_busy",
      "+test=malformed",
      "+test=bist",
      "+test=cfgchange",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=regs_tap",
      "+test=channels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/marlstone_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "engine"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/marlstone/config.mk",
    "sdc": ["constraints/marlstone_func.sdc"]
  },
  "goal": {
    "figure": "bench_carriers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
