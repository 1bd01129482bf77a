{
 "top": "acq_accum",
 "files": [
  "rtl/acq_pkg.sv",
  "rtl/synchronizer.sv",
  "rtl/clock_gate.sv",
  "rtl/ram_64x64.sv",
  "rtl/bist_collar.sv",
  "rtl/ring_segment.sv",
  "rtl/accum_config.sv",
  "rtl/slide_unit.sv",
  "rtl/bank_queue.sv",
  "rtl/accum_bank.sv",
  "rtl/hit_arbiter.sv",
  "rtl/report_queue.sv",
  "rtl/drop_counter.sv",
  "rtl/acq_accum.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "acq_accum_tb",
  "files": [
   "tb/acq_accum_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=banks",
   "+test=boundary",
   "+test=reports",
   "+test=ring",
   "+test=bist",
   "+test=reset",
   "+test=workload",
   "+test=bist +stuck_macro=g_bank[5] +stuck_bit=37 +stuck_value=1 +stuck_bank=5",
   "+test=threshold_zero",
   "+test=saturated",
   "+test=threshold_one",
   "+test=threshold_restore"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/acq_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/acq_accum.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
