{
  "top": "scrubwren",
  "files": [
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sync_cell.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/test_clock_mux.sv",
    "build/eco1/rtl/iso_and.sv",
    "build/eco1/rtl/sram_256x64.sv",
    "build/eco1/rtl/sram_512x64.sv",
    "build/eco1/rtl/sram_512x16.sv",
    "build/eco1/rtl/despread_lane.sv",
    "build/eco1/rtl/despreader.sv",
    "build/eco1/rtl/farrow.sv",
    "build/eco1/rtl/sample_in.sv",
    "build/eco1/rtl/frame_ctrl.sv",
    "build/eco1/rtl/chip_writer.sv",
    "build/eco1/rtl/frame_writer.sv",
    "build/eco1/rtl/frame_drain.sv",
    "build/eco1/rtl/bist_port.sv",
    "build/eco1/rtl/channel.sv",
    "build/eco1/rtl/skid_buffer.sv",
    "build/eco1/rtl/register_slice.sv",
    "build/eco1/rtl/prefix_adder.sv",
    "build/eco1/rtl/divider_multiple.sv",
    "build/eco1/rtl/loop_divider.sv",
    "build/eco1/rtl/frame_loop.sv",
    "build/eco1/rtl/chan_ctrl.sv",
    "build/eco1/rtl/iso_clamp.sv",
    "build/eco1/rtl/channel_slice.sv",
    "build/eco1/rtl/map_port.sv",
    "build/eco1/rtl/timing_acc.sv",
    "build/eco1/rtl/ring_node.sv",
    "build/eco1/rtl/ring_global.sv",
    "build/eco1/rtl/bist_macro_collar.sv",
    "build/eco1/rtl/bist_collar.sv",
    "build/eco1/rtl/bist_sequencer.sv",
    "build/eco1/rtl/scrubwren.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.49,
      "target_ns": 8.49
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scrubwren_tb",
    "files": [
      "build/eco1/tb/scrubwren_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=sweep",
      "+test=hold",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=power",
      "+test=bist",
      "+test=map",
      "+test=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/scrubwren/config.mk",
    "sdc": [
      "constraints/scrubwren/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_despread_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
