#!/bin/bash
# usage: tests/scan/run.sh [--self-test] [DECODER_NETLIST [TOP_NETLIST]]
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
out=${SCAN_BUILD:-build/netlist/scan}
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

elapsed() {
  echo "$(($(date +%s) - $1)) s"
}

# netlist FILE NAME: prints the Verilog netlist, written from a database where needed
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

# build BENCH DIRECTORY CELL_MODELS NETLIST...
# The flat netlist is compiled without C++ optimization, which takes a quarter of the
# build time and costs only seconds in these short runs.
build() {
  local bench=$1
  local directory=$2
  local cells=$3
  shift 3
  rm -rf "$directory"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --output-groups 0 \
    -Itests/scan --top-module "$bench" -Mdir "$directory" -o "$bench" \
    tests/bench/icg_cell.sv "$cells" macros/fakeregfile_128x64.v macros/fakeram7_256x34.v \
    "$@" "tests/scan/$bench.sv" > "$directory.log" 2>&1
}

# shift NAME DIRECTORY EXECUTABLE PLUSARGS...: prints the bench's lines, fails unless SCAN PASS
shift_run() {
  local name=$1
  local log="$2/$1.log"
  local executable=$3
  shift 3
  local start
  start=$(date +%s)
  "$executable" +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$log" 2>&1
  grep -E '^(PASS|FAIL)' "$log" | sed "s/^\(PASS\|FAIL\) /\1 $name: /"
  if [ "$(grep -E '^SCAN (PASS|FAIL)' "$log")" = "SCAN PASS" ]; then
    echo "PASS $name: simulation, $(elapsed "$start")"
    return 0
  fi
  echo "FAIL $name: simulation, $(elapsed "$start"), $(grep -m 1 -E 'FAIL|Error|error' "$log")"
  return 1
}

# trace LEVEL NETLIST...: chains.py with the level's settings, lines prefixed with the level
trace() {
  local level=$1
  shift
  local partition=()
  if [ "$level" = trig_slice ]; then
    partition=(--partition u_dec=flow/rs_decoder/config.mk)
  fi
  python3 tests/scan/chains.py --top "$level" --config "flow/$level/config.mk" "${partition[@]}" \
    --plusargs "$out/$level.plusargs" --order "$out/$level.order" "$@" > "$out/$level.trace" 2>&1
  local status=$?
  sed "s/^\(PASS\|FAIL\) /\1 $level: /" "$out/$level.trace"
  return $status
}

