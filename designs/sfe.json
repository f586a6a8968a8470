{
  "top": "sfe",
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
    "rtl/sfe.sv"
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
    "top": "sfe_tb",
    "files": [
      "model/sfe_model.sv",
      "tb/sfe_tb_pkg.sv",
      "tb/sfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=find +seed=1",
      "+test=extract +seed=1",
      "+test=backpressure +seed=1",
      "+test=list_faults +seed=1",
      "+test=ring +seed=1",
      "+test=mode_change +seed=1",
      "+test=reset_compute +seed=1",
      "+test=reset_ring +seed=1",
      "+test=frame_end,frame_limits +seed=1",
      "+test=halo_misses +seed=1",
      "+test=workload +seed=1",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sfe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sfe/setup.tcl",
    "sdc": [
      "constraints/sfe.sdc"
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
