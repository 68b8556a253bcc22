#!/bin/bash
# ------------------------------------------------------------------------------
# check_log.sh  Fails on the fault messages listed for a tool log
# ------------------------------------------------------------------------------
# Usage: check_log.sh LOG PATTERNS
set -euo pipefail

log=$1
patterns=$2
if [ ! -s "$log" ]; then
    echo "check_log: no log $log" >&2
    exit 1
fi

found=$(grep -E -f <(grep -v -e '^#' -e '^$' "$patterns") "$log" || true)
if [ -n "$found" ]; then
    echo "check_log: faults in $log:"
    printf '%s\n' "$found" | head -40
    exit 1
fi
echo "check_log: $log clean"
