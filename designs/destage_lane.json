{
  "top": "destage_lane",
  "files": [
    "rtl/destage_lane.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_serializer.sv",
    "rtl/lane_flash_out.sv",
    "rtl/lane_crc.sv",
    "rtl/lane_stripe_queue.sv",
    "rtl/lane_request.sv",
    "rtl/lane_parity.sv",
    "rtl/mbist_march.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "destage_tb",
    "files": [
      "rtl/destage_top.sv",
      "rtl/top_tap.sv",
      "rtl/metal_bit.sv",
      "rtl/top_mbist_ctrl.sv",
      "rtl/top_cmd_parser.sv",
      "rtl/top_trigger.sv",
      "rtl/top_read_arbiter.sv",
      "rtl/top_read_return.sv",
      "rtl/destage_sorter.sv",
      "rtl/sort_fetch.sv",
      "rtl/sort_run8.sv",
      "rtl/sort_merge.sv",
      "rtl/sort_merge_head.sv",
      "rtl/sort_dispatch.sv",
      "rtl/top_log_stager.sv",
      "rtl/sram_1p_256x48.sv",
      "rtl/sram_1p_256x32.sv",
      "model/destage_ref_pkg.sv",
      "tb/tb_env_pkg.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_flash_sink.sv",
      "tb/tb_ready_driver.sv",
      "tb/tb_log_sink.sv",
      "tb/tb_tap_monitor.sv",
      "tb/destage_tb.sv"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=errors +seed=2",
      "+test=descriptors +seed=3",
      "+test=config +seed=4",
      "+test=fault",
      "+test=resets +seed=5",
      "+test=crossing +seed=6",
      "+test=tap",
      "+test=mbist",
      "+test=stall",
      "+test=lanes +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/destage_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/destage_lane.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
