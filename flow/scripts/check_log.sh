#!/usr/bin/env bash
# Stage log check

# OpenSTA only warns when an SDC name matches nothing. Such a constraint
# constrains nothing, so the stage fails on it.
set -euo pipefail
log=$1
if [ ! -f "$log" ]; then
  echo "error: no log $log"
  exit 1
fi
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.?$' "$log"; then
  echo "error: a constraint in $log names an object that does not exist"
  exit 1
fi
echo "log check: $log names no missing object"
