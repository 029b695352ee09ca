{
  "top": "baq_chip",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/stream_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_forward.sv",
    "rtl/input_buffer_ram.sv",
    "rtl/gain_memory_ram.sv",
    "rtl/survivor_ram.sv",
    "rtl/packer_buffer_ram.sv",
    "rtl/branch_metric.sv",
    "rtl/acs_array.sv",
    "rtl/traceback.sv",
    "rtl/scalar_quantizer.sv",
    "rtl/tcq_component.sv",
    "rtl/sample_capture.sv",
    "rtl/block_stats.sv",
    "rtl/block_metadata_queue.sv",
    "rtl/block_reader.sv",
    "rtl/range_gain.sv",
    "rtl/codebook_scaler.sv",
    "rtl/sample_gain.sv",
    "rtl/block_header_queue.sv",
    "rtl/baq_lane.sv",
    "rtl/packer.sv",
    "rtl/output_port.sv",
    "rtl/config_ring.sv",
    "rtl/baq_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "clk_sample",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baq_chip_tb",
    "files": [
      "tb/baq_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=capacity",
      "+test=scalar",
      "+test=switches",
      "+test=ring",
      "+test=resets",
      "+test=edges",
      "+test=long_line",
      "+test=clip",
      "+test=cut",
      "+test=clip_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/baq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
