#!/bin/bash
# ============================================================================
# equiv.sh : eqcheck of a placed netlist against the RTL
# ============================================================================
# Usage: tools/equiv.sh NETLIST WORK_DIR
# Needs the environment of the Makefile (RTL_FILES, libraries, stages).

set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
root=$(pwd)

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Reference without the scan outputs, which the RTL ties low
rtl=$(for file in $RTL_FILES; do realpath "$root/$file"; done)
libs=$(for lib in $LIB_SLOW $MACRO_LIBS; do echo --lib "$lib"; done)
gatesyn ref --top "$DESIGN_TOP" $libs -I "$root/$RTL_INCLUDE" --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v $rtl > ref.log 2>&1 \
  || { tail -20 ref.log; exit 2; }

# Netlist without scan outputs, taps and fill
python3 - "$root/$netlist" in/net.v <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\s*,", "", text, count=1)
text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$root/$SYNTH_STAGES" in/stages
liberty=$(for lib in $LIB_SLOW $MACRO_LIBS; do printf "'%s', " "$lib"; done)

cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
budget_wall_s: $EQUIV_BUDGET_S
YAML

status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -15 eqcheck.log
case $status in
  0) echo "PASS equivalence of $netlist and the RTL" ;;
  *) echo "FAIL equivalence of $netlist and the RTL (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
