#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan chain trace and shift simulation of one level
# ============================================================================
# usage: run.sh LEVEL NETLIST [BLOCK_NETLIST] --record NAME=FILE... [--bad]
set -euo pipefail

level=$1
shift
netlists=()
records=()
bad=0
while (($#)); do
  case $1 in
    --record) records+=("$2"); shift 2 ;;
    --bad)    bad=1; shift ;;
    *)        netlists+=("$1"); shift ;;
  esac
done

sim=${SIM4:-tools/sim4.sh}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
here=$(cd "$(dirname "$0")" && pwd)
# Each stage simulated keeps its own folder.
stage=${SCAN_STAGE:-7_detail_place}
work=build/checks/scan_shift/$stage/$level$( ((bad)) && echo -bad || true)
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------

# The kit's cell models exist for RVT only, so the copies take the RVT model
# of the same cell for LVT and SLVT cells.
copies=()
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || { echo "scan-shift: netlist $netlist is missing" >&2; exit 1; }
  copy=$work/$(basename "$(dirname "$netlist")").v
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$netlist" > "$copy"
  copies+=("$copy")
done
record_args=()
for record in "${records[@]}"; do
  [[ -s ${record#*=} ]] || { echo "scan-shift: chain record ${record#*=} is missing" >&2; exit 1; }
  record_args+=(--record "$record")
done

# The broken variant cuts the link into the middle stage of chain 5 in the
# level's own netlist.
cut_chain=5
if ((bad)); then
  own_record=$(printf '%s\n' "${records[@]}" | grep "^$level=" | cut -d= -f2)
  python3 "$here/cut_link.py" "${copies[0]}" "$own_record" $cut_chain
fi

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

start=$(date +%s)
traced=0
python3 "$here/chains.py" --top "$level" "${copies[@]/#/--netlist=}" "${record_args[@]}" \
  --table "$work/chains.hex" > "$work/trace.log" 2>&1 || traced=$?
if [[ ! -s $work/chains.hex ]]; then
  tail -n 5 "$work/trace.log"
  echo "scan-shift: $level chains could not be read ($work/trace.log)"
  exit 1
fi
grep '^FAIL' "$work/trace.log" | head -n 12 || true
grep '^scan chains' "$work/trace.log"
chains=$(wc -l < "$work/chains.hex")

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

printf '%s\n' rtl/macros/*.sv "$kit"/asap7sc7p5t_*.v "$kit"/empty.v > "$work/models.f"
printf '%s\n' "${copies[@]}" "$here/scan_shift_tb.sv" > "$work/sources.f"

defines=()
[[ $level == swamphen_wbu ]] && defines+=(--define SCAN_SHIFT_TOP)
log=$work/sim.log
shifted=0
"$sim" --top scan_shift_tb --sources "$work/sources.f" --models "$work/models.f" \
  --param CHAINS="$chains" "${defines[@]}" +table="$work/chains.hex" > "$log" 2>&1 || shifted=$?
grep '^SCAN_SHIFT FAIL chain' "$log" | head -n 8 || true
if [[ $(grep '^SCAN_SHIFT' "$log" | tail -n 1) != "SCAN_SHIFT PASS" ]]; then
  ((shifted)) || shifted=1
fi
seconds=$(($(date +%s) - start))
passed=$(grep -c '^SCAN_SHIFT chain .*passed$' "$log" || true)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if ((bad)); then
  if ((traced == 0 || shifted == 0)); then
    echo "scan-shift: $level with a cut link passed the trace ($traced) or the shift ($shifted), so the check is blind"
    exit 1
  fi
  if ! grep -q "chain $cut_chain:" "$work/trace.log" || ! grep -q "^SCAN_SHIFT FAIL chain $cut_chain:" "$log"; then
    echo "scan-shift: $level with a cut link failed, but not on chain $cut_chain ($work)"
    exit 1
  fi
  echo "scan-shift: $level cut link caught by the trace and the shift on chain $cut_chain, ${seconds} s"
  exit 0
fi

if ((traced == 0 && shifted == 0)); then
  echo "scan-shift: $level passed, $passed of $chains chains shifted, ${seconds} s"
else
  echo "scan-shift: $level FAILED, trace exit $traced, shift $passed of $chains chains passed, ${seconds} s ($work)"
  exit 1
fi
