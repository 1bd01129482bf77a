{
 "top": "acq_accum",
 "files": [
  "build/eco/src/rtl/acq_pkg.sv",
  "build/eco/src/rtl/synchronizer.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/ram_64x64.sv",
  "build/eco/src/rtl/bist_collar.sv",
  "build/eco/src/rtl/ring_segment.sv",
  "build/eco/src/rtl/accum_config.sv",
  "build/eco/src/rtl/slide_unit.sv",
  "build/eco/src/rtl/bank_queue.sv",
  "build/eco/src/rtl/accum_bank.sv",
  "build/eco/src/rtl/hit_arbiter.sv",
  "build/eco/src/rtl/report_queue.sv",
  "build/eco/src/rtl/drop_counter.sv",
  "build/eco/src/rtl/acq_accum.sv"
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
   "build/eco/src/tb/acq_accum_tb.sv"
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
 "model": "build/eco/src/model/acq_model.py",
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