start=$(date +%s)
decoder_netlist=$(netlist "$decoder" rs_decoder) || { fail "rs_decoder: no netlist at $decoder"; decoder_netlist=""; }
top_netlist=$(netlist "$top" trig_slice) || { fail "trig_slice: no netlist at $top"; top_netlist=""; }
if [ -z "$decoder_netlist" ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "netlists: rs_decoder $decoder_netlist, trig_slice ${top_netlist:-none}"

# cell models from Liberty
if ! python3 tests/netlist/netlist.py models --out "$out/cells.v" $decoder_netlist $top_netlist > "$out/cells.log" 2>&1; then
  fail "cell models: $(tail -n 1 "$out/cells.log")"
  echo "SCAN FAIL"
  exit 1
fi

# traces of the good netlists
trace rs_decoder "$decoder_netlist" || failures=$((failures + 1))
if [ -n "$top_netlist" ]; then
  trace trig_slice "$top_netlist" "$decoder_netlist" || failures=$((failures + 1))
fi
echo "time traces: $(elapsed "$start")"

if [ "$self_test" = 0 ]; then
  # partition alone
  start=$(date +%s)
  if build rs_decoder_scan_tb "$out/rs_decoder_obj" "$out/cells.v" "$decoder_netlist"; then
    echo "time rs_decoder bench build: $(elapsed "$start")"
    shift_run rs_decoder "$out" "$out/rs_decoder_obj/rs_decoder_scan_tb" $(cat "$out/rs_decoder.plusargs") \
      || failures=$((failures + 1))
  else
    fail "rs_decoder: bench build, $(grep -m 1 '%Error' "$out/rs_decoder_obj.log")"
  fi

  # flat top, decoder on and off
  if [ -n "$top_netlist" ]; then
    start=$(date +%s)
    if build trig_slice_scan_tb "$out/trig_slice_obj" "$out/cells.v" "$top_netlist" "$decoder_netlist"; then
      echo "time trig_slice bench build: $(elapsed "$start")"
      shift_run trig_slice_decoder_on "$out" "$out/trig_slice_obj/trig_slice_scan_tb" \
        $(cat "$out/trig_slice.plusargs") || failures=$((failures + 1))
      shift_run trig_slice_decoder_off "$out" "$out/trig_slice_obj/trig_slice_scan_tb" \
        $(cat "$out/trig_slice.plusargs") +isolated || failures=$((failures + 1))
    else
      fail "trig_slice: bench build, $(grep -m 1 '%Error' "$out/trig_slice_obj.log")"
    fi
  fi

  if [ "$failures" -eq 0 ]; then
    echo "SCAN PASS"
    exit 0
  fi
  echo "SCAN FAIL"
  exit 1
fi

# self-test: the cut and the exchange must be rejected by the trace and, with the good
# netlist's chains expected, by the shift simulation; the changed clamp by the shift
# with the decoder off
if [ "$failures" -ne 0 ]; then
  echo "SCAN FAIL: the good netlists do not pass, so the self-test has no reference"
  exit 1
fi
bad="$out/bad"
mkdir -p "$bad"

# expect_rejected NAME COMMAND...
expect_rejected() {
  local name=$1
  shift
  if "$@" > "$bad/$name.log" 2>&1; then
    fail "self-test $name: passed a bad netlist"
  else
    echo "PASS self-test $name: rejected, $(grep -m 1 FAIL "$bad/$name.log")"
  fi
}

# one scan net cut in the partition
python3 tests/scan/bad_copy.py --order "$out/rs_decoder.order" --cut 1 \
  "$decoder_netlist" "$bad/rs_decoder_cut.v" | sed 's/^/     /'
expect_rejected cut_trace python3 tests/scan/chains.py --top rs_decoder \
  --config flow/rs_decoder/config.mk "$bad/rs_decoder_cut.v"
if build rs_decoder_scan_tb "$bad/rs_decoder_obj" "$out/cells.v" "$bad/rs_decoder_cut.v"; then
  expect_rejected cut_shift shift_run rs_decoder "$bad" "$bad/rs_decoder_obj/rs_decoder_scan_tb" \
    $(cat "$out/rs_decoder.plusargs")
else
  fail "self-test cut_shift: bench build"
fi

# two registers of different clocks exchanged between chains at the top
if [ -n "$top_netlist" ]; then
  python3 tests/scan/bad_copy.py --order "$out/trig_slice.order" --swap 0 3 \
    "$top_netlist" "$bad/trig_slice_swap.v" | sed 's/^/     /'
  expect_rejected swap_trace python3 tests/scan/chains.py --top trig_slice --config flow/trig_slice/config.mk \
    --partition u_dec=flow/rs_decoder/config.mk "$bad/trig_slice_swap.v" "$decoder_netlist"
  if build trig_slice_scan_tb "$bad/trig_slice_obj" "$out/cells.v" "$bad/trig_slice_swap.v" "$decoder_netlist"; then
    expect_rejected swap_shift shift_run trig_slice_decoder_on "$bad" "$bad/trig_slice_obj/trig_slice_scan_tb" \
      $(cat "$out/trig_slice.plusargs")
  else
    fail "self-test swap_shift: bench build"
  fi

  # a clamp of the complementary function: its chain no longer reads 0 with the decoder off
  python3 tests/scan/bad_copy.py --order "$out/trig_slice.order" --clamp 4 \
    "$top_netlist" "$bad/trig_slice_clamp.v" | sed 's/^/     /'
  python3 tests/scan/chains.py --top trig_slice --config flow/trig_slice/config.mk \
    --partition u_dec=flow/rs_decoder/config.mk --plusargs "$bad/trig_slice_clamp.plusargs" \
    "$bad/trig_slice_clamp.v" "$decoder_netlist" > "$bad/clamp_trace.log" 2>&1
  python3 tests/netlist/netlist.py models --out "$bad/cells.v" "$bad/trig_slice_clamp.v" "$decoder_netlist" \
    > "$bad/cells.log" 2>&1
  if build trig_slice_scan_tb "$bad/trig_slice_clamp_obj" "$bad/cells.v" "$bad/trig_slice_clamp.v" "$decoder_netlist"; then
    expect_rejected clamp_shift shift_run trig_slice_decoder_off "$bad" \
      "$bad/trig_slice_clamp_obj/trig_slice_scan_tb" $(cat "$bad/trig_slice_clamp.plusargs") +isolated
  else
    fail "self-test clamp_shift: bench build"
  fi
else
  fail "self-test swap and clamp: no top netlist"
fi

if [ "$failures" -eq 0 ]; then
  echo "SELF-TEST PASS"
  exit 0
fi
echo "SELF-TEST FAIL"
exit 1
