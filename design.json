{
 "top": "ccl",
 "files": [
  "rtl/ccl_pkg.sv",
  "rtl/ccl.sv",
  "rtl/ccl_ahb_regs.sv",
  "rtl/ccl_bus.sv",
  "rtl/ccl_clock_gate.sv",
  "rtl/ccl_config_cdc.sv",
  "rtl/ccl_edge_test.sv",
  "rtl/ccl_edge_unit.sv",
  "rtl/ccl_equiv_table.sv",
  "rtl/ccl_frame_control.sv",
  "rtl/ccl_label_core.sv",
  "rtl/ccl_label_line.sv",
  "rtl/ccl_label_store.sv",
  "rtl/ccl_labeler.sv",
  "rtl/ccl_pass_two.sv",
  "rtl/ccl_range_input.sv",
  "rtl/ccl_range_line.sv",
  "rtl/ccl_reset_sync.sv",
  "rtl/ccl_resolve.sv",
  "rtl/ccl_sram_1p_512x64.sv",
  "rtl/ccl_sram_2p_1024x32.sv",
  "rtl/ccl_sram_2p_256x16.sv",
  "rtl/ccl_status_cdc.sv",
  "rtl/ccl_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "hclk",
   "period_ns": 20,
   "target_ns": 20
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ccl_tb",
  "files": [
   "model/ccl_model.sv",
   "tb/ccl_scenes.sv",
   "tb/ccl_watch.sv",
   "tb/ccl_jobs.sv",
   "tb/ccl_bench_if.sv",
   "tb/ccl_bench.sv",
   "tb/ccl_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1 +hclk_ns=19.7",
   "+test=random +seed=2 +hclk_ns=21.3",
   "+test=merges +seed=3",
   "+test=stress +seed=4",
   "+test=malformed +seed=5 +hclk_ns=21.3",
   "+test=config +seed=6",
   "+test=resets +seed=7 +hclk_ns=19.7",
   "+test=sweep +seed=8 +hclk_ns=21.3",
   "+test=forwarding +seed=9"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ccl_model.sv",
 "macros": [
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_1024x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ccl_func_125mhz.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
