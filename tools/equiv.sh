#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a gate netlist with the RTL or a proved netlist
# ============================================================================
set -euo pipefail

declare -A opt=(
  [top]=""      [netlist]=""  [out]=""     [files]=""   [libs]=""
  [blackbox]="" [hints]=""    [clocks]=""  [constants]="" [remove]=""
  [ignore]=""   [golden]=""   [wall]=3600
)
for word in "$@"; do
  [[ $word == *=* ]] || { echo "equiv.sh: '$word' is not key=value" >&2; exit 2; }
  opt[${word%%=*}]=${word#*=}
done
for key in top netlist out libs clocks; do
  [[ -n ${opt[$key]} ]] || { echo "equiv.sh: $key= is missing" >&2; exit 2; }
done
threads=${THREADS:-4}
here=$(pwd)
golden_x=free

# ----------------------------------------------------------------------------
# Work folder: real path, inputs one folder below
# ----------------------------------------------------------------------------

mkdir -p "${opt[out]}"
work=$(readlink -f "${opt[out]}")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml" "$work"/eqcheck.work.*
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Golden: a reference written from the RTL, or a netlist already proved
# ----------------------------------------------------------------------------

if [[ -z ${opt[golden]} ]]; then
  [[ -n ${opt[files]} ]] || { echo "equiv.sh: files= is missing" >&2; exit 2; }
  ref_args=(--top "${opt[top]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
  for lib in ${opt[libs]}; do
    ref_args+=(--lib "$lib")
  done
  for box in ${opt[blackbox]//,/ }; do
    ref_args+=(--blackbox "$box")
  done
  for port in ${opt[remove]//,/ }; do
    ref_args+=(--remove-port "$port")
  done
  mapfile -t sources < <(grep -v '^\s*$' "${opt[files]}")
  gatesyn ref "${ref_args[@]}" "${sources[@]}" > "$work/ref.log" 2>&1
  template=rtl.yaml.in

  # Values that the RTL leaves open (reads past the end of an array, say)
  # may take any value in the netlist.
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
  fi
else
  template=netlist.yaml.in
fi

# ----------------------------------------------------------------------------
# Netlists, without the removed outputs
# ----------------------------------------------------------------------------

strip_ports() {
  python3 "$here/tools/eqcheck/strip_ports.py" "$1" "$2" "${opt[top]}" "${opt[remove]}"
}
strip_ports "${opt[netlist]}" "$work/in/net.v"
if [[ -n ${opt[golden]} ]]; then
  strip_ports "${opt[golden]}" "$work/in/golden.v"
fi

hints=""
if [[ -n ${opt[hints]} ]]; then
  cp -r "${opt[hints]}" "$work/in/hints"
  hints="'in/hints'"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quote() {
  local items=() item
  for item in $1; do items+=("'$item'"); done
  local IFS=,
  echo "${items[*]}"
}
# Liberty paths are taken from the real folder, since the proof runs in the
# work folder.
real_libs=""
for lib in ${opt[libs]}; do
  real_libs+=" $(readlink -f "$lib")"
done
libs=$(quote "$real_libs")
clocks=$(quote "${opt[clocks]//,/ }")
constants=$(echo "${opt[constants]}" | sed "s/\([^,:]*\):\([01]\)/'\1': \2/g; s/,/, /g")

sed -e "s|@TOP@|${opt[top]}|g" \
    -e "s|@LIBS@|$libs|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|${opt[wall]}|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    "$here/tools/eqcheck/$template" > "$work/job.yaml"

# several clocks: pulses and crossings are left to the crossing check
if [[ ${opt[clocks]} == *,* ]] && ! grep -q '^control_rule:' "$work/job.yaml"; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
if [[ -n ${opt[ignore]} ]]; then
  echo "ignored_cells: [$(quote "${opt[ignore]//,/ }")]" >> "$work/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -m 1 "Verdict" run.log || tail -n 3 run.log
golden=${opt[golden]:-the RTL}
case $status in
  0) echo "equivalence: ${opt[top]} proved equal to $golden" ;;
  1) echo "equivalence: ${opt[top]} differs from $golden" ;;
  2) echo "equivalence: ${opt[top]} left without an answer against $golden" ;;
  *) echo "equivalence: ${opt[top]} not checked against $golden (exit $status)" ;;
esac
exit $status
