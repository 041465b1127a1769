#!/bin/bash
# ============================================================================
# eco_diff.sh : eqcheck of a final netlist against a new synthesis
# ============================================================================
# Usage: tools/eco_diff.sh FINAL_NETLIST NEW_NETLIST WORK_DIR POINTS
# Needs the environment of the Makefile (libraries, THREADS).

set -euo pipefail

old=$(realpath "$1")
new=$(realpath "$2")
work=$(realpath -m "$3")
points=$4

rm -rf "$work"
mkdir -p "$work/in"

# Scan outputs, taps, fill and spare cells are taken out of the final
# netlist, and scan_en is held at 0, so that registers pair by name and only
# next-state functions are compared. Clock gates count as enables, since the
# two syntheses gate some registers differently.
python3 - "$old" "$new" "$work/in/old.v" "$work/in/new.v" <<'PYTHON'
import re
import sys

def clean(text, spares):
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    text = re.sub(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
    text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
    if spares:
        text, count = re.subn(r"^\s*\w+\s+spare_\w+\s*\([^;]*\);\s*$", "", text, flags=re.M)
        print(f"eco_diff: {count} spare cells taken out of the final netlist")
    return text

open(sys.argv[3], "w").write(clean(open(sys.argv[1]).read(), True))
open(sys.argv[4], "w").write(clean(open(sys.argv[2]).read(), False))
PYTHON

liberty=$(for lib in $LIB_SLOW $MACRO_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
registers: paired
clock: ['clk']
clock_gates: as_enables
constants: {scan_en: 0}
report_json: report.json
budget_wall_s: ${EQUIV_BUDGET_S:-1500}
YAML

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep -E "Verdict|differ" "$work/eqcheck.log" | tail -4

# Exit 1 (not equivalent) is the expected answer; any other leaves the
# changed points unknown.
if [ "$status" -ne 1 ]; then
  echo "FAIL eqcheck ended with exit $status, so the changed points are not known"
  exit 1
fi

python3 - "$work/report.json" "$points" <<'PYTHON'
import json
import sys

comparison = json.load(open(sys.argv[1]))["comparison"]
if comparison.get("differences_truncated"):
    sys.exit("FAIL the list of differing points is truncated")
names = sorted({difference["candidate"] for difference in comparison["differences"]})
if not names or len(names) != comparison["differences_found"]:
    sys.exit("FAIL the differing points do not match the count in the report")
with open(sys.argv[2], "w") as out:
    for name in names:
        out.write(name + "\n")
print(f"eco_diff: {len(names)} changed points of {comparison['compare_points_compared']} compared")
for name in names:
    print(f"eco_diff: {name}")
PYTHON
