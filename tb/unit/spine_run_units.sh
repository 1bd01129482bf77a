#!/usr/bin/env bash
# Run the unit testbenches of the sample input, overlap buffer, spine control and top

set -u

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-/var/cache/bhilai-acq/h3/unit}
threads=${THREADS:-4}
only=${1:-}
only_run=${2:-}
failed=0
passed=0

models="macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v tests/models/ICGx1_ASAP7_75t_L.v"
fft="rtl/window_rom.sv rtl/window.sv rtl/twiddle_rom.sv rtl/delay_line.sv rtl/delay_line_ram.sv rtl/fft_stage.sv
  rtl/rotator_trivial.sv rtl/rotator_constant.sv rtl/rotator_general.sv rtl/fft256.sv rtl/power.sv"
every_unit=$(ls rtl/*.sv | grep -v acq_pkg.sv)

# build one testbench
build_bench() {
  local name=$1
  shift
  echo "build: $name"
  # shellcheck disable=SC2068
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$threads" --build-jobs "$threads" \
    --Mdir "$build/$name" --top-module "$name" rtl/acq_pkg.sv $@ > "$build/$name.build.log" 2>&1
}

# run one built testbench with its plusargs
run_bench() {
  local name=$1
  local label=$2
  shift 2
  local log="$build/$name.$label.log"
  echo "run: $name $label $*"
  timeout 120 "$build/$name/V$name" +verilator+quiet "$@" > "$log" 2>&1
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
  local files=$2
  shift 2
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  if ! build_bench "$name" "$files"; then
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

bench overlap_buffer_tb "$models rtl/bist_collar.sv rtl/clock_gate.sv rtl/ram_64x64.sv
  rtl/sample_input.sv rtl/overlap_buffer.sv tb/unit/overlap_buffer_tb.sv"

bench spine_tb "$models rtl/bist_collar.sv rtl/clock_gate.sv rtl/ram_64x64.sv rtl/ram_32x46.sv
  rtl/sample_input.sv rtl/overlap_buffer.sv $fft rtl/channel_select.sv rtl/spine_control.sv rtl/bist_controller.sv
  tb/unit/spine_tb.sv" \
  "" \
  "+test=bist_refused"

bench spine_top_tb "$models $every_unit tb/unit/spine_top_tb.sv" \
  "" \
  "+stuck_macro=u_overlap_buffer +stuck_bit=17 +stuck_value=1"

echo "$passed passed, $failed failed"

# a selection that matches no run is a failure
if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL: no run matches ${only:-every bench} ${only_run}"
  exit 1
fi
[ "$failed" -eq 0 ]
