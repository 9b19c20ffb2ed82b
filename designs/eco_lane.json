{
  "top": "destage_lane",
  "files": [
    "build/eco_lane/rtl/destage_lane.sv",
    "build/eco_lane/rtl/lane_ingress.sv",
    "build/eco_lane/rtl/lane_fifo.sv",
    "build/eco_lane/rtl/lane_serializer.sv",
    "build/eco_lane/rtl/lane_flash_out.sv",
    "build/eco_lane/rtl/lane_crc.sv",
    "build/eco_lane/rtl/lane_stripe_queue.sv",
    "build/eco_lane/rtl/lane_request.sv",
    "build/eco_lane/rtl/lane_parity.sv",
    "build/eco_lane/rtl/mbist_march.sv",
    "build/eco_lane/rtl/sram_2p_512x32.sv",
    "build/eco_lane/rtl/reset_sync.sv",
    "build/eco_lane/rtl/clock_gate.sv",
    "build/eco_lane/rtl/sync_2ff.sv"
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
      "build/eco_lane/rtl/destage_top.sv",
      "build/eco_lane/rtl/top_tap.sv",
      "build/eco_lane/rtl/metal_bit.sv",
      "build/eco_lane/rtl/top_mbist_ctrl.sv",
      "build/eco_lane/rtl/top_cmd_parser.sv",
      "build/eco_lane/rtl/top_trigger.sv",
      "build/eco_lane/rtl/top_read_arbiter.sv",
      "build/eco_lane/rtl/top_read_return.sv",
      "build/eco_lane/rtl/destage_sorter.sv",
      "build/eco_lane/rtl/sort_fetch.sv",
      "build/eco_lane/rtl/sort_run8.sv",
      "build/eco_lane/rtl/sort_merge.sv",
      "build/eco_lane/rtl/sort_merge_head.sv",
      "build/eco_lane/rtl/sort_dispatch.sv",
      "build/eco_lane/rtl/top_log_stager.sv",
      "build/eco_lane/rtl/sram_1p_256x48.sv",
      "build/eco_lane/rtl/sram_1p_256x32.sv",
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
