#!/bin/bash
set -u
source "$(dirname "$0")/common.sh"

usage() {
  echo "usage: $0 [--rtl-only | --netlist-only] [--top-netlist FILE] [--decoder-netlist FILE] [--self-test]"
  exit 2
}

# Netlists are Verilog files or databases, by default the final netlists of the flow.
top="${XSIM_TOP_NETLIST:-$results/trig_slice/results/asap7/trig_slice/base/6_final.v}"
decoder="${XSIM_DECODER_NETLIST:-$results/rs_decoder/results/asap7/rs_decoder/base/6_final.v}"
run_rtl=1
run_netlist=1
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-only) run_netlist=0 ;;
    --netlist-only) run_rtl=0 ;;
    --top-netlist) [ $# -gt 1 ] || usage; top="$2"; shift ;;
    --decoder-netlist) [ $# -gt 1 ] || usage; decoder="$2"; shift ;;
    --self-test) self_test=1 ;;
    *) usage ;;
  esac
  shift
done

check_tools || exit 1
build_vpi || exit 1
cell_libraries

if [ $run_netlist = 1 ]; then
  top_file=$(netlist_file "$top" trig_slice)
  decoder_file=$(netlist_file "$decoder" rs_decoder)
  if [ -z "$top_file" ] || [ -z "$decoder_file" ]; then
    fail "netlist: cannot read $top and $decoder"
    run_netlist=0
  fi
fi

# self-test: the decoder's event valid wired past its clamp, in the RTL and in the netlist
if [ $self_test = 1 ]; then
  if [ $run_rtl = 1 ] && prepare_variant rtl_unclamped rtl --unclamp evt_valid; then
    expect_failure rtl_unclamped decoder_off "always-on registers known with the decoder off"
  fi
  if [ $run_netlist = 1 ] &&
     prepare_variant netlist_unclamped netlist "$top_file" "$decoder_file" --unclamp evt_valid; then
    expect_failure netlist_unclamped decoder_off "always-on registers known with the decoder off"
  fi
  [ $failures = 0 ]
  exit
fi

check_clock_gates

if [ $run_rtl = 1 ] && prepare_variant rtl rtl; then
  simulate rtl decoder_off
fi

if [ $run_netlist = 1 ] && prepare_variant netlist netlist "$top_file" "$decoder_file"; then
  simulate netlist decoder_off
fi

[ $failures = 0 ]
