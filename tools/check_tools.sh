#!/usr/bin/env bash
# ============================================================================
# check_tools.sh  Fail when an installed tool is missing
# ============================================================================
set -u
status=0
for command in signoff gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
