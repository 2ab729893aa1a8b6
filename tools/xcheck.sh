#!/bin/sh
# =============================================================================
# xcheck.sh  Four-state reset simulation of the slice and the top
# =============================================================================

set -u
log_dir=build/xcheck
mkdir -p "$log_dir"
status=0

for bench in ptw_slice_xcheck_tb:tools/xcheck_slice.f korat_ptw_xcheck_tb:tools/xcheck_top.f; do
  top=${bench%%:*}
  list=${bench#*:}
  poppy sim -f "$list" --top "$top" --seed 1 > "$log_dir/$top.log" 2>&1
  if [ "$(tail -n 1 "$log_dir/$top.log")" = "BENCH PASS" ]; then
    echo "PASS $top"
  else
    echo "FAIL $top (see $log_dir/$top.log)"
    tail -n 5 "$log_dir/$top.log"
    status=1
  fi
done

exit $status
