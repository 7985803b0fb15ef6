{
 "top": "pnt",
 "files": [
  "rtl/pnt_pkg.sv",
  "rtl/pnt_accum.sv",
  "rtl/pnt_buffer.sv",
  "rtl/pnt_clock_gate.sv",
  "rtl/pnt_drain.sv",
  "rtl/pnt_drain_lane.sv",
  "rtl/pnt_egress.sv",
  "rtl/pnt_front.sv",
  "rtl/pnt_front_derotate.sv",
  "rtl/pnt_front_pilot.sv",
  "rtl/pnt_front_product.sv",
  "rtl/pnt_front_slice.sv",
  "rtl/pnt_gain.sv",
  "rtl/pnt_gain_divider.sv",
  "rtl/pnt_ingress.sv",
  "rtl/pnt_ingress_lookup.sv",
  "rtl/pnt_ingress_skid.sv",
  "rtl/pnt_lane.sv",
  "rtl/pnt_recip.sv",
  "rtl/pnt_regs.sv",
  "rtl/pnt_regs_apb.sv",
  "rtl/pnt_regs_core.sv",
  "rtl/pnt_reset_sync.sv",
  "rtl/pnt_sintab.sv",
  "rtl/pnt_sram.sv",
  "rtl/pnt_sync.sv",
  "rtl/pnt_tracker.sv",
  "rtl/pnt_writer.sv",
  "rtl/pnt.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.694,
   "target_ns": 0.694
  },
  {
   "port": "apb_clk",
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
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pnt_tb",
  "files": [
   "tb/pnt_model.sv",
   "tb/pnt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=alone +then=tap_trust",
   "+test=backpressure",
   "+test=backpressure_short",
   "+test=stream_major",
   "+test=errors +then=empty_ranges",
   "+test=enable",
   "+test=core_reset +then=apb_flush",
   "+test=apb_reset +then=saturation",
   "+test=packet",
   "+test=edges +then=ready_parity",
   "+test=gaps"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/pnt_model.sv",
 "macros": [
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/pnt_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_drain_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
