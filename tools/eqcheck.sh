#!/bin/bash
# =============================================================================
# eqcheck.sh  Prove a placed netlist equal to the RTL
# =============================================================================
# Usage: tools/eqcheck.sh TOP STAGE_ODB STAGES_DIR WORK_DIR RTL_FILES...
# EQCHECK_BLOCK_LIBS names the Liberty views of hardened blocks, which both
# sides then take as boxes. EQCHECK_CLOCKS lists the clocks (default clk),
# EQCHECK_EXTRA adds lines to the job, and EQCHECK_HINTS adds stage folders
# of another synthesis, such as that of the database an ECO started from.
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real work folder with its inputs one level down.
set -euo pipefail

top=$1
stage_odb=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$work/in"
cd "$work"

# Reference without the scan outputs
gatesyn ref --top "$top" \
  --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/${ARRAY_MACRO:-fakeram7_128x64}.lib" \
  --lib "$lib_dir/fakeram7_64x256.lib" \
  $(for block in ${EQCHECK_BLOCK_LIBS:-}; do echo "--lib $block"; done) \
  --remove-port scan_out \
  --findings in/reference.findings \
  -o in/reference.v \
  $(for file in "$@"; do echo "$PROJECT_ROOT/$file"; done) > reference.log 2>&1

# Placed netlist, and a copy without the scan outputs
STAGE_ODB=$stage_odb NETLIST=in/placed.v \
  "$LAYPNR" -exit -no_init "$PROJECT_ROOT/tools/write_netlist.tcl" > netlist.log 2>&1
# EQCHECK_REGISTERS pairs spare flops that an ECO took with the RTL's
# registers (SPARE=NAME ...), because a spare's name says nothing of its use
# and a register without partner is compared from any power-up state.
python3 - in/placed.v in/candidate.v ${EQCHECK_REGISTERS:-} <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\bscan_out,\s*", "", text, count=1)
text = re.sub(r"^(\s*)output (\[\d+:0\]) scan_out;", r"\1wire \2 scan_out;", text, flags=re.M)
for pair in sys.argv[3:]:
    spare, name = pair.split("=")
    text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s*\()", r"\1\\" + name + r"$_DFF_P_ \2", text)
    if count != 1:
        sys.exit(f"{spare} is instantiated {count} times in the placed netlist")
open(sys.argv[2], "w").write(text)
PY
rm -rf in/stages in/hints_*
cp -r "$stages" in/stages
hints="'in/stages'"
count=0
for folder in ${EQCHECK_HINTS:-}; do
  count=$((count + 1))
  cp -r "$folder" "in/hints_$count"
  hints="$hints, 'in/hints_$count'"
done

liberty=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib* "$lib_dir"/${ARRAY_MACRO:-fakeram7_128x64}.lib \
  "$lib_dir"/fakeram7_64x256.lib ${EQCHECK_BLOCK_LIBS:-} | sed "s/.*/'&'/" | paste -sd, -)
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [${EQCHECK_CLOCKS:-clk}]
constants: {scan_en: 0}
${EQCHECK_EXTRA:-}
hints: [$hints]
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML

eqcheck --config job.yaml
