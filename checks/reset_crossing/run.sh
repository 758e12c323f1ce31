#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reset crossing check of one netlist
# ============================================================================
# usage: run.sh TOP NETLIST LOG
set -uo pipefail

top=$1
netlist=$2
log=$3
here=$(cd "$(dirname "$0")" && pwd)
: "${RESET_RUN:?RESET_RUN names the timer}"
shown=${RESET_SHOWN:-40}
mkdir -p "$(dirname "$log")"

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

start=$(date +%s)
RESET_TOP=$top RESET_NETLIST=$netlist $RESET_RUN "$here/reset_crossing.tcl" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

# ----------------------------------------------------------------------------
# Offenders and verdict
# ----------------------------------------------------------------------------

label="RESET_CROSSING $top"
grep -E "^$label: (reset synchronizer|crossing FIFO) " "$log"
offenders=$(grep -cE "^$label offender: " "$log")
grep -E "^$label offender: " "$log" | head -n "$shown"
if ((offenders > shown)); then
  echo "$label: $((offenders - shown)) more offender lines in $log"
fi

# A session without a verdict line did not run to its end.
verdict=$(grep -E "^$label(: .*: (PASS|FAIL)| cannot run: )" "$log" | tail -n 1)
if [[ -z $verdict ]]; then
  grep -E 'ERROR|Error' "$log" | head -n 3
  echo "$label did not finish ($log)"
  exit 1
fi
echo "$verdict"
echo "reset-crossing: ${seconds} s ($log)"
[[ $status -eq 0 && $verdict == *": PASS" ]]
