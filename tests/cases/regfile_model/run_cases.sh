#!/bin/sh
# =============================================================================
# run_cases.sh  Register-file model cases in Verilator
# =============================================================================

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1

cases=tests/cases/regfile_model
build=/tmp/regfile_model_build
wrong=0

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------
# The plain build is the bench command of sign-off. Verilator has no X, and
# by default it may give an X any value, the read word included, so the
# unknown-data runs take their own build in which every X is a random word.
if ! command -v verilator > /dev/null 2>&1; then
  echo "FAIL  register-file model cases: verilator not found"
  exit 2
fi
mkdir -p "$build" || exit 2
echo "verilator: $(verilator --version)"

build_bench() {
  name=$1
  shift
  rm -rf "$build/$name"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps "$@" \
       --top-module regfile_model_tb -Mdir "$build/$name" -o regfile_model_tb \
       "$cases/regfile_model_tb.sv" tb/models/fakeregfile_128x64.sv \
       > "$build/$name.log" 2>&1; then
    tail -n 20 "$build/$name.log"
    echo "FAIL  register-file model cases: $name build failed, see $build/$name.log"
    exit 1
  fi
}

build_bench plain
build_bench unknown --x-assign unique

# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------
# Arguments are the case, the build, the expected outcome, the text the
# reason must hold and the plusargs. A run passes with exit 0, a BENCH PASS
# line and no error. Any other run fails, and its reason is the model's
# error if there is one, else the bench's first error. An expected failure
# must give exactly the expected reason, because a case that fails for
# another reason proves nothing.
clash="regfile_model_tb.u_regfile: read of address 77 and write of address 5 in one cycle"

run_case() {
  name=$1
  binary=$2
  verdict=$3
  expected=$4
  shift 4

  log="$build/run_$(echo "$name" | tr / _).log"
  timeout 60 "$build/$binary/regfile_model_tb" +verilator+seed+1 "$@" > "$log" 2>&1
  status=$?

  model_error=$(grep -m 1 -o "[A-Za-z0-9_.]*: read of address [0-9]* and write of address [0-9]* in one cycle" "$log")
  bench_error=$(grep -m 1 -o "ERROR at .*" "$log")
  bench_errors=$(grep -c "ERROR at " "$log")
  if [ "$status" -eq 0 ] && [ -z "$model_error" ] && [ "$bench_errors" -eq 0 ] \
     && ! grep -q -E "%Error|%Fatal" "$log" && grep -q "^BENCH PASS$" "$log"; then
    outcome=PASS
    reason="BENCH PASS, exit 0"
  else
    outcome=FAIL
    if [ -n "$model_error" ]; then
      reason="model error $model_error"
    elif [ -n "$bench_error" ]; then
      reason="bench $bench_error"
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

  # Unknown-data runs go on past the model's error and must pass the
  # bench's own checks of rdata_out
  if [ "$binary" = unknown ]; then
    unknown=$(grep -c "neither held nor stored word" "$log")
    if [ "$bench_errors" -ne 0 ] || ! grep -q "^BENCH PASS$" "$log"; then
      problem="${problem:+$problem, }bench checks failed"
    elif [ "$unknown" -ne 3 ]; then
      problem="${problem:+$problem, }$unknown unknown words of 3"
    else
      reason="$reason, then rdata_out unknown in 3 checks"
    fi
  elif [ "$verdict" = FAIL ] && [ -n "$model_error" ] && [ "$bench_errors" -ne 0 ]; then
    problem="${problem:+$problem, }bench error too"
  fi

  if [ -n "$problem" ]; then
    printf '%-4s %-24s %s: %s %s\n' "BAD" "$name" "$problem" "$outcome" "$reason"
    wrong=$((wrong + 1))
  else
    printf '%-4s %-24s %s %s\n' "ok" "$name" "$outcome" "$reason"
  fi
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
for order in shared read_first write_first; do
  run_case "good/$order"       plain   PASS "BENCH PASS" +test=good +order=$order
done
for order in shared read_first write_first; do
  run_case "read_write/$order" plain   FAIL "model error $clash" +test=read_write +order=$order
done
for order in shared read_first write_first; do
  run_case "unknown/$order"    unknown FAIL "model error $clash" +test=read_write +order=$order \
    +verilator+error+limit+10 +verilator+rand+reset+2
done
run_case "wrong_hold"          plain   FAIL "bench ERROR at 3000: write without a read" +test=wrong_hold

if [ "$wrong" -ne 0 ]; then
  echo "FAIL  register-file model cases: $wrong cases wrong"
  exit 1
fi
echo "PASS  register-file model cases end as expected"
