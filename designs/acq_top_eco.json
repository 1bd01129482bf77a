{
 "top": "acq_top",
 "files": [
  "build/eco/src/rtl/acq_pkg.sv",
  "build/eco/src/rtl/accum_bank.sv",
  "build/eco/src/rtl/accum_config.sv",
  "build/eco/src/rtl/acq_accum.sv",
  "build/eco/src/rtl/acq_top.sv",
  "build/eco/src/rtl/bank_queue.sv",
  "build/eco/src/rtl/bist_collar.sv",
  "build/eco/src/rtl/bist_controller.sv",
  "build/eco/src/rtl/channel_select.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/delay_line.sv",
  "build/eco/src/rtl/delay_line_ram.sv",
  "build/eco/src/rtl/drop_counter.sv",
  "build/eco/src/rtl/fft256.sv",
  "build/eco/src/rtl/fft_stage.sv",
  "build/eco/src/rtl/hit_arbiter.sv",
  "build/eco/src/rtl/overlap_buffer.sv",
  "build/eco/src/rtl/pair_repeater.sv",
  "build/eco/src/rtl/power.sv",
  "build/eco/src/rtl/ram_32x46.sv",
  "build/eco/src/rtl/ram_64x64.sv",
  "build/eco/src/rtl/report_fifo.sv",
  "build/eco/src/rtl/report_merge.sv",
  "build/eco/src/rtl/report_queue.sv",
  "build/eco/src/rtl/reset_synchronizer.sv",
  "build/eco/src/rtl/ring_segment.sv",
  "build/eco/src/rtl/rotator_constant.sv",
  "build/eco/src/rtl/rotator_general.sv",
  "build/eco/src/rtl/rotator_trivial.sv",
  "build/eco/src/rtl/sample_input.sv",
  "build/eco/src/rtl/slide_unit.sv",
  "build/eco/src/rtl/spine_control.sv",
  "build/eco/src/rtl/synchronizer.sv",
  "build/eco/src/rtl/twiddle_rom.sv",
  "build/eco/src/rtl/window.sv",
  "build/eco/src/rtl/window_rom.sv"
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
   "build/eco/src/tb/top_bench_pkg.sv",
   "build/eco/src/tb/top_ring_driver.sv",
   "build/eco/src/tb/top_sample_source.sv",
   "build/eco/src/tb/top_report_scoreboard.sv",
   "build/eco/src/tb/acq_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/eco/src/tests/cases",
   "+test=clk_reset +cases=build/eco/src/tests/cases",
   "+test=update +cases=build/eco/src/tests/cases",
   "+test=ready +cases=build/eco/src/tests/cases",
   "+test=queue +cases=build/eco/src/tests/cases",
   "+test=drops +cases=build/eco/src/tests/cases",
   "+test=bist_stuck +stuck_macro=u_accum_sw.g_bank[3] +stuck_bit=37 +stuck_value=1 +expect_fail=sw.3 +cases=build/eco/src/tests/cases",
   "+test=bist_stuck +stuck_macro=g_bank[5] +stuck_bit=62 +stuck_value=0 +expect_fail=all.5 +cases=build/eco/src/tests/cases",
   "+test=threshold_zero +cases=build/eco/src/tests/cases",
   "+test=saturated +cases=build/eco/src/tests/cases",
   "+test=threshold_restore +cases=build/eco/src/tests/cases",
   "+test=bist_refused +cases=build/eco/src/tests/cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/acq_model.py",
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
