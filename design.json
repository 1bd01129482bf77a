{
 "top": "acq_top",
 "files": [
  "rtl/acq_pkg.sv",
  "rtl/accum_bank.sv",
  "rtl/accum_config.sv",
  "rtl/acq_accum.sv",
  "rtl/acq_top.sv",
  "rtl/bank_queue.sv",
  "rtl/bist_collar.sv",
  "rtl/bist_controller.sv",
  "rtl/channel_select.sv",
  "rtl/clock_gate.sv",
  "rtl/delay_line.sv",
  "rtl/delay_line_ram.sv",
  "rtl/drop_counter.sv",
  "rtl/fft256.sv",
  "rtl/fft_stage.sv",
  "rtl/hit_arbiter.sv",
  "rtl/overlap_buffer.sv",
  "rtl/pair_repeater.sv",
  "rtl/power.sv",
  "rtl/ram_32x46.sv",
  "rtl/ram_64x64.sv",
  "rtl/report_fifo.sv",
  "rtl/report_merge.sv",
  "rtl/report_queue.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/ring_segment.sv",
  "rtl/rotator_constant.sv",
  "rtl/rotator_general.sv",
  "rtl/rotator_trivial.sv",
  "rtl/sample_input.sv",
  "rtl/slide_unit.sv",
  "rtl/spine_control.sv",
  "rtl/synchronizer.sv",
  "rtl/twiddle_rom.sv",
  "rtl/window.sv",
  "rtl/window_rom.sv"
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
  "top": "acq_top_tb",
  "files": [
   "tb/top_bench_pkg.sv",
   "tb/top_ring_driver.sv",
   "tb/top_sample_source.sv",
   "tb/top_report_scoreboard.sv",
   "tb/acq_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=clk_reset",
   "+test=update",
   "+test=ready",
   "+test=queue",
   "+test=drops",
   "+test=bist_stuck +stuck_macro=u_accum_sw.g_bank[3] +stuck_bit=37 +stuck_value=1 +expect_fail=sw.3",
   "+test=bist_stuck +stuck_macro=g_bank[5] +stuck_bit=62 +stuck_value=0 +expect_fail=all.5",
   "+test=threshold_zero",
   "+test=saturated",
   "+test=bist_refused",
   "+test=threshold_restore"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/acq_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_32x46",
  "acq_accum"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/acq_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
