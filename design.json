{
  "top": "cfr",
  "files": [
    "rtl/cfr.v",
    "rtl/cfr_allocator.v",
    "rtl/cfr_carrier_tree.v",
    "rtl/cfr_clock_gate.v",
    "rtl/cfr_delay_line.v",
    "rtl/cfr_generator.v",
    "rtl/cfr_packet_port.v",
    "rtl/cfr_peak_detector.v",
    "rtl/cfr_rebuild.v",
    "rtl/cfr_reduction.v",
    "rtl/cfr_reset_sync.v",
    "rtl/cfr_rotation_lane.v",
    "rtl/cfr_scaler.v",
    "rtl/cfr_sram_1p.v",
    "rtl/cfr_sram_2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=sequencing",
      "+test=packets",
      "+test=numerics",
      "+test=generators",
      "+test=detection",
      "+test=overrun",
      "+test=settings_pipe",
      "+test=magnitude"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cfr.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An M-ary Continuous Phase Modulated System with Coherent Detection and Frequency Domain Equalization"
    ]
  }
}
