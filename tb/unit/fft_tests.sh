#!/bin/sh
# Build and run the window, FFT and power unit tests with Verilator
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-/var/cache/bhilai-acq/h2/unit}
collar=rtl/bist_collar.sv
[ -f "$collar" ] || collar=${STUBS:?rtl/bist_collar.sv is missing; set STUBS to a folder with a stand-in}/bist_collar.sv
cells=${CELLS:?set CELLS to a simulation model of ICGx1_ASAP7_75t_L}
mkdir -p "$build"

echo "writing vectors to $build/vectors"
python3 tb/unit/fft_vectors.py "$build/vectors"

window="rtl/window_rom.sv rtl/window.sv"
fft="rtl/twiddle_rom.sv rtl/delay_line.sv rtl/delay_line_ram.sv rtl/fft_stage.sv rtl/rotator_trivial.sv
  rtl/rotator_constant.sv rtl/rotator_general.sv rtl/fft256.sv
  rtl/ram_64x64.sv rtl/ram_32x46.sv rtl/clock_gate.sv $collar
  macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v $cells"

status=0
for test in window fft power; do
  case $test in
    window) sources="$window" ;;
    fft) sources="$fft" ;;
    power) sources="rtl/power.sv" ;;
  esac
  echo "building ${test}_tb"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/$test" --top-module ${test}_tb -o ${test}_tb \
    $sources tb/unit/${test}_tb.sv > "$build/$test.build.log" 2>&1 \
    || { tail -30 "$build/$test.build.log"; exit 1; }
  echo "running ${test}_tb"
  "$build/$test/${test}_tb" +vectors="$build/vectors" "$@" | tee "$build/$test.run.log"
  grep -q "^BENCH PASS" "$build/$test.run.log" || { echo "FAILED: ${test}_tb"; status=1; }
done

# force one read bit of each delay-line macro and expect its own fail bit
for stuck in u_delay_1:100 u_delay_2:010 u_delay_3:001; do
  echo "running fft_tb with a stuck bit in ${stuck%%:*}"
  "$build/fft/fft_tb" +vectors="$build/vectors" +stuck_macro=${stuck%%:*} +stuck_bit=3 +stuck_value=1 \
    +expect_fail=${stuck##*:} > "$build/stuck.run.log"
  grep -E "bist_fail|data errors|BENCH" "$build/stuck.run.log"
  grep -q "^BENCH PASS" "$build/stuck.run.log" || { echo "FAILED: stuck bit in ${stuck%%:*}"; status=1; }
done

[ $status -eq 0 ] && echo "all unit tests passed"
exit $status
