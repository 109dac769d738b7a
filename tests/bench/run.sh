#!/bin/bash
# builds the top-level testbench with Verilator and runs its runs as sign-off does, four at a time
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
out="${BENCH_BUILD:-build/bench}"
build="$out/verilator"
runs=(${RUNS:-workload blocks uncorrectable switching power bist resets lock sequencer drain wrap reconfigure})

mkdir -p "$build"
sources=$(ls rtl/common/*.sv rtl/dec/*.sv rtl/top/*.sv macros/*.v)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    --top-module trig_slice_tb -Mdir "$build" -o trig_slice_tb \
    tests/bench/icg_cell.sv $sources tb/trig_slice_reference.sv tb/trig_slice_tb.sv > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log"
  exit 1
fi

run_one() {
  local run="$1"
  local log="$out/$run.log"
  local start
  start=$(date +%s.%N)
  "$build/trig_slice_tb" +verilator+seed+1 "+test=$run" "+period_ns=0.88889" > "$log" 2>&1 || true
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own report lines begin with a dash and follow the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-14s pass  %6.2f s\n' "$run" "$seconds"
  else
    printf '%-14s FAIL  %6.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 ERROR "$log" || tail -n 1 "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/               /' || true
}
export -f run_one
export out build

printf '%s\n' "${runs[@]}" | xargs -P 4 -I {} bash -c 'run_one {}'
! grep -l "BENCH FAIL" $(printf "$out/%s.log " "${runs[@]}") > /dev/null
