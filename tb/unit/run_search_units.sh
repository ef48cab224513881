#!/bin/bash
# Build and run the packet receiver, report sender and combiner testbenches in Verilator
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_search
mkdir -p "$out"
rtl=$root/rtl
passed=0
failed=0

# build one testbench at one LANES value
build() {
  local unit=$1 lanes=$2
  shift 2
  local dir=$out/obj_${unit}_$lanes
  local param=()
  [ "$unit" != rake_report_tx ] && param=(-GLANES="$lanes")
  rm -rf "$dir"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 8 -Mdir "$dir" "${param[@]}" \
    --top-module "${unit}_tb" "$rtl/rake_pkg.sv" "$@" "$root/tb/unit/${unit}_tb.sv" > "$dir.log" 2>&1
}

# run a built testbench and count its verdict
run() {
  local name=$1 binary=$2
  shift 2
  if "$binary" "$@" > "$out/$name.log" 2>&1 && grep -q ": PASS" "$out/$name.log"; then
    echo "search: $name passed ($(grep ': PASS' "$out/$name.log"))"
    passed=$((passed + 1))
  else
    echo "search: $name FAILED, see $out/$name.log"
    grep -E "FAIL|Error" "$out/$name.log" | head -5
    failed=$((failed + 1))
  fi
}

for lanes in 2 4 8; do
  echo "search: LANES $lanes"
  build rake_packet_rx "$lanes" "$rtl/rake_packet_rx.sv"
  run "rx_$lanes" "$out/obj_rake_packet_rx_$lanes/Vrake_packet_rx_tb"

  build rake_combiner "$lanes" "$root/sim/models/fakeram_256x64.sv" "$root/sim/models/ICGx2_ASAP7_75t_R.sv" \
    "$rtl/rake_clock_gate.sv" "$rtl/rake_combine_ram.sv" "$rtl/rake_combiner.sv"
  for scenario in basic stall; do
    python3 "$root/tb/unit/rake_combiner_vectors.py" --lanes "$lanes" --scenario "$scenario" \
      --out "$out/vectors_${scenario}_$lanes"
    run "combiner_${scenario}_$lanes" "$out/obj_rake_combiner_$lanes/Vrake_combiner_tb" \
      +vectors="$out/vectors_${scenario}_$lanes"
  done
done

build rake_report_tx 4 "$rtl/rake_report_tx.sv"
run tx "$out/obj_rake_report_tx_4/Vrake_report_tx_tb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
