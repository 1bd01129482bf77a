#!/bin/sh
# Build and run the bank and partition latency unit tests with Verilator
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-/var/cache/bhilai-acq/h1/unit}
threads=${THREADS:-4}
package=${PACKAGE:-rtl/acq_pkg.sv}
benches=${*:-bank_tb accum_latency_tb}
failed=0

mkdir -p "$build"
for bench in $benches; do
  case $bench in
    bank_tb)
      sources="rtl/bank_queue.sv rtl/accum_bank.sv" ;;
    accum_latency_tb)
      sources="rtl/synchronizer.sv rtl/ring_segment.sv rtl/bank_queue.sv rtl/accum_bank.sv rtl/slide_unit.sv
        rtl/accum_config.sv rtl/hit_arbiter.sv rtl/report_queue.sv rtl/drop_counter.sv rtl/acq_accum.sv" ;;
    *)
      echo "unknown bench $bench"; exit 1 ;;
  esac

  # build
  echo "build: $bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -j "$threads" --build-jobs "$threads" --Mdir "$build/$bench" --top-module "$bench" -o "$bench" \
      "$package" macros/fakeregfile_64x64.v tb/unit/bist_cell_models.sv rtl/clock_gate.sv rtl/ram_64x64.sv \
      rtl/bist_collar.sv $sources "tb/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    tail -20 "$build/$bench.build.log"
    echo "FAIL: $bench does not build"
    failed=$((failed + 1))
    continue
  fi

  # run
  echo "run: $bench"
  timeout 120 "$build/$bench/$bench" +verilator+quiet > "$build/$bench.log" 2>&1
  grep -v "^- " "$build/$bench.log"
  if grep -q "^BENCH PASS" "$build/$bench.log"; then
    echo "PASS: $bench"
  else
    echo "FAIL: $bench"
    failed=$((failed + 1))
  fi
done
exit $failed
