{
 "top": "harq_combiner",
 "files": [
  "rtl/harq_sync.sv",
  "rtl/harq_reset_sync.sv",
  "rtl/harq_clock_gate.sv",
  "rtl/harq_sram_bank.sv",
  "rtl/harq_sat_add.sv",
  "rtl/harq_combine.sv",
  "rtl/harq_bank.sv",
  "rtl/harq_channel_table.sv",
  "rtl/harq_input.sv",
  "rtl/harq_position.sv",
  "rtl/harq_tag.sv",
  "rtl/harq_steer_in.sv",
  "rtl/harq_steer_out.sv",
  "rtl/harq_ring_node.sv",
  "rtl/harq_ring_bridge.sv",
  "rtl/harq_regs.sv",
  "rtl/harq_combiner.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 9.433,
   "target_ns": 9.433
  },
  {
   "port": "clk_ring",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "harq_tb",
  "files": [
   "model/harq_model.sv",
   "tb/harq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=traffic +seed=1",
   "+test=traffic +seed=2",
   "+test=repeat",
   "+test=sizes",
   "+test=packets",
   "+test=forward",
   "+test=headers",
   "+test=ring",
   "+test=resets",
   "+test=crossing",
   "+test=arith",
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/harq_model.sv",
 "macros": [
  "RM_IHPSG13_2P_1024x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "IEEE Std 802.16e-2005"
  ]
 }
}