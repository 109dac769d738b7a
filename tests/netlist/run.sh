#!/bin/bash
# usage: tests/netlist/run.sh [--self-test] [DECODER_NETLIST [TOP_NETLIST]]
# A netlist is a Verilog file or a database (.odb), whose netlist is written first.
set -u
cd "$(dirname "$0")/../.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi

final_netlist() {
  if [ -f "build/signoff/$1/layout/final.v" ]; then
    echo "build/signoff/$1/layout/final.v"
  else
    echo "build/flow/$1/results/asap7/$1/base/6_final.v"
  fi
}

decoder=${1:-${DECODER_NETLIST:-$(final_netlist rs_decoder)}}
top=${2:-${TOP_NETLIST:-$(final_netlist trig_slice)}}
out=${NETLIST_BUILD:-build/netlist/function}
runs=(${RUNS:-workload bist resets})
seeds=(${SEEDS:-1 ones})
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

netlist() {
  local source=$1
  if [ ! -f "$source" ]; then
    return 1
  fi
  case "$source" in
    *.odb)
      ODB="$source" NETLIST="$out/$2.v" openroad -exit -no_init -threads 1 tests/netlist/write_netlist.tcl \
        > "$out/$2.write.log" 2>&1 || return 1
      echo "$out/$2.v"
      ;;
    *)
      echo "$source"
      ;;
  esac
}

# build DIRECTORY CELL_MODELS TOP_NETLIST DECODER_NETLIST
# The flat netlist is compiled without C++ optimization: the build takes 4 minutes
# instead of 15, and each run about 20 seconds more.
build() {
  local directory=$1
  local cells=$2
  shift 2
  local start
  start=$(date +%s)
  rm -rf "$directory"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --output-groups 0 \
      --top-module trig_slice_tb -Mdir "$directory" -o trig_slice_tb \
      tests/bench/icg_cell.sv "$cells" macros/fakeregfile_128x64.v macros/fakeram7_256x34.v \
      "$@" tb/trig_slice_reference.sv tb/trig_slice_tb.sv > "$directory.log" 2>&1; then
    fail "bench build on $*: $(grep -m 1 '%Error' "$directory.log")"
    return 1
  fi
  echo "time bench build: $(($(date +%s) - start)) s"
}

# run EXECUTABLE DIRECTORY NAME SEED: the bench's verdict as the RTL run script reads it.
# Unknown bits start random, or all ones for the seed "ones", so the netlist must come
# out of reset by its own reset logic.
run() {
  local executable=$1
  local name=$3
  local seed=$4
  local log="$2/$name.seed$seed.log"
  local start=$(date +%s)
  local initial=(+verilator+seed+$seed +verilator+rand+reset+2 "+seed=$seed")
  if [ "$seed" = ones ]; then
    initial=(+verilator+rand+reset+1)
  fi
  timeout 3600 "$executable" "${initial[@]}" "+test=$name" "+period_ns=0.88889" > "$log" 2>&1
  local status=$?
  local seconds=$(($(date +%s) - start))
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name seed $seed: $seconds s, $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    return 0
  fi
  echo "FAIL $name seed $seed: $seconds s, exit $status, $(grep -m 1 -E 'ERROR|Error' "$log" || tail -n 1 "$log")"
  return 1
}
export -f run

decoder_netlist=$(netlist "$decoder" rs_decoder) || { fail "rs_decoder: no netlist at $decoder"; decoder_netlist=""; }
top_netlist=$(netlist "$top" trig_slice) || { fail "trig_slice: no netlist at $top"; top_netlist=""; }
if [ -z "$decoder_netlist" ] || [ -z "$top_netlist" ]; then
  echo "NETLIST FAIL"
  exit 1
fi
echo "netlists: trig_slice $top_netlist, rs_decoder $decoder_netlist"

# cell models from Liberty
if ! python3 tests/netlist/netlist.py models --out "$out/cells.v" "$top_netlist" "$decoder_netlist" \
    > "$out/cells.log" 2>&1; then
  fail "cell models: $(tail -n 1 "$out/cells.log")"
  echo "NETLIST FAIL"
  exit 1
fi

if [ "$self_test" = 0 ]; then
  build "$out/obj" "$out/cells.v" "$top_netlist" "$decoder_netlist" || { echo "NETLIST FAIL"; exit 1; }
  jobs=()
  for seed in "${seeds[@]}"; do
    for name in "${runs[@]}"; do
      jobs+=("$name $seed")
    done
  done
  printf '%s\n' "${jobs[@]}" | xargs -P 3 -L 1 bash -c 'run "$0" "$1" "$2" "$3"' "$out/obj/trig_slice_tb" "$out" \
    > "$out/runs.txt"
  cat "$out/runs.txt"
  failures=$((failures + $(grep -c '^FAIL' "$out/runs.txt")))
  if [ "$(grep -c '^PASS' "$out/runs.txt")" -ne "${#jobs[@]}" ]; then
    failures=$((failures + 1))
  fi
  if [ "$failures" -eq 0 ]; then
    echo "NETLIST PASS"
    exit 0
  fi
  echo "NETLIST FAIL"
  exit 1
fi

# self-test: in the partition, the cell that feeds the output register of one corrected
# data bit is given the complementary function, and the workload run must fail
bad="$out/bad"
mkdir -p "$bad"
if ! python3 tests/netlist/netlist.py swap --top rs_decoder --port "dout_data[37]" --out "$bad/rs_decoder.v" \
    "$decoder_netlist" > "$bad/swap.log" 2>&1; then
  fail "self-test: no bad copy, $(tail -n 1 "$bad/swap.log")"
  echo "SELF-TEST FAIL"
  exit 1
fi
sed 's/^/     /' "$bad/swap.log"
if ! python3 tests/netlist/netlist.py models --out "$bad/cells.v" "$top_netlist" "$bad/rs_decoder.v" \
    > "$bad/cells.log" 2>&1; then
  fail "self-test: cell models, $(tail -n 1 "$bad/cells.log")"
  echo "SELF-TEST FAIL"
  exit 1
fi
build "$bad/obj" "$bad/cells.v" "$top_netlist" "$bad/rs_decoder.v" || { echo "SELF-TEST FAIL"; exit 1; }
if run "$bad/obj/trig_slice_tb" "$bad" workload 1 > "$bad/runs.txt"; then
  fail "self-test: the workload passed on the bad netlist"
  echo "SELF-TEST FAIL"
  exit 1
fi
echo "PASS self-test: rejected, $(cat "$bad/runs.txt")"
echo "SELF-TEST PASS"
