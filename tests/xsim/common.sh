root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
here="$root/tests/xsim"
build="${XSIM_BUILD:-$root/build/xsim}/$(basename "$0" .sh)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cells="$flow_home/platforms/asap7/verilog/stdcell"
results="$root/build/flow"
failures=0

pass() { printf 'pass  %s\n' "$*"; }
fail() { printf 'FAIL  %s\n' "$*"; failures=$((failures + 1)); }

# tools
# Icarus 13 is required, and the first iverilog on PATH must be it.
check_tools() {
  local tool
  local model
  for tool in iverilog vvp gcc python3; do
    if ! command -v "$tool" > /dev/null; then
      fail "tools: $tool not found"
      return 1
    fi
  done
  if ! iverilog -V 2>&1 | head -n 1 | grep -q 'version 13\.'; then
    fail "tools: $(command -v iverilog) is not Icarus Verilog 13"
    return 1
  fi
  for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    if [ ! -f "$model" ]; then
      fail "tools: cell model $model not found"
      return 1
    fi
  done
  mkdir -p "$build"
}

# The VPI module finds unknown state by walking the design.
build_vpi() {
  mkdir -p "$build/vpi"
  local prefix
  prefix="$(dirname "$(dirname "$(readlink -f "$(command -v iverilog)")")")"
  if ! gcc -O2 -fPIC -shared -I"$prefix/include/iverilog" -o "$build/vpi/unknown_scan.vpi" "$here/unknown_scan.c" \
      -L"$prefix/lib" -lvpi -lm > "$build/vpi/build.log" 2>&1; then
    fail "vpi module: $(head -n 3 "$build/vpi/build.log" | tr '\n' ' ')"
    return 1
  fi
}

