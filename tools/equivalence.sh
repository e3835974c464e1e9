#!/bin/bash
# usage: equivalence.sh NETLIST WORK_FOLDER
# the rtl files, top, clocks, libraries, macros and stages folder come from the environment
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
mkdir -p "$work/in"
cd "$work"

# eqcheck refuses links and inputs in its working folder
cp "$netlist" in/netlist.v

# outputs that layout rewired, such as the scan chains' ends, leave both sides
removed=""
for port in ${EQUIV_REMOVED_OUTPUTS:-}; do
    removed="$removed --remove-port $port"
    python3 - in/netlist.v "$port" <<'DROP'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"equivalence: {port} is no port of the netlist")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"equivalence: no output declaration of {port}")
open(path, "w").write(text)
DROP
done

# macros stay boxes, declared by their simulation models
boxes=$(for macro in $EQUIV_MACROS; do printf -- '--blackbox %s ' "$macro"; done)
gatesyn ref --top "$DESIGN_NAME" --lib "$EQUIV_CELL_LIB" $boxes $removed \
    --threads "$THREADS" -o in/reference.v --findings in/findings.txt $RTL_FILES $EQUIV_MACRO_MODELS
rm -rf in/stages
cp -r "$EQUIV_STAGES" in/stages

# an x or an undriven net of the rtl may take any value in the netlist
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
    golden_x=dont_care
    echo "equivalence: the rtl holds x or undriven nets, compared as don't care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt | head -20
fi

clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
constants=$(for pair in $EQUIV_CONSTANTS; do printf '%s: %s, ' "${pair%=*}" "${pair#*=}"; done | sed 's/, $//')
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: ['$EQUIV_CELL_LIB']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {$constants}
hints: ['in/stages']
budget_wall_s: $EQUIV_BUDGET_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

eqcheck --config job.yaml
