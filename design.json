{
  "top": "scrubwren",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/test_clock_mux.sv",
    "rtl/iso_and.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/despread_lane.sv",
    "rtl/despreader.sv",
    "rtl/farrow.sv",
    "rtl/sample_in.sv",
    "rtl/frame_ctrl.sv",
    "rtl/chip_writer.sv",
    "rtl/frame_writer.sv",
    "rtl/frame_drain.sv",
    "rtl/bist_port.sv",
    "rtl/channel.sv",
    "rtl/skid_buffer.sv",
    "rtl/register_slice.sv",
    "rtl/prefix_adder.sv",
    "rtl/divider_multiple.sv",
    "rtl/loop_divider.sv",
    "rtl/frame_loop.sv",
    "rtl/chan_ctrl.sv",
    "rtl/iso_clamp.sv",
    "rtl/channel_slice.sv",
    "rtl/map_port.sv",
    "rtl/timing_acc.sv",
    "rtl/ring_node.sv",
    "rtl/ring_global.sv",
    "rtl/bist_macro_collar.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_sequencer.sv",
    "rtl/scrubwren.sv"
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
      "tb/scrubwren_tb.sv"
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
      "+test=map,clearwait,clearheld",
      "+test=settings",
      "+test=mixed,mapload,mapload_long,mapload_onetable,drainhold,bistskip,tableorder,mapwait"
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