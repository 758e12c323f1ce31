#!/usr/bin/env bash
# ============================================================================
# run.sh
# Clock insertion and skew of both levels and flat
# ============================================================================
# usage: run.sh OUT_DIR [LEVEL:CORNER...]
set -uo pipefail

out=$1
shift
runs=("$@")
((${#runs[@]})) || runs=(wbu_slice:SS wbu_slice:FF swamphen_wbu:SS swamphen_wbu:FF flat:SS flat:FF)
here=$(cd "$(dirname "$0")" && pwd)
jobs=${CLOCK_JOBS:-2}
: "${CLOCK_RUN:?CLOCK_RUN names the timer}"
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sessions, one for each level and corner
# ----------------------------------------------------------------------------

start=$(date +%s)
for run in "${runs[@]}"; do
  level=${run%:*}
  corner=${run#*:}
  case $level in
    wbu_slice)
      inputs=(LEVEL_DB="$SLICE_DB" LEVEL_SPEF="$SLICE_SPEF" LEVEL_SDC=constraints/wbu_slice.func.sdc
              BLOCK_LIB= CLOCK_NAMES=mclk) ;;
    swamphen_wbu)
      view=$([[ $corner == FF ]] && echo "$SLICE_LIB_FAST" || echo "$SLICE_LIB_SLOW")
      inputs=(LEVEL_DB="$TOP_DB" LEVEL_SPEF="$TOP_SPEF" LEVEL_SDC=constraints/swamphen_wbu.func.sdc
              BLOCK_LIB="$view" CLOCK_NAMES=mclk,fclk) ;;
    flat)
      inputs=(FLAT_SDC=constraints/swamphen_wbu.func.sdc FLAT_PERIOD=952 CLOCK_NAMES=mclk,fclk) ;;
    *) echo "clock-tree: unknown level $level" >&2; exit 2 ;;
  esac
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  env "${inputs[@]}" CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_PERIOD=952 \
    $CLOCK_RUN "$here/clock_tree.tcl" > "$out/$level.$corner.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# A session that did not print its closing line measured nothing.
failed=0
for run in "${runs[@]}"; do
  level=${run%:*}
  corner=${run#*:}
  log=$out/$level.$corner.log
  grep -E "^CLOCK $level $corner " "$log" | grep -v ' measured$' || true
  if ! grep -qE "^CLOCK $level $corner measured$" "$log"; then
    failed=$((failed + 1))
    grep -qE "^CLOCK $level $corner cannot run" "$log" || \
      { grep -E 'ERROR|Error' "$log" | head -n 3; echo "CLOCK $level $corner did not finish ($log)"; }
  fi
done
seconds=$(($(date +%s) - start))

if ((failed)); then
  echo "clock-tree: $failed of ${#runs[@]} sessions could not measure, ${seconds} s ($out)"
  exit 1
fi
echo "clock-tree: ${#runs[@]} sessions measured, ${seconds} s ($out)"
