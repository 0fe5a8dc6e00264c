{
 "top": "aurichalcite_sr",
 "files": [
  "rtl/sr_apb_slave.sv",
  "rtl/sr_clock_gate.sv",
  "rtl/sr_clock_mux.sv",
  "rtl/sr_coef_sum.sv",
  "rtl/sr_config_bridge.sv",
  "rtl/sr_csa_tree.sv",
  "rtl/sr_leaf_ram.sv",
  "rtl/sr_leaf_store.sv",
  "rtl/sr_line_buffer.sv",
  "rtl/sr_line_ram.sv",
  "rtl/sr_node_operands.sv",
  "rtl/sr_node_table.sv",
  "rtl/sr_output.sv",
  "rtl/sr_patch_window.sv",
  "rtl/sr_prefix_adder.sv",
  "rtl/sr_product_rows.sv",
  "rtl/sr_register_file.sv",
  "rtl/sr_regressor.sv",
  "rtl/sr_reset_sync.sv",
  "rtl/sr_sample_delay.sv",
  "rtl/sr_stage_control.sv",
  "rtl/sr_sync.sv",
  "rtl/sr_tree.sv",
  "rtl/sr_tree_level.sv",
  "rtl/sr_video_in.sv",
  "rtl/aurichalcite_sr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "aurichalcite_sr_tb",
  "files": [
   "tb/aurichalcite_sr_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=geometry",
   "+test=extremes",
   "+test=malformed",
   "+test=tables",
   "+test=enable",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=test_mode",
   "+test=review",
   "+test=ratio"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/aurichalcite_sr_model.py",
 "macros": [
  "fakeram7_2048x39",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_out_gpixel_per_s",
  "claimed": 4.25
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A Random Forest using a Multi-valued Decision Diagram on an FPGA"
  ]
 }
}
