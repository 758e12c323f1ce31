#!/usr/bin/env bash
# ============================================================================
# run.sh
# Flat timing of both modes at both corners
# ============================================================================
# usage: run.sh OUT_DIR [MODE:CORNER...]
set -uo pipefail

out=$1
shift
runs=("$@")
((${#runs[@]})) || runs=(func:SS func:FF shift:SS shift:FF)
here=$(cd "$(dirname "$0")" && pwd)
jobs=${FLAT_JOBS:-2}
: "${FLAT_RUN:?FLAT_RUN names the timer}"
export FLAT_PERIOD=${FLAT_PERIOD:-952}
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sessions, one for each mode and corner
# ----------------------------------------------------------------------------

start=$(date +%s)
for run in "${runs[@]}"; do
  mode=${run%:*}
  corner=${run#*:}
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/swamphen_wbu.$mode.sdc \
    FLAT_REPORT=$out/$mode.$corner.rpt \
    $FLAT_RUN "$here/flat_timing.tcl" > "$out/$mode.$corner.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

# A session that printed no verdict line did not run to its end.
failed=0
for run in "${runs[@]}"; do
  mode=${run%:*}
  corner=${run#*:}
  log=$out/$mode.$corner.log
  grep -E "^FLAT $mode $corner " "$log" || true
  verdict=$(grep -E "^FLAT $mode $corner (PASS|FAIL)" "$log" | tail -n 1)
  if [[ $verdict != *PASS ]]; then
    failed=$((failed + 1))
    [[ -n $verdict ]] || { grep -E 'ERROR|Error' "$log" | head -n 3; echo "FLAT $mode $corner did not finish ($log)"; }
  fi
done
seconds=$(($(date +%s) - start))

if ((failed)); then
  echo "flat-timing: $failed of ${#runs[@]} sessions FAILED, ${seconds} s ($out)"
  exit 1
fi
echo "flat-timing: ${#runs[@]} sessions passed, ${seconds} s ($out)"
