{
 "top": "emip_top",
 "files": [
  "rtl/emip_top.v",
  "rtl/emip_booth_digits.v",
  "rtl/emip_booth_rows.v",
  "rtl/emip_clock_gate.v",
  "rtl/emip_clock_mux.v",
  "rtl/emip_cmul_32x16.v",
  "rtl/emip_cmul_32x32.v",
  "rtl/emip_csa_tree.v",
  "rtl/emip_engine.v",
  "rtl/emip_error.v",
  "rtl/emip_gain.v",
  "rtl/emip_history.v",
  "rtl/emip_lane.v",
  "rtl/emip_matrix.v",
  "rtl/emip_output.v",
  "rtl/emip_prefix_adder.v",
  "rtl/emip_range_check.v",
  "rtl/emip_reg_port.v",
  "rtl/emip_regmap.v",
  "rtl/emip_regressor.v",
  "rtl/emip_reset_sync.v",
  "rtl/emip_sample_in.v",
  "rtl/emip_saturate.v",
  "rtl/emip_saturate_sum.v",
  "rtl/emip_sequencer.v",
  "rtl/emip_sram_256x48.v",
  "rtl/emip_sram_256x64.v",
  "rtl/emip_sram_64x64.v",
  "rtl/emip_sync.v",
  "rtl/emip_vectors.v",
  "rtl/emip_weights.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.3,
   "target_ns": 7.3
  },
  {
   "port": "clk_reg",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "emip_tb",
  "files": [
   "tb/emip_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=echo_phases",
   "+test=clip",
   "+test=quiet",
   "+test=restart",
   "+test=regs",
   "+test=overrun",
   "+test=reset_core",
   "+test=scale",
   "+test=reset_reg",
   "+test=reset_both +seed=1",
   "+test=protocol"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/emip_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_train_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
