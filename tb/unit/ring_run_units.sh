#!/usr/bin/env bash
# Run the unit testbenches of the ring, BIST, report and reset units

set -u
set -f

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/unit}
threads=${THREADS:-4}
only=${1:-}
only_run=${2:-}
failed=0
passed=0

# build one testbench
build_bench() {
  local name=$1
  shift
  echo "build: $name"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$threads" --build-jobs "$threads" \
    --Mdir "$build/$name" --top-module "$name" "$@" > "$build/$name.build.log" 2>&1
}

# run one built testbench with its plusargs
run_bench() {
  local name=$1
  local label=$2
  shift 2
  local log="$build/$name.$label.log"
  echo "run: $name $label $*"
  timeout 120 "$build/$name/V$name" +verilator+quiet "$@" > "$log" 2>&1
  # the simulator's own closing lines start with a dash
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|ERROR|Assertion failed" "$log"; then
    echo "pass: $name $label"
    passed=$((passed + 1))
  else
    echo "FAIL: $name $label (log $log)"
    tail -n 20 "$log"
    failed=$((failed + 1))
  fi
}

# build and run, or count a failed build
bench() {
  local name=$1
  shift
  local files=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  if ! build_bench "$name" "${files[@]}"; then
    echo "FAIL: $name build (log $build/$name.build.log)"
    tail -n 20 "$build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  local runs=("$@")
  [ ${#runs[@]} -eq 0 ] && runs=("")
  for plusargs in "${runs[@]}"; do
    local label
    label=$(echo "${plusargs:-default}" | tr ' +=' '_..' | sed 's/^\.//')
    if [ -n "$only_run" ] && [ "$only_run" != "$label" ]; then
      continue
    fi
    # shellcheck disable=SC2086
    run_bench "$name" "$label" $plusargs
  done
}

mkdir -p "$build"

bench ring_segment_tb rtl/synchronizer.sv rtl/ring_segment.sv tb/unit/ring_segment_tb.sv -- \
  "+ring_phase_ns=3.7 +seed=1" \
  "+ring_phase_ns=0.05 +seed=2" \
  "+ring_phase_ns=9.93 +ring_period_ns=10.013 +seed=3" \
  "+ring_phase_ns=5.5 +ring_period_ns=9.987 +seed=4" \
  "+test=snapshot_hold"

bench bist_collar_tb rtl/clock_gate.sv rtl/ram_64x64.sv rtl/ram_32x46.sv macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v \
  tb/unit/bist_cell_models.sv rtl/bist_collar.sv tb/unit/bist_collar_tb.sv -- \
  "+seed=1" \
  "+stuck_macro=u_ram64 +stuck_bit=13 +stuck_value=1" \
  "+stuck_macro=u_ram64 +stuck_bit=62 +stuck_value=0" \
  "+stuck_macro=u_ram32 +stuck_bit=45 +stuck_value=0" \
  "+stuck_macro=u_ram32 +stuck_bit=0 +stuck_value=1"

bench report_merge_tb rtl/acq_pkg.sv rtl/report_fifo.sv rtl/report_merge.sv tb/unit/report_merge_tb.sv -- \
  "+seed=1 +ready_percent=50" \
  "+seed=2 +ready_percent=10" \
  "+seed=3 +ready_percent=90" \
  "+seed=4 +ready_percent=100"

bench bist_controller_tb rtl/clock_gate.sv rtl/ram_64x64.sv rtl/ram_32x46.sv macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v \
  tb/unit/bist_cell_models.sv rtl/bist_collar.sv rtl/pair_repeater.sv rtl/bist_controller.sv \
  tb/unit/bist_partition_model.sv tb/unit/bist_controller_tb.sv -- \
  "+seed=1" \
  "+stuck_macro=g_part[2].u_part.g_macro[1] +stuck_bit=40 +stuck_value=1" \
  "+stuck_macro=u_spine_ram32 +stuck_bit=7 +stuck_value=0" \
  "+corrupt_last=3" \
  "+corrupt_last=0"

bench reset_synchronizer_tb rtl/synchronizer.sv rtl/reset_synchronizer.sv tb/unit/reset_synchronizer_tb.sv -- \
  "+seed=1" \
  "+seed=2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
