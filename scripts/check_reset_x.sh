#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

usage() {
  cat <<'USAGE'
usage: scripts/check_reset_x.sh [--fault none|no_reset|x_input] [--design FILE] [--def FILE]

Simulates the slice in the four-state simulator with every register and
memory starting unknown, and fails if a control output (tvalid, tready,
tlast, scan_out) is unknown from the third cycle on. --fault no_reset never
asserts the resets, and --fault x_input drives pkt_tvalid unknown after the
last packet; both must fail.

--design FILE takes the RTL files from another design.json, whose paths are
relative to its own folder, and the testbench (tb/checks/reset_x_tb.sv) and
memory models (sim/models) from that folder. --def FILE simulates the netlist
that scripts/check_scan.sh --netlist-only writes from the DEF instead of the
RTL, with the module named after the design file's top, the kit cells
modelled from the SS Liberty and the macros from the design's memory models.
USAGE
}

fail() {
  echo "reset_x: $1"
  echo "reset_x: FAIL"
  exit 1
}

cd "$(dirname "$0")/.."

fault=none
design=design.json
def=""
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault="$2"; shift ;;
    --design) design="$2"; shift ;;
    --def) def="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done
case "$fault" in
  none|no_reset|x_input) ;;
  *) fail "no fault named '$fault'" ;;
esac

# find the testbench
[ -f "$design" ] || fail "no design file $design"
source_dir=$(dirname "$design")
bench=$source_dir/tb/checks/reset_x_tb.sv
[ -f "$bench" ] || fail "no testbench $bench"

# Keep each design's and each layout's log and cache apart, named after the
# path of the design file or of the DEF.
folder_name() {
  local path
  path=$(realpath -m -s --relative-to=. "$1")
  case "$path" in
    ../*) path=$(realpath -m -s "$1") ;;
  esac
  path=${path#/}
  printf '%s' "${path%.*}" | tr -c 'A-Za-z0-9_.-' '_'
}
work=build/checks/reset_x
if [ -n "$def" ]; then
  work=$work/$(folder_name "$def")
elif [ "$(realpath "$design")" != "$(realpath design.json)" ]; then
  work=$work/$(folder_name "$design")
fi
log=$work/reset_x_$fault.log
mkdir -p "$work"
if [ "$(realpath "$design")" != "$(realpath design.json)" ]; then
  echo "reset_x: design $design, testbench $bench"
fi

# collect the RTL and the memory models
if [ -z "$def" ]; then
  mapfile -t sources < <(python3 - "$design" <<'PYTHON'
import json
import os
import sys

path = sys.argv[1]
for name in json.load(open(path))["files"]:
    print(os.path.normpath(os.path.join(os.path.dirname(path), name)))
PYTHON
  )
  [ "${#sources[@]}" -gt 0 ] || fail "no RTL files listed in $design"
  for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "$design lists $source, which does not exist"
  done
  echo "reset_x: ${#sources[@]} RTL files, fault $fault, log in $log"
  models=("$source_dir"/sim/models/*.sv)
  [ -f "${models[0]}" ] || fail "no memory models in $source_dir/sim/models"
  sources+=("${models[@]}")
fi

# Take the netlist and cell models from the scan check, and only the macros'
# models from sim/models, because the kit's clock gate is then a Liberty model.
if [ -n "$def" ]; then
  [ -f "$def" ] || fail "no layout DEF at $def"
  scripts/check_scan.sh --def "$def" --design "$design" --netlist-only | tee "$work/netlist.log" \
    || fail "no netlist from $def"
  paths=$(sed -n 's/^scan: netlist \(.*\), cell models \(.*\)$/\1 \2/p' "$work/netlist.log")
  read -r netlist cell_models <<< "$paths"
  [ -f "$netlist" ] && [ -f "$cell_models" ] || fail "the scan check named no netlist for $def"
  mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
  sources=("$cell_models")
  for macro in "${macros[@]}"; do
    [ -f "$source_dir/sim/models/$macro.sv" ] || fail "no model of macro $macro in $source_dir/sim/models"
    sources+=("$source_dir/sim/models/$macro.sv")
  done
  sources+=("$netlist")
  echo "reset_x: netlist $netlist with ${#macros[@]} macro models, fault $fault, log in $log"
fi

# run
start=$(date +%s%N)
status=0
plusargs=("+fault=$fault")
if [ -n "$def" ]; then
  plusargs+=("+scan_out_free")
fi
tools/four_state_sim.sh reset_x_tb "$work/cache" "${sources[@]}" "$bench" \
  "${plusargs[@]}" > "$log" 2>&1 || status=$?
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