# cell libraries
# The kit's sequential file also models ICGx1_ASAP7_75t_R, which the bench's clock gate
# replaces, so that one module is left out of a filtered copy in the build folder. Every
# other model is read where it lies.
cell_libraries() {
  awk '/^module ICGx1_ASAP7_75t_R[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/sequential_cells.v"
  libraries=()
  for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$build/sequential_cells.v"; do
    libraries+=(-l "$model")
  done
  models=("$cells"/asap7sc7p5t_*.v "$root/tests/bench/icg_cell.sv" "$root"/macros/*.v)
}

# a clock gate model against a reference latch: the bench's, and the kit's as a cross-check
check_clock_gates() {
  check_clock_gate "bench clock gate" "$root/tests/bench/icg_cell.sv"
  check_clock_gate "kit clock gate" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
}

check_clock_gate() {
  local name="$1"
  local model="$2"
  local out="$build/${name// /_}"
  mkdir -p "$out"
  if ! iverilog -g2012 -o "$out/clock_gate.vvp" "$here/clock_gate_tb.sv" "$model" > "$out/build.log" 2>&1; then
    fail "$name: does not compile"
    return
  fi
  vvp -n "$out/clock_gate.vvp" > "$out/sim.log" 2>&1
  report_lines "$name: " "$out/sim.log" 1
}

# A clock gate without its latch passes enable changes during the high phase.
check_bad_clock_gate() {
  local out="$build/clock_gate_unlatched"
  local saved=$failures
  mkdir -p "$out"
  sed -e '/always_latch/,/enable_latched = ENA | SE;/d' -e 's/CLK & enable_latched/CLK \& (ENA | SE)/' \
    "$root/tests/bench/icg_cell.sv" > "$out/icg_cell.sv"
  check_clock_gate "clock gate unlatched" "$out/icg_cell.sv" > /dev/null
  failures=$saved
  if grep -q '^FAIL  clock gate model' "$out/sim.log" 2> /dev/null; then
    pass "self-test: a clock gate without its latch fails '$(grep -m 1 '^FAIL' "$out/sim.log" | cut -c7-)'"
  else
    fail "self-test: a clock gate without its latch passes"
  fi
}

# A netlist is taken as it is, or written from a database without physical-only cells.
netlist_file() {
  local path="$1"
  local name="$2"
  if [ ! -f "$path" ]; then
    echo ""
    return
  fi
  case "$path" in
    *.odb)
      mkdir -p "$build/netlists"
      if ! command -v openroad > /dev/null ||
         ! ODB="$path" NETLIST="$build/netlists/$name.v" openroad -exit -no_init -threads 1 \
           "$here/write_netlist.tcl" > "$build/netlists/$name.log" 2>&1; then
        echo ""
        return
      fi
      echo "$build/netlists/$name.v"
      ;;
    *)
      echo "$path"
      ;;
  esac
}

# design sources for one variant, into $build/NAME
# rtl [prepare options] or netlist TOP DECODER [prepare options]
prepare_variant() {
  local name="$1"
  local kind="$2"
  shift 2
  local out="$build/$name"
  rm -rf "$out"
  mkdir -p "$out"
  if [ "$kind" = rtl ]; then
    if ! python3 "$here/prepare.py" rtl --root "$root" --out "$out/design" "$@" > "$out/prepare.log" 2>&1; then
      fail "$name: $(tail -n 1 "$out/prepare.log")"
      return 1
    fi
    sources=("$out"/design/*.sv "$root/tests/bench/icg_cell.sv" "$root"/macros/*.v)
    defines=()
    return 0
  fi
  local top="$1"
  local decoder="$2"
  shift 2
  if ! python3 "$here/prepare.py" netlist --top --netlist "$top" --out "$out/design" \
        --models "${models[@]}" "$@" > "$out/prepare.log" 2>&1 ||
     ! python3 "$here/prepare.py" netlist --netlist "$decoder" --out "$out/decoder" \
        >> "$out/prepare.log" 2>&1; then
    fail "$name: $(tail -n 1 "$out/prepare.log")"
    return 1
  fi
  sed 's/^/      /' "$out/prepare.log"
  sources=("$out/design/netlist.v" "$out/decoder/netlist.v" "$root/tests/bench/icg_cell.sv"
           "$root"/macros/*.v "${libraries[@]}")
  defines=(-DNETLIST)
}

# compile and run one scenario of the bench, then print its lines
simulate() {
  local name="$1"
  local scenario="$2"
  local out="$build/$name"
  local start
  start=$(date +%s)
  if ! iverilog -g2012 "${defines[@]}" -o "$out/sim.vvp" -s xsim_tb "$here/xsim_tb.sv" "$here/lane_source.sv" \
      "${sources[@]}" > "$out/build.log" 2>&1; then
    fail "$name: does not compile: $(grep -m 1 -i error "$out/build.log")"
    return
  fi
  vvp -n -M "$build/vpi" -m unknown_scan "$out/sim.vvp" "+scenario=$scenario" \
    "+isolation=$out/design/isolation.names" "+clamps=$out/design/clamps.names" > "$out/sim.log" 2>&1
  report_lines "$name: " "$out/sim.log" 0
  printf '      %s took %d s\n' "$name" $(($(date +%s) - start))
}

# Each pass or FAIL line of a log is printed, and a log without its closing line fails.
report_lines() {
  local prefix="$1"
  local log="$2"
  local plain="$3"
  local line
  while IFS= read -r line; do
    case "$line" in
      "pass  "*) printf 'pass  %s%s\n' "$prefix" "${line#pass  }" ;;
      "FAIL  "*) printf 'FAIL  %s%s\n' "$prefix" "${line#FAIL  }"; failures=$((failures + 1)) ;;
      "unknown: "*|"unexpected "*|"preload: "*) printf '      %s\n' "$line" ;;
    esac
  done < <(grep -E '^(pass  |FAIL  |unknown: |unexpected |preload: )' "$log" | head -n 60)
  if [ "$plain" = 0 ] && ! grep -q '^xsim done' "$log"; then
    fail "${prefix}simulation ended early: $(tail -n 1 "$log")"
  fi
  if ! grep -q '^pass  \|^FAIL  ' "$log"; then
    fail "${prefix}no result in $log"
  fi
}

# self-test: a bad variant must fail the named check, and its other lines are shown only
expect_failure() {
  local name="$1"
  local scenario="$2"
  local check="$3"
  local saved=$failures
  simulate "$name" "$scenario" | sed 's/^\(pass\|FAIL\)  /      \1: /'
  failures=$saved
  if grep -q "^FAIL  $check" "$build/$name/sim.log" 2> /dev/null; then
    pass "self-test: $name fails '$check'"
  else
    fail "self-test: $name does not fail '$check'"
  fi
}
