#!/bin/bash
# Unit tests of the eight-lane derivative's own RTL changes
# usage: tb/unit/run_l8_units.sh [SOURCE_FOLDER]   (default build/l8/src, made by make l8_src)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_folder=$(cd "${1:-$root/build/l8/src}" 2>/dev/null && pwd) \
  || { echo "l8 units: FAIL: no source folder ${1:-build/l8/src}"; exit 1; }
out=$root/build/unit_l8
mkdir -p "$out"
models=$root/sim/models
passed=0
failed=0

# build a testbench against one source folder at one LANES value
build() {
  local name=$1 rtl=$2 lanes=$3
  shift 3
  local dir=$out/obj_${name}_$(basename "$(dirname "$rtl")")_$lanes
  echo "l8 units: building $name at LANES = $lanes from $rtl"
  rm -rf "$dir"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$dir" -GLANES="$lanes" --top-module "$name" "$rtl/rake_pkg.sv" "$models/ICGx2_ASAP7_75t_R.sv" \
      "$rtl/rake_clock_gate.sv" "$@" "$root/tb/unit/$name.sv" > "$dir.log" 2>&1; then
    echo "l8 units: FAIL $name LANES=$lanes: build, see $dir.log"
    return 1
  fi
  binary=$dir/V$name
}

# run a built testbench and judge it by its verdict line and exit status
judge() {
  local label=$1 verdict=$2
  shift 2
  local log=$out/$label.log
  if (cd "$root" && "$binary" "$@") > "$log" 2>&1 && grep -q "$verdict" "$log" && ! grep -q "FAIL" "$log"; then
    echo "l8 units: $label passed ($(grep -m1 "$verdict" "$log"))"
    passed=$((passed + 1))
  else
    echo "l8 units: $label FAILED, see $log"
    grep -m5 -E "FAIL|Error" "$log"
    failed=$((failed + 1))
  fi
}

combiner_files() {
  echo "$models/fakeram_256x64.sv $1/rake_combine_ram.sv $1/rake_combiner.sv"
}

control_files() {
  echo "$models/fakeram_256x64.sv $models/fakeram7_128x64.sv $1/rake_finger_context_ram.sv" \
       "$1/rake_user_context_ram.sv $1/rake_packet_rx.sv $1/rake_context_unit.sv $1/rake_scheduler.sv"
}

rtl=$source_folder/rtl
python3 "$root/tb/unit/control_vectors.py" "$out" > "$out/control_vectors.log" 2>&1 \
  || { echo "l8 units: FAIL: control vectors, see $out/control_vectors.log"; exit 1; }

for lanes in 2 4 8; do
  # streamer beside plain writes, every symbol as the symmetric rule sends it
  # shellcheck disable=SC2046
  if build rake_combiner_tb "$rtl" "$lanes" $(combiner_files "$rtl"); then
    for scenario in basic stall full9; do
      python3 "$root/tb/unit/rake_combiner_vectors.py" --lanes "$lanes" --scenario "$scenario" \
        --out "$out/vectors_${scenario}_$lanes" > "$out/vectors_${scenario}_$lanes.log" || exit 1
      judge "combiner_${scenario}_$lanes" "combiner: PASS" +vectors="$out/vectors_${scenario}_$lanes"
    done
  else
    failed=$((failed + 1))
  fi

  # pass-0 fetch behind the round's setups
  # shellcheck disable=SC2046
  if build rake_round_start_tb "$rtl" "$lanes" $(control_files "$rtl"); then
    judge "round_start_$lanes" "round start: PASS"
  else
    failed=$((failed + 1))
  fi

  # the released unit testbenches on the changed units, pass 0 one round lead later
  pass0_delay=$((4 * (1 + lanes) + 7 + 1))
  if build rake_scheduler_tb "$rtl" "$lanes" "$rtl/rake_scheduler.sv"; then
    judge "scheduler_$lanes" "^PASS" +pass0_delay="$pass0_delay"
  else
    failed=$((failed + 1))
  fi
  if build rake_context_unit_tb "$rtl" "$lanes" "$rtl/rake_context_unit.sv" "$rtl/rake_finger_context_ram.sv" \
      "$rtl/rake_user_context_ram.sv" "$models/fakeram_256x64.sv" "$models/fakeram7_128x64.sv"; then
    judge "context_unit_$lanes" "^PASS" +vectors_dir="$out"
  else
    failed=$((failed + 1))
  fi
  if build rake_packet_rx_tb "$rtl" "$lanes" "$rtl/rake_packet_rx.sv"; then
    judge "packet_rx_$lanes" ": PASS"
  else
    failed=$((failed + 1))
  fi
done

# Each change undone in a copy of the sources must fail its test at eight lanes.
make_fault() {
  local name=$1 file=$2 expression=$3
  fault_rtl=$out/fault_$name/rtl
  rm -rf "$out/fault_$name"
  mkdir -p "$out/fault_$name"
  cp -r "$rtl" "$fault_rtl"
  sed -i "$expression" "$fault_rtl/$file"
  if cmp -s "$rtl/$file" "$fault_rtl/$file"; then
    echo "l8 units: FAIL fault $name changed nothing in $file"
    failed=$((failed + 1))
    return 1
  fi
}

expect_failure() {
  local label=$1 verdict=$2
  shift 2
  local log=$out/$label.log
  if (cd "$root" && "$binary" "$@") > "$log" 2>&1 && grep -q "$verdict" "$log" && ! grep -q "FAIL" "$log"; then
    echo "l8 units: FAIL fault $label was not caught, see $log"
    failed=$((failed + 1))
  else
    echo "l8 units: fault $label caught ($(grep -m1 -E "FAIL|Error" "$log"))"
    passed=$((passed + 1))
  fi
}

# shellcheck disable=SC2046
if make_fault streamer rake_combiner.sv \
    's/^  assign issue_stream = .*/  assign issue_stream = ~issue_op \& stream_want \& ~retire_write;/' \
    && build rake_combiner_tb "$fault_rtl" 8 $(combiner_files "$fault_rtl"); then
  expect_failure combiner_full9_8_streamer_fault "combiner: PASS" +vectors="$out/vectors_full9_8"
fi
# shellcheck disable=SC2046
if make_fault round_start rake_context_unit.sv 's/^                        | round_setup_held);/                        );/' \
    && build rake_round_start_tb "$fault_rtl" 8 $(control_files "$fault_rtl"); then
  expect_failure round_start_8_fault "round start: PASS"
fi

# shellcheck disable=SC2046
if make_fault round_lead rake_scheduler.sv \
    's/^  localparam int ROUND_LEAD = FETCH_LATEST + FETCH_CYCLES;/  localparam int ROUND_LEAD = FETCH_LATEST + FETCH_CYCLES - 1;/' \
    && build rake_round_start_tb "$fault_rtl" 8 $(control_files "$fault_rtl"); then
  expect_failure round_start_8_lead_fault "round start: PASS"
fi

echo "l8 units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
