#!/bin/sh
# =============================================================================
# xcheck.sh  Four-state reset simulation of the slice and the top
# =============================================================================

set -u
log_dir=${XCHECK_LOGS:-build/xcheck}
slice_list=${XCHECK_SLICE_LIST:-tools/xcheck_slice.f}
top_list=${XCHECK_TOP_LIST:-tools/xcheck_top.f}
seconds=${XCHECK_SECONDS:-600}
mkdir -p "$log_dir"
status=0

# Levels on the command line, both by default
for level in ${*:-ptw_slice korat_ptw}; do
  case $level in
    ptw_slice) list=$slice_list ;;
    korat_ptw) list=$top_list ;;
    *)
      echo "FAIL $level: not a level"
      status=1
      continue
      ;;
  esac
  top=${level}_xcheck_tb
  log=$log_dir/$top.log
  if ! command -v poppy > /dev/null; then
    echo "FAIL $top: the simulator is not on PATH"
    status=1
    continue
  fi

  # A bench passes only when poppy ends normally and its last line is the
  # bench's own verdict, so a crash after the verdict still fails.
  timeout "$seconds" poppy sim -f "$list" --top "$top" --seed 1 > "$log" 2>&1
  result=$?
  last=$(tail -n 1 "$log" 2>/dev/null)
  if [ $result -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $top ($list)"
  else
    echo "FAIL $top: ${last:-no output}, exit status $result ($list, see $log)"
    tail -n 5 "$log" 2>/dev/null
    status=1
  fi
done

exit $status
