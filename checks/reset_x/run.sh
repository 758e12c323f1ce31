#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset check on RTL or netlists
# ============================================================================
# usage: run.sh TOP rtl|NAME [NETLIST...] [--bad]
set -euo pipefail

top=$1
name=$2
shift 2
netlists=()
bad=0
for word in "$@"; do
  if [[ $word == --bad ]]; then
    bad=1
  else
    netlists+=("$word")
  fi
done

sim=${SIM4:-tools/sim4.sh}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
here=$(cd "$(dirname "$0")" && pwd)
case $top in
  swamphen_wbu) bench=reset_x_tb ;;
  wbu_slice)    bench=reset_x_slice_tb ;;
  *) echo "reset-x: unknown top $top" >&2; exit 2 ;;
esac
if [[ $name != rtl && ${#netlists[@]} -eq 0 ]]; then
  echo "reset-x: $name needs its netlists" >&2
  exit 2
fi
work=build/checks/reset_x/$top-$name$( ((bad)) && echo -bad || true)
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------

# The kit's cell models exist for RVT only, so the copies take the RVT model
# of the same cell for LVT and SLVT cells.
copies=()
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || { echo "reset-x: netlist $netlist is missing" >&2; exit 1; }
  copy=$work/$(basename "$(dirname "$netlist")").v
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$netlist" > "$copy"
  copies+=("$copy")
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

{
  printf '%s\n' rtl/macros/*.sv
  if [[ $name == rtl ]]; then
    echo "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  else
    printf '%s\n' "$kit"/asap7sc7p5t_*.v "$kit"/empty.v
  fi
} > "$work/models.f"
{
  if [[ $name == rtl ]]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$top.json
  else
    printf '%s\n' "${copies[@]}"
  fi
  echo "$here/$bench.sv"
} > "$work/sources.f"

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------

# The top's slice 1, or the slice alone on RTL, sees an unknown reset. In a
# slice netlist the md_flushed register loses its reset instead: its data
# input is tied to its own output, so it holds an unknown value for ever.
defines=()
expect=""
if ((bad)); then
  if [[ $top == wbu_slice && $name != rtl ]]; then
    python3 "$here/unreset.py" "${copies[0]}" flushed_q
    expect=md_flushed
  else
    defines+=(--define RESET_X_BAD)
    expect="l2_ready|ch_wr_valid|ch_tr_valid|ch_tret_ready"
  fi
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$work/sim.log
start=$(date +%s)
status=0
"$sim" --top "$bench" --sources "$work/sources.f" --models "$work/models.f" "${defines[@]}" \
  > "$log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep '^RESET_X unknown .* at ' "$log" | head -n 4 || true
grep -E '^RESET_X (unknown .* samples|end)' "$log" || true

passed=0
if ((status == 0)) && [[ $(grep '^RESET_X' "$log" | tail -n 1) == "RESET_X PASS" ]]; then
  passed=1
fi

if ((bad)); then
  if ((passed)); then
    echo "reset-x: $top $name broken variant passed, so the check is blind ($log)"
    exit 1
  fi
  caught=$(grep -Eo "^RESET_X unknown ($expect) " "$log" | sort -u | cut -d' ' -f3 | paste -sd' ' || true)
  if [[ -z $caught ]]; then
    echo "reset-x: $top $name broken variant failed without naming $expect ($log)"
    exit 1
  fi
  echo "reset-x: $top $name broken variant caught ($caught unknown), ${seconds} s"
  exit 0
fi

if ((passed)); then
  echo "reset-x: $top $name passed, ${seconds} s"
else
  echo "reset-x: $top $name FAILED, exit $status ($log)"
  exit 1
fi
