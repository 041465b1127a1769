#!/bin/bash
# ============================================================================
# check_log.sh : layout log scan for constraints that match nothing
# ============================================================================
# Usage: tools/check_log.sh LOG...
# laypnr only warns when an SDC query finds no object (STA-0363 to STA-0369,
# "... not found"), so a constraint that matches nothing would pass unseen.

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL $log is missing or empty"
    status=1
    continue
  fi
  found=$(grep -E '\[WARNING STA-036[3-9]\].* not found' "$log")
  if [ -n "$found" ]; then
    echo "FAIL constraints that match nothing in $log:"
    echo "$found" | head -20
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS every constraint matches an object"
exit $status
