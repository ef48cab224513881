#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

usage() {
  cat <<'USAGE'
usage: scripts/check_reset_x.sh [--fault none|no_reset|x_input]

Simulates the slice in the four-state simulator with every register and
memory starting unknown, and fails if a control output (tvalid, tready,
tlast, scan_out) is unknown from the third cycle on. --fault no_reset never
asserts the resets, and --fault x_input drives pkt_tvalid unknown after the
last packet; both must fail.
USAGE
}

cd "$(dirname "$0")/.."

fault=none
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done

# collect the sources
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
work=build/checks/reset_x
log=$work/reset_x_$fault.log
mkdir -p "$work"

# run
echo "reset_x: ${#rtl_files[@]} RTL files, fault $fault, log in $log"
start=$(date +%s%N)
status=0
tools/four_state_sim.sh reset_x_tb "$work/cache" "${rtl_files[@]}" sim/models/*.sv tb/checks/reset_x_tb.sv \
  "+fault=$fault" > "$log" 2>&1 || status=$?
seconds=$(( ($(date +%s%N) - start) / 1000000 ))
grep '^reset_x:' "$log" || true

# judge
errors=$(grep -c -E '^ERROR|%Error|Assertion failed' "$log" || true)
if [ "$errors" -gt 0 ]; then
  echo "reset_x: $errors errors from the simulator or the RTL assertions, the first:"
  grep -m1 -E '^ERROR|%Error|Assertion failed' "$log"
fi
if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$(tail -n 1 "$log")" = PASS ]; then
  echo "reset_x: PASS ($((seconds / 1000)).$((seconds % 1000 / 100)) s)"
else
  echo "reset_x: FAIL ($((seconds / 1000)).$((seconds % 1000 / 100)) s)"
  exit 1
fi
