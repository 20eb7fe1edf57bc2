{
  "top": "cfr",
  "files": [
    "build/eco/source/rtl/cfr.v",
    "build/eco/source/rtl/cfr_allocator.v",
    "build/eco/source/rtl/cfr_carrier_tree.v",
    "build/eco/source/rtl/cfr_clock_gate.v",
    "build/eco/source/rtl/cfr_delay_line.v",
    "build/eco/source/rtl/cfr_generator.v",
    "build/eco/source/rtl/cfr_packet_port.v",
    "build/eco/source/rtl/cfr_peak_detector.v",
    "build/eco/source/rtl/cfr_rebuild.v",
    "build/eco/source/rtl/cfr_reduction.v",
    "build/eco/source/rtl/cfr_reset_sync.v",
    "build/eco/source/rtl/cfr_rotation_lane.v",
    "build/eco/source/rtl/cfr_scaler.v",
    "build/eco/source/rtl/cfr_sram_1p.v",
    "build/eco/source/rtl/cfr_sram_2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.928,
      "target_ns": 8.928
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
      "build/eco/source/tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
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
      "+test=overrun"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/block.py",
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
