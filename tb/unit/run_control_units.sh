#!/bin/bash
# Run the CONTROL unit testbenches
set -u
simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
  simulator=four_state
  shift
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"

# write the expected values
python3 "$root/tb/unit/control_vectors.py" "$out" || exit 1

rtl=$root/rtl
models=$root/sim/models
common=("$rtl/rake_pkg.sv" "$rtl/rake_clock_gate.sv" "$models/ICGx2_ASAP7_75t_R.sv")
passed=0
failed=0

run_unit() {
  local name=$1
  local lanes=$2
  shift 2
  local dir=$out/obj_${name}_$lanes
  if [ "$simulator" = four_state ]; then
    # the four-state simulator compiles and runs in one step
    dir=$out/four_state_${name}_$lanes
    echo "running $name at LANES = $lanes, four-state"
    (cd "$root" && tools/four_state_sim.sh "$name" "$dir" "${common[@]}" "$@" -G LANES="$lanes" +vectors_dir="$out") \
      > "$dir.run" 2>&1
  else
    echo "building $name at LANES = $lanes"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
        --top-module "$name" "${common[@]}" "$@" -Mdir "$dir" -o sim > "$dir.log" 2>&1; then
      echo "FAIL $name LANES=$lanes: build, see $dir.log"
      failed=$((failed + 1))
      return
    fi
    (cd "$root" && "$dir/sim" +vectors_dir="$out") > "$dir.run" 2>&1
  fi
  grep -E '^(PASS|FAIL) ' "$dir.run" || echo "FAIL $name LANES=$lanes: no verdict"
  if grep -q '^PASS ' "$dir.run" && ! grep -q '^FAIL ' "$dir.run"; then
    passed=$((passed + 1))
  else
    grep -m5 -i 'error' "$dir.run"
    failed=$((failed + 1))
  fi
}

units=${*:-long_code update_unit context_unit scheduler sample_ingress}

for unit in $units; do
  case $unit in
    long_code)
      run_unit rake_long_code_tb 4 "$rtl/rake_long_code.sv" "$root/tb/unit/rake_long_code_tb.sv" ;;
    update_unit)
      for lanes in 2 4 8; do
        run_unit rake_update_unit_tb "$lanes" "$rtl/rake_update_unit.sv" "$root/tb/unit/rake_update_unit_tb.sv"
      done ;;
    context_unit)
      for lanes in 2 4 8; do
        run_unit rake_context_unit_tb "$lanes" "$rtl/rake_context_unit.sv" "$rtl/rake_finger_context_ram.sv" \
          "$rtl/rake_user_context_ram.sv" "$models/fakeram_256x64.sv" "$models/fakeram7_128x64.sv" \
          "$root/tb/unit/rake_context_unit_tb.sv"
      done ;;
    scheduler)
      for lanes in 2 4 8; do
        run_unit rake_scheduler_tb "$lanes" "$rtl/rake_scheduler.sv" "$root/tb/unit/rake_scheduler_tb.sv"
      done ;;
    sample_ingress)
      run_unit rake_sample_ingress_tb 4 "$rtl/rake_sync_bit.sv" "$rtl/rake_async_fifo.sv" "$rtl/rake_sample_ingress.sv" \
        "$root/tb/unit/rake_sample_ingress_tb.sv" ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
