#!/bin/bash
# ============================================================================
# eco_points.sh : eqcheck of two synthesized netlists, changed points
# ============================================================================
# Usage: tools/eco_points.sh OLD_NETLIST NEW_NETLIST WORK_DIR POINTS
# Needs the environment of the Makefile (libraries, THREADS).

set -euo pipefail

old=$(realpath "$1")
new=$(realpath "$2")
work=$(realpath -m "$3")
points=$4

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

# A register that only the new netlist holds is cut into a free input of
# both, so that every other register finds its partner by name.
python3 scripts/eco_cut.py "$old" "$new" --old-out "$work/in/old.v" --new-out "$work/in/new.v" \
  --list "$work/new_registers.txt"
libs=$(for lib in $LIB_SLOW $MACRO_LIBS; do echo --lib "$lib"; done)

# Registers are paired by name, so every compare point that differs is a
# register input, a macro input or an output whose logic the change touched.
status=0
(cd "$work" && eqcheck in/old.v in/new.v --top "$DESIGN_TOP" $libs --paired --clock clk \
   --report report.json --log eqcheck.log --threads "${THREADS:-8}" --wall "${EQUIV_BUDGET_S:-1500}" \
   > eqcheck.out 2>&1) || status=$?
tail -12 "$work/eqcheck.out"

# Exit 1 (not equivalent) is the expected answer; any other leaves the
# changed points unknown.
if [ "$status" -ne 1 ]; then
  echo "FAIL eqcheck ended with exit $status, so the changed points are not known"
  exit 1
fi

python3 - "$work/report.json" "$points" "$work/new_registers.txt" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if comparison.get("differences_truncated"):
    sys.exit("FAIL the list of differing points is truncated")
if report.get("diagnosis", {}).get("undecided"):
    sys.exit("FAIL some points are undecided")
names = sorted({difference["candidate"] for difference in comparison["differences"]})
if not names or len(names) != comparison["differences_found"]:
    sys.exit("FAIL the differing points do not match the count in the report")
new_registers = [line.split()[0] for line in open(sys.argv[3]) if line.strip()]
with open(sys.argv[2], "w") as out:
    for name in names:
        out.write(name + "\n")
    for name in new_registers:
        out.write(name + ":new\n")
print(f"{len(names)} changed points of {comparison['compare_points_compared']} compared, "
      f"{len(new_registers)} new registers")
PYTHON
