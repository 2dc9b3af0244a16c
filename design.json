{
  "top": "moraine_tnl",
  "files": [
    "rtl/tnl_sync.sv",
    "rtl/tnl_reset_sync.sv",
    "rtl/tnl_clock_gate.sv",
    "rtl/tnl_sram.sv",
    "rtl/tnl_bank_port.sv",
    "rtl/tnl_clock_control.sv",
    "rtl/tnl_decoder_copy.sv",
    "rtl/tnl_decoder.sv",
    "rtl/tnl_fifo_handshake.sv",
    "rtl/tnl_fifo.sv",
    "rtl/tnl_formatter_port.sv",
    "rtl/tnl_formatter.sv",
    "rtl/tnl_lane_multiplier.sv",
    "rtl/tnl_lane_regfile.sv",
    "rtl/tnl_lane_shifter.sv",
    "rtl/tnl_lane_writeback.sv",
    "rtl/tnl_lane.sv",
    "rtl/tnl_newton_front.sv",
    "rtl/tnl_newton_mul.sv",
    "rtl/tnl_newton_rom.sv",
    "rtl/tnl_newton.sv",
    "rtl/tnl_sequencer_rom.sv",
    "rtl/tnl_sequencer_control.sv",
    "rtl/tnl_sequencer_fetch.sv",
    "rtl/tnl_sequencer_issue.sv",
    "rtl/tnl_sequencer_scoreboard.sv",
    "rtl/tnl_sequencer.sv",
    "rtl/moraine_tnl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnl_tb",
    "files": [
      "tb/tnl_tb_pkg.sv",
      "tb/tnl_tb_sram.sv",
      "tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
      "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
      "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
      "tb/sg13g2_slgcp_1.sv",
      "tb/tnl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=idle",
      "+test=transform",
      "+test=config",
      "+test=stack",
      "+test=exponents",
      "+test=edges",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vertex",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}