{
  "top": "sfe_pair",
  "files": [
    "rtl/sfe_pkg.sv",
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_config.sv",
    "rtl/sfe_extractor.sv",
    "rtl/sfe_halo.sv",
    "rtl/sfe_line_buffer.sv",
    "rtl/sfe_log_filter.sv",
    "rtl/sfe_mbist.sv",
    "rtl/sfe_patch_buffer.sv",
    "rtl/sfe_peak_finder.sv",
    "rtl/sfe_pix_in.sv",
    "rtl/sfe_record_fifo.sv",
    "rtl/sfe_reset_sync.sv",
    "rtl/sfe_response_buffer.sv",
    "rtl/sfe_result_out.sv",
    "rtl/sfe_result_queue.sv",
    "rtl/sfe_revision.sv",
    "rtl/sfe_ring_node.sv",
    "rtl/sfe_spot_capture.sv",
    "rtl/sfe_sram_1p_256x48.sv",
    "rtl/sfe_sram_1p_256x64.sv",
    "rtl/sfe_sram_2p_256x32.sv",
    "rtl/sfe_sync.sv",
    "rtl/sfe_window.sv",
    "rtl/sfe_axis_slice.sv",
    "rtl/sfe.sv",
    "rtl/sfe_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "sfe_pair_tb",
    "files": [
      "model/sfe_model.sv",
      "tb/sfe_pair_tb_pkg.sv",
      "tb/sfe_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=find",
      "+test=extract",
      "+test=commit",
      "+test=ring",
      "+test=workload",
      "+test=stagger",
      "+test=halo_silent",
      "+test=backpressure",
      "+test=list_faults",
      "+test=resets",
      "+test=bist",
      "+test=bist_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sfe_model.sv",
  "macros": [
    "sfe",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sfe_pair/setup.tcl",
    "sdc": [
      "constraints/sfe_pair.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
