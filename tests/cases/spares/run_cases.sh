#!/bin/sh
# =============================================================================
# run_cases.sh  Spare check on every case layout
# =============================================================================

cases=tests/cases/spares
wrong=0

# -----------------------------------------------------------------------------
# Reasons
# -----------------------------------------------------------------------------
reasons="share ties far leaf chain taken hold"

reason_text() {
  case $1 in
    share) echo "under 3.0%" ;;
    ties)  echo "passes only with its tie cells" ;;
    far)   echo "beyond 25 um" ;;
    leaf)  echo "spare flops off a clk leaf" ;;
    chain) echo "spare flops out of a clk chain" ;;
    taken) echo "connected before any change" ;;
    hold)  echo "does not hold" ;;
  esac
}

# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------
# Arguments are the case, its layout, the verdict, the reasons and any options
# of the check. The line must give exactly the expected reasons, because a case
# that also fails for another reason proves nothing.
run_case() {
  name=$1
  layout=$2
  verdict=$3
  expected=$4
  shift 4

  output=$(python3 scripts/check_spares.py spare_case "$cases/$layout.def" "$cases/$layout.v" "$@" 2>&1)
  status=$?
  line=$(printf '%s\n' "$output" | tail -n 1)

  problem=""
  case $verdict in
    PASS|MISS) [ "$status" -eq 0 ] || problem="exit $status" ;;
    FAIL)      [ "$status" -ne 0 ] || problem="exit 0" ;;
  esac
  case $line in
    "$verdict "*) ;;
    *) problem="${problem:+$problem, }no $verdict line" ;;
  esac
  for reason in $reasons; do
    text=$(reason_text "$reason")
    case " $expected " in
      *" $reason "*) want=1 ;;
      *)             want=0 ;;
    esac
    case $line in
      *"$text"*) have=1 ;;
      *)         have=0 ;;
    esac
    if [ "$want" -eq 1 ] && [ "$have" -eq 0 ]; then
      problem="${problem:+$problem, }\"$text\" missing"
    elif [ "$want" -eq 0 ] && [ "$have" -eq 1 ]; then
      problem="${problem:+$problem, }\"$text\" unexpected"
    fi
  done

  if [ -n "$problem" ]; then
    printf '%-4s %-16s %s: %s\n' "BAD" "$name" "$problem" "$line"
    wrong=$((wrong + 1))
  else
    printf '%-4s %-16s %s\n' "ok" "$name" "$line"
  fi
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
run_case good           good           PASS ""
run_case share_low      share_low      FAIL "share"
run_case share_ties     share_ties     FAIL "share ties"
run_case far_cell       far_cell       FAIL "far"
run_case gated_flop     gated_flop     FAIL "leaf"
run_case unchained_flop unchained_flop FAIL "chain"

# The pclk spare flop puts a pclk flop on its own chain, so it fails both ways.
run_case pclk_flop      pclk_flop      FAIL "leaf chain"

run_case listed_miss    share_low      MISS "" --config spare_case --misses "$cases/pending_listed"
run_case changed_miss   share_low      FAIL "share hold" --config spare_case --misses "$cases/pending_changed"

if [ "$wrong" -ne 0 ]; then
  echo "FAIL  spare check: $wrong cases wrong"
  exit 1
fi
echo "PASS  spare check rejects every bad input"
