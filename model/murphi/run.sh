#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the Murphi models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model/murphi}
threads=${MODEL_THREADS:-3}
mkdir -p "$work"

if ! command -v rumur > /dev/null; then
  if [ "$(id -u)" = 0 ]; then
    { apt-get update && apt-get install -y rumur; } > "$work/apt.log" 2>&1 || { echo "rumur: install failed"; exit 1; }
  else
    echo "rumur: not installed"
    exit 1
  fi
fi

failures=0
selected=("$@")

# Copy a model with some constants set, failing if a name is not found
configure() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$target"
  for setting in "$@"; do
    local name=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $name *: " "$target"; then
      echo "configure: no constant $name in $source"
      return 1
    fi
    sed -i "s/^\(  $name *: \).*;/\1$value;/" "$target"
  done
}

# run NAME MODEL EXPECT LIVENESS THREADS [CONSTANT=VALUE ...]
run() {
  local name=$1 model=$2 expect=$3 liveness=$4 count=$5
  shift 5
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    return
  fi
  local source="$work/$name.m"
  configure "$here/$model" "$source" "$@" || { failures=$((failures + 1)); return; }
  if [ "$liveness" = off ]; then
    sed -i '/^liveness /d' "$source"
  fi

  local start=$SECONDS
  if ! rumur --quiet --threads "$count" --deadlock-detection stuttering --pack-state off \
         "$source" --output "$work/$name.c" > "$work/$name.rumur.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
         > "$work/$name.cc.log" 2>&1; then
    echo "$name: build failed, see $work"
    failures=$((failures + 1))
    return
  fi

  "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -oE '[0-9]+ states,' "$work/$name.log" | tail -1 | cut -d' ' -f1)
  local verdict=pass
  if [ $status -ne 0 ]; then
    verdict=fail
  fi
  local reason=
  if [ $status -ne 0 ]; then
    reason=$(grep -m1 -A2 'error trace for the error' "$work/$name.log" | sed -n 3p | sed 's/^\s*//')
    [ -z "$reason" ] && reason=$(grep -m1 -iE 'deadlock|liveness' "$work/$name.log" | sed 's/^\s*//')
  fi

  if [ "$verdict" = "$expect" ]; then
    printf '%-34s %-5s as expected  %9s states %4ds  %s\n' "$name" "$verdict" "${states:-?}" "$seconds" "$reason"
  else
    printf '%-34s %-5s EXPECTED %-5s %9s states %4ds  %s\n' "$name" "$verdict" "$expect" "${states:-?}" "$seconds" "$reason"
    failures=$((failures + 1))
  fi
  if [ "$seconds" -gt 300 ]; then
    echo "$name: ran longer than five minutes"
    failures=$((failures + 1))
  fi
}

# Tag-line protocol
run tagline                 tagline.m pass on  "$threads"
run tagline_close_open      tagline.m fail off 1 CLOSE_OPEN_WHEN_IDLE=true
run tagline_read_early      tagline.m fail off 1 READ_BEFORE_WRITE_BACK=true
run tagline_no_draining     tagline.m fail off 1 FREE_AT_WRITE_BACK=true
run tagline_join_closing    tagline.m fail off 1 JOIN_CLOSING_ENTRY=true

# Metadata bank: flush under traffic, link reset, and both with one slice
flush=(RESETS=0)
reset=(FLUSHES=0)
both=(SLICES=1 RESET_KEEPS_FILLS=false)
run metabank_flush          metabank.m pass on  "$threads" "${flush[@]}"
run metabank_reset          metabank.m pass on  "$threads" "${reset[@]}"
run metabank_flush_reset    metabank.m pass off "$threads" "${both[@]}"
run metabank_no_register    metabank.m fail off 1 "${reset[@]}" NO_WRITE_BACK_REGISTER=true
run metabank_index_wait     metabank.m pass on  "$threads" "${reset[@]}" INDEX_WAIT=true
run metabank_no_detach      metabank.m fail off 1 "${reset[@]}" NO_DETACH=true
run metabank_detached_merge metabank.m fail off 1 "${reset[@]}" DETACHED_NO_MERGE=true
run metabank_walk_detached  metabank.m fail off 1 "${flush[@]}" WALK_PASSES_DETACHED=true
run metabank_no_epoch       metabank.m fail off 1 "${reset[@]}" NO_EPOCH_CHECK=true
run metabank_resend_some    metabank.m fail off 1 "${reset[@]}" RESEND_ONLY_UNRETIRED=true
run metabank_clean_blind    metabank.m fail off 1 "${flush[@]}" CLEAN_WITHOUT_CHECK=true
run metabank_clean_key      metabank.m fail off 1 "${flush[@]}" CLEAN_CHECKS_KEY_ONLY=true
run metabank_evict_any      metabank.m fail off 1 "${flush[@]}" EVICTIONS_ANY_ORDER=true
run metabank_resend_any     metabank.m fail off "$threads" "${both[@]}" RESEND_ANY_ORDER=true

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs as expected"
