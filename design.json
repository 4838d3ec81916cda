{
  "top": "sga_top",
  "files": [
    "rtl/sga_pkg.sv",
    "rtl/sga_clock_gate.sv",
    "rtl/sga_sync.sv",
    "rtl/sga_reset_sync.sv",
    "rtl/sga_sram_512x64.sv",
    "rtl/sga_sram_512x16.sv",
    "rtl/sga_merge_slice.sv",
    "rtl/sga_req_queue.sv",
    "rtl/sga_channel.sv",
    "rtl/sga_cmd_ingress.sv",
    "rtl/sga_link_mem.sv",
    "rtl/sga_splitter.sv",
    "rtl/sga_voq.sv",
    "rtl/sga_req_xbar.sv",
    "rtl/sga_rsp_xbar.sv",
    "rtl/sga_window_slot.sv",
    "rtl/sga_pull_align.sv",
    "rtl/sga_merger.sv",
    "rtl/sga_dma_port.sv",
    "rtl/sga_bist_port.sv",
    "rtl/sga_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "dma_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sga_top_tb",
    "files": [
      "tb/sga_ref_model.sv",
      "tb/sga_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offsets +seed=3",
      "+test=writes,pull_before_request +seed=4",
      "+test=chains +seed=5",
      "+test=dma +seed=6",
      "+test=bist,bist_dma_reset,bist_drop +seed=7",
      "+test=core_reset +seed=8",
      "+test=dma_reset +seed=9",
      "+test=resets +seed=10",
      "+test=resets +seed=11",
      "+test=soak +seed=1",
      "+test=soak +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sga_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "sga_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sga_top/config.mk",
    "sdc": [
      "flow/sga_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
