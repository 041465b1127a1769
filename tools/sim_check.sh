#!/bin/bash
# ============================================================================
# sim_check.sh : Poppy run of the four-state and scan benches
# ============================================================================

set -euo pipefail

file_list=$1
top=$2
seed=${3:-1}

# Netlists run from unknown register values with the cell models' specify
# blocks off, so no timing check can turn a value unknown.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify \
  --threads "${THREADS:-4}"
