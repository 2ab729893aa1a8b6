#!/bin/sh
# =============================================================================
# run_cases.sh  Array wrapper cases and mutants in Verilator
# =============================================================================

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1

cases=tests/cases/regfile_wrapper
wrapper=rtl/c0/ptw_sram_128x64.sv
build=${TMPDIR:-/tmp}/regfile_wrapper_build
wrong=0

if ! command -v verilator > /dev/null 2>&1; then
  echo "FAIL  array wrapper cases: verilator not found"
  exit 2
fi
rm -rf "$build"
mkdir -p "$build" || exit 2
echo "verilator: $(verilator --version)"

# -----------------------------------------------------------------------------
# Wrappers
# -----------------------------------------------------------------------------
# Each mutant is patched into a copy of the wrapper in the build folder
mkdir -p "$build/good/rtl/c0" || exit 1
cp "$wrapper" "$build/good/$wrapper" || exit 1

for mutant in mutant_109 mutant_4; do
  mkdir -p "$build/$mutant/rtl/c0" || exit 1
  cp "$wrapper" "$build/$mutant/$wrapper" || exit 1
  if ! patch -p1 -N -d "$build/$mutant" -i "$root/$cases/$mutant.patch" \
       > "$build/$mutant.patch.log" 2>&1 < /dev/null; then
    cat "$build/$mutant.patch.log"
    echo "FAIL  array wrapper cases: $mutant.patch does not apply to $wrapper"
    exit 1
  fi
done

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------
build_bench() {
  name=$1
  gate_read=$2
  rm -rf "$build/$name"
  mkdir -p "$build/$name" || exit 1
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -GGATE_READ="$gate_read" \
       --top-module regfile_wrapper_tb -Mdir "$build/$name" -o regfile_wrapper_tb \
       rtl/ptw_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv \
       "$build/${name%/*}/$wrapper" "$cases/regfile_wrapper_tb.sv" \
       > "$build/$(echo "$name" | tr / _).log" 2>&1; then
    tail -n 20 "$build/$(echo "$name" | tr / _).log"
    echo "FAIL  array wrapper cases: $name build failed, see $build/$(echo "$name" | tr / _).log"
    exit 1
  fi
}

for wrapper_copy in good mutant_109 mutant_4; do
  build_bench "$wrapper_copy/gate_read_1" 1
  build_bench "$wrapper_copy/gate_read_0" 0
done

# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------
# Arguments are the case, the expected outcome and the text the reason must
# hold. A run passes with exit 0, a BENCH PASS line and no error. Any other
# run fails, and its reason is the bench's error if there is one. A mutant
# must fail with exactly the expected bench error, because a failure for
# another reason proves nothing.
run_case() {
  name=$1
  verdict=$2
  expected=$3

  log="$build/run_$(echo "$name" | tr / _).log"
  timeout 60 "$build/$name/regfile_wrapper_tb" +verilator+seed+1 > "$log" 2>&1
  status=$?

  bench_error=$(grep -m 1 -o "ERROR at .*" "$log")
  if [ "$status" -eq 0 ] && [ -z "$bench_error" ] \
     && ! grep -q -E "%Error|%Fatal" "$log" && grep -q "^BENCH PASS$" "$log"; then
    outcome=PASS
    reason="BENCH PASS, exit 0"
  else
    outcome=FAIL
    if [ -n "$bench_error" ]; then
      reason="bench $bench_error, exit $status"
    elif [ "$status" -eq 124 ]; then
      reason="time-out"
    else
      reason="exit $status, no BENCH PASS"
    fi
  fi

  problem=""
  [ "$outcome" = "$verdict" ] || problem="expected $verdict"
  case $reason in
    *"$expected"*) ;;
    *) problem="${problem:+$problem, }reason not \"$expected\"" ;;
  esac
  if [ "$verdict" = FAIL ] && [ "$status" -eq 0 ]; then
    problem="${problem:+$problem, }exit 0"
  fi

  if [ -n "$problem" ]; then
    printf 'FAIL  %-24s %s: %s %s\n' "$name" "$problem" "$outcome" "$reason"
    wrong=$((wrong + 1))
  else
    printf 'PASS  %-24s %s %s\n' "$name" "$outcome" "$reason"
  fi
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
run_case good/gate_read_1       PASS "BENCH PASS"
run_case good/gate_read_0       PASS "BENCH PASS"
run_case mutant_109/gate_read_1 FAIL "bench ERROR at 1000: idle cycle 0, we low: rclk rose 1 times, expected 0"
run_case mutant_109/gate_read_0 FAIL "bench ERROR at 1000: idle cycle 0, we low: ren_in 1, expected 0"
run_case mutant_4/gate_read_1   FAIL "bench ERROR at 137000: read of row 0: rclk rose 0 times, expected 1"
run_case mutant_4/gate_read_0   FAIL "bench ERROR at 137000: read of row 0: ren_in 0, expected 1"

if [ "$wrong" -ne 0 ]; then
  echo "FAIL  array wrapper cases: $wrong of 6 cases wrong"
  exit 1
fi
echo "PASS  array wrapper cases: 6 of 6 end as expected"
