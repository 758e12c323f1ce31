#!/usr/bin/env bash
# ============================================================================
# sim4.sh
# Four-state simulation for the project's own checks
# ============================================================================
# usage: sim4.sh --top TB --sources LIST [--models LIST] [--define NAME]
#                [--param NAME=VALUE] [+PLUSARG...]
set -euo pipefail

top=""
sources=""
models=""
args=()
while (($#)); do
  case $1 in
    --top)     top=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --models)  models=$2; shift 2 ;;
    --define)  args+=("+define+$2"); shift 2 ;;
    --param)   args+=(-G "$2"); shift 2 ;;
    +*)        args+=("$1"); shift ;;
    *) echo "sim4.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
[[ -n $top && -n $sources ]] || { echo "sim4.sh: --top and --sources are needed" >&2; exit 2; }

# Cell and macro models are libraries: their modules are never tops. Timing
# in the cell models is off, so netlists run with zero delay.
if [[ -n $models ]]; then
  while read -r model; do
    [[ -n $model ]] && args+=(-v "$model")
  done < "$models"
fi

threads=${SIM_THREADS:-1}
exec poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
  -f "$sources" --top "$top" "${args[@]}"
