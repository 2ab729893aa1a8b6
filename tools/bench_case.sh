#!/bin/bash
# =============================================================================
# bench_case.sh  One bench run in the simulator from a zero start
# =============================================================================
# Usage: tools/bench_case.sh NAME FILE_LIST BENCH_TOP PLUSARGS...
#
# Runs a testbench on the sources of a file list, with every variable started
# at zero, as the sign-off command's two-state runs start. It prints the
# bench's error lines and its verdict, and passes only on a last line of
# BENCH PASS with no error, so a bad input of tests/cases is seen to fail.
set -u

name=$1
list=$2
top=$3
shift 3
log_dir=${BENCH_CASE_LOGS:-build/bench_cases}
log=$log_dir/$name.log
mkdir -p "$log_dir"

if ! command -v poppy > /dev/null; then
  echo "FAIL  bench case $name: the simulator is not on PATH"
  exit 1
fi

timeout "${BENCH_CASE_SECONDS:-900}" poppy sim -f "$list" --top "$top" --seed 1 --x-initial 0 "$@" > "$log" 2>&1
result=$?
grep -m 10 '^ERROR' "$log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
errors=$(grep -c '^ERROR' "$log")
if [ $result -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
  echo "PASS  bench case $name: $list $*"
  exit 0
fi
echo "FAIL  bench case $name: ${verdict:-no verdict}, $errors error lines, exit status $result ($list $*)"
exit 1
