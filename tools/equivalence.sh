#!/bin/sh
# ============================================================================
# equivalence.sh
# Equivalence of a layout netlist against the RTL with eqcheck
# ============================================================================

set -e
top=$1
netlist=$2
out=$3

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in" "$work/result"
mkdir -p "$work/in"

lib_words=""
for lib in $EQ_LIBS; do
    lib_words="$lib_words --lib $lib"
done

# Reference from the RTL, without the scan outputs that the layout stitches
remove=""
if [ -n "$EQ_SCAN_OUT" ]; then
    remove="--remove-port $EQ_SCAN_OUT"
fi
gatesyn ref --top "$top" $lib_words $remove --threads "${EQ_THREADS:-4}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQ_FILES \
    > "$work/ref.log" 2>&1

# Netlist copy with the scan outputs as inner wires
if [ -n "$EQ_SCAN_OUT" ]; then
    python3 - "$netlist" "$work/in/net.v" "$EQ_SCAN_OUT" <<'PY'
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
head_end = text.index(");")
head = re.sub(r",\s*%s\b" % re.escape(port), "", text[:head_end])
head = re.sub(r"\b%s\s*,\s*" % re.escape(port), "", head)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[head_end:], count=1)
open(target, "w").write(head + body)
PY
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$EQ_STAGES" "$work/in/stages"

clocks=$(echo $EQ_CLOCKS | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")
libs=$(echo $EQ_LIBS | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL:-1800}
report_json: 'result/report.json'
log_file: 'result/eqcheck.log'
YAML

mkdir -p "$work/result"
cd "$work"
status=0
eqcheck --config job.yaml > result/stdout.txt 2>&1 || status=$?
tail -n 5 result/stdout.txt
echo "equivalence: eqcheck exit $status"
exit $status
