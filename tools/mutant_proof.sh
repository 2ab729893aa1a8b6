#!/bin/bash
# =============================================================================
# mutant_proof.sh  Prove an RTL mutant equal to the RTL with scan_en held low
# =============================================================================
# Usage: tools/mutant_proof.sh TOP SDC PATCH WORK_DIR RTL_FILES...
#
# The patch (from the project's root, -p1) turns the RTL into the mutant. The
# mutant and the unchanged RTL are synthesized as the level itself is, and
# three proofs run, each with scan_en held at 0:
#   synthesis  the mutant's netlist against the mutant's RTL, which shows that
#              the netlist is the mutant
#   rtl        the mutant's netlist against the unchanged RTL: every run of
#              the mutant is one of the RTL
#   reverse    the RTL's netlist against the mutant's RTL: every run of the
#              RTL is one of the mutant
# Together they show that the mutant and the RTL give the same outputs in the
# functional mode. Only exit status 0 of every proof passes: not equivalent
# (1), no answer (2), a refused input or a tool that can't run fail the
# script, and so does a verdict line that is missing from a log.
#
# The checker refuses paths through symbolic links and inputs in its own
# folder, so each proof runs in a real folder with its inputs one level down.
set -euo pipefail

top=$1
sdc=$2
patch_file=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
rtl_files=("$@")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
: "${PROJECT_ROOT:?}"

rm -rf "$work"
mkdir -p "$work/src"

# -----------------------------------------------------------------------------
# Mutant sources
# -----------------------------------------------------------------------------
for file in "$@"; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$PROJECT_ROOT/$file" "$work/src/$file"
done
patch -d "$work/src" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log"
if cmp -s <(cd "$PROJECT_ROOT" && cat "$@") <(cd "$work/src" && cat "$@"); then
  echo "FAIL  the patch changes no source file"
  exit 1
fi

# -----------------------------------------------------------------------------
# Mutant netlist, synthesized as the level is
# -----------------------------------------------------------------------------
(cd "$work/src" && gatesyn "$PROJECT_ROOT/tools/synth.tcl" "$top" "$work/synth" \
  "$PROJECT_ROOT/$sdc" "$@") > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; echo "FAIL  synthesis of the mutant"; exit 1; }
(cd "$PROJECT_ROOT" && gatesyn "$PROJECT_ROOT/tools/synth.tcl" "$top" "$work/synth_rtl" \
  "$PROJECT_ROOT/$sdc" "$@") > "$work/synth_rtl.log" 2>&1 \
  || { tail -20 "$work/synth_rtl.log"; echo "FAIL  synthesis of the RTL"; exit 1; }

liberty=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib* "$lib_dir"/${ARRAY_MACRO:-fakeram7_128x64}.lib \
  "$lib_dir"/fakeram7_64x256.lib | sed "s/.*/'&'/" | paste -sd, -)

# $1: proof name, $2: folder of the golden sources, $3: synthesis folder of
# the candidate
prove() {
  local name=$1 golden_root=$2 netlist=$3 status=0
  local dir=$work/$name
  mkdir -p "$dir/in"
  (cd "$golden_root" && gatesyn ref --top "$top" \
    --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$lib_dir/${ARRAY_MACRO:-fakeram7_128x64}.lib" \
    --lib "$lib_dir/fakeram7_64x256.lib" \
    --findings "$dir/in/reference.findings" \
    -o "$dir/in/reference.v" "${rtl_files[@]}") > "$dir/reference.log" 2>&1 \
    || { tail -20 "$dir/reference.log"; echo "FAIL  $name: reference"; return 1; }
  cp "$netlist/$top.v" "$dir/in/candidate.v"
  cp -r "$netlist/stages" "$dir/in/stages"
  cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML
  (cd "$dir" && eqcheck --config job.yaml) > "$dir/run.log" 2>&1 || status=$?
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$dir/eqcheck.log" 2>/dev/null | tail -1 || true)
  if [ -z "$verdict" ]; then
    echo "FAIL  $name: no verdict line (exit status $status)"
    tail -5 "$dir/run.log"
    return 1
  fi
  case $status in
    0) echo "$name: proved equal" ;;
    1) echo "$name: not equal (exit status 1)" ;;
    2) echo "$name: no answer (exit status 2)" ;;
    *) echo "$name: could not run (exit status $status)" ;;
  esac
  [ "$status" -eq 0 ]
}

result=0
prove synthesis "$work/src" "$work/synth" || result=1
prove rtl "$PROJECT_ROOT" "$work/synth" || result=1
prove reverse "$work/src" "$work/synth_rtl" || result=1
if [ "$result" -eq 0 ]; then
  echo "PASS  mutant $(basename "$patch_file" .patch): equal to the RTL with scan_en at 0"
else
  echo "FAIL  mutant $(basename "$patch_file" .patch): not proved equal to the RTL"
fi
exit $result
