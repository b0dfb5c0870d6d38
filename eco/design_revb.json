{
 "top": "emip_top",
 "files": [
  "build/revb/rtl/emip_top.v",
  "build/revb/rtl/emip_booth_digits.v",
  "build/revb/rtl/emip_booth_rows.v",
  "build/revb/rtl/emip_clock_gate.v",
  "build/revb/rtl/emip_clock_mux.v",
  "build/revb/rtl/emip_cmul_32x16.v",
  "build/revb/rtl/emip_cmul_32x32.v",
  "build/revb/rtl/emip_csa_tree.v",
  "build/revb/rtl/emip_engine.v",
  "build/revb/rtl/emip_error.v",
  "build/revb/rtl/emip_gain.v",
  "build/revb/rtl/emip_history.v",
  "build/revb/rtl/emip_lane.v",
  "build/revb/rtl/emip_matrix.v",
  "build/revb/rtl/emip_output.v",
  "build/revb/rtl/emip_prefix_adder.v",
  "build/revb/rtl/emip_range_check.v",
  "build/revb/rtl/emip_reg_port.v",
  "build/revb/rtl/emip_regmap.v",
  "build/revb/rtl/emip_regressor.v",
  "build/revb/rtl/emip_reset_sync.v",
  "build/revb/rtl/emip_sample_in.v",
  "build/revb/rtl/emip_saturate.v",
  "build/revb/rtl/emip_saturate_sum.v",
  "build/revb/rtl/emip_sequencer.v",
  "build/revb/rtl/emip_sram_256x48.v",
  "build/revb/rtl/emip_sram_256x64.v",
  "build/revb/rtl/emip_sram_64x64.v",
  "build/revb/rtl/emip_sync.v",
  "build/revb/rtl/emip_vectors.v",
  "build/revb/rtl/emip_weights.v"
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
   "build/revb/tb/emip_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +case_prefix=revb_",
   "+test=echo_phases +case_prefix=revb_",
   "+test=clip +case_prefix=revb_",
   "+test=quiet +case_prefix=revb_",
   "+test=restart +case_prefix=revb_",
   "+test=regs +case_prefix=revb_",
   "+test=overrun +case_prefix=revb_",
   "+test=reset_core +case_prefix=revb_",
   "+test=scale +case_prefix=revb_",
   "+test=reset_reg +case_prefix=revb_",
   "+test=reset_both +seed=1 +case_prefix=revb_",
   "+test=protocol +case_prefix=revb_"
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
