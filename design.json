{
 "top": "solapur_eoc",
 "files": [
  "rtl/eoc_pkg.sv",
  "rtl/eoc_clock_mux.sv",
  "rtl/eoc_clock_gate.sv",
  "rtl/eoc_sync.sv",
  "rtl/eoc_reset_sync.sv",
  "rtl/eoc_lane_delay.sv",
  "rtl/eoc_lane_rx.sv",
  "rtl/eoc_lane_fifo.sv",
  "rtl/eoc_lane.sv",
  "rtl/eoc_group_select.sv",
  "rtl/eoc_slot_alloc.sv",
  "rtl/eoc_sram_256x48.sv",
  "rtl/eoc_bank_port.sv",
  "rtl/eoc_drain.sv",
  "rtl/eoc_framer.sv",
  "rtl/eoc_timestamp.sv",
  "rtl/eoc_time_sync.sv",
  "rtl/eoc_reg_port.sv",
  "rtl/eoc_regs.sv",
  "rtl/solapur_eoc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.451,
   "target_ns": 6.451
  },
  {
   "port": "clk_lane0",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane1",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane2",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane3",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane4",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane5",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane6",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane7",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane8",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane9",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane10",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane11",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane12",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane13",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane14",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_lane15",
   "period_ns": 12.903,
   "target_ns": 12.903
  },
  {
   "port": "clk_bunch",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "clk_reg",
   "period_ns": 100.0,
   "target_ns": 100.0
  },
  {
   "port": "clk_scan",
   "period_ns": null,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_bunch_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "solapur_eoc_tb",
  "files": [
   "model/eoc_model_pkg.sv",
   "tb/eoc_tb_pkg.sv",
   "tb/eoc_tb_lane.sv",
   "tb/eoc_tb_links.sv",
   "tb/solapur_eoc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=mixed +seed=2",
   "+test=mixed +seed=3",
   "+test=buckets +seed=4",
   "+test=overload +seed=5",
   "+test=resets +seed=6",
   "+test=reset_sweep +seed=7",
   "+test=lanes +seed=8",
   "+test=registers +seed=9",
   "+test=findings +seed=10"
  ],
  "defines": [
   "FUNCTIONAL"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/eoc_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_mhits",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
