#!/bin/bash
# Build and run the lane unit testbenches in Verilator
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_lane
mkdir -p "$out"

rtl=$root/rtl
models=$root/sim/models
lane_files=(
  "$rtl/rake_pkg.sv"
  "$models/ICGx2_ASAP7_75t_R.sv"
  "$models/fakeram7_256x256.sv"
  "$rtl/rake_clock_gate.sv"
  "$models/fakeregfile_128x64.sv"
  "$rtl/rake_sample_ram.sv"
  "$rtl/rake_sample_bank.sv"
  "$rtl/rake_lane_fetch.sv"
  "$rtl/rake_descramble.sv"
  "$rtl/rake_weight.sv"
  "$rtl/rake_correlators.sv"
  "$rtl/rake_delay_line.sv"
  "$rtl/rake_tree_level.sv"
  "$rtl/rake_tree_mem.sv"
  "$rtl/rake_tree.sv"
  "$rtl/rake_code_select.sv"
  "$rtl/rake_lane.sv"
)
passed=0
failed=0
built=" "

# lint the lane at every legal size
for lanes in 2 4 8; do
  echo "lint rake_lane at LANES = $lanes"
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM -GLANES="$lanes" -GLANE_INDEX=1 \
      --top-module rake_lane "${lane_files[@]}" > "$out/lint_$lanes.log" 2>&1; then
    passed=$((passed + 1))
  else
    echo "FAIL lint at LANES = $lanes, see $out/lint_$lanes.log"
    failed=$((failed + 1))
  fi
done

# build one testbench and run it with the given arguments
run_unit() {
  local name=$1
  shift
  local dir=$out/obj_$name
  if [[ "$built" == *" $name "* ]]; then
    echo "running $name $*"
  elif echo "building $name" && ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$name" "${lane_files[@]}" "$root/tb/unit/$name.sv" -Mdir "$dir" -o sim \
      > "$dir.log" 2>&1; then
    echo "FAIL $name: build, see $dir.log"
    failed=$((failed + 1))
    return
  fi
  built="$built$name "
  "$dir/sim" "$@" > "$dir.run" 2>&1
  grep -E ' (passed|failed)|mismatches|checked' "$dir.run"
  if grep -q ': 1 passed, 0 failed' "$dir.run"; then
    passed=$((passed + 1))
  else
    grep -m5 -E 'MISMATCH|Error' "$dir.run"
    failed=$((failed + 1))
  fi
}

run_unit rake_descramble_tb
run_unit rake_weight_tb
run_unit rake_delay_line_tb
run_unit rake_tree_tb
run_unit rake_sample_bank_tb

# the lane pair against the reference, directed seed 1 and random seeds
for seed in 1 2 3; do
  python3 "$root/tb/unit/rake_lane_ref.py" "$out/vectors_$seed" "$seed" || exit 1
  run_unit rake_lane_tb +vectors="$out/vectors_$seed" +verilator+seed+"$seed"
done

echo "lane units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
