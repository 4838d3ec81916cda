{
  "top": "sga_channel",
  "files": [
    "rtl/sga_pkg.sv",
    "rtl/sga_clock_gate.sv",
    "rtl/sga_sram_512x64.sv",
    "rtl/sga_merge_slice.sv",
    "rtl/sga_req_queue.sv",
    "rtl/sga_channel.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.70, "target_ns": 8.70}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sga_top_tb",
    "instance": "dut.u_channel0",
    "files": [
      "rtl/sga_sync.sv",
      "rtl/sga_reset_sync.sv",
      "rtl/sga_sram_512x16.sv",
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
      "rtl/sga_top.sv",
      "tb/sga_ref_model.sv",
      "tb/sga_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offsets +seed=3",
      "+test=writes +seed=4",
      "+test=chains +seed=5",
      "+test=dma +seed=6",
      "+test=bist +seed=7",
      "+test=core_reset +seed=8",
      "+test=dma_reset +seed=9",
      "+test=resets +seed=10",
      "+test=resets +seed=11",
      "+test=soak +seed=1",
      "+test=soak +seed=2"
    ]
  },
  "spec": "doc/microarchitecture.rst",
  "model": "tb/sga_ref_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sga_channel/config.mk", "sdc": ["flow/sga_channel/func.sdc"]},
  "goal": {"figure": "bench_read_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
