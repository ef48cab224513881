#!/usr/bin/env bash
# Lane latency check
set -euo pipefail

usage() {
  cat <<'USAGE'
usage: scripts/check_latency.sh [--limit CYCLES] [--test RUN] [--period NS] [--cases DIR] [--design FILE]

Runs the slice testbench on the workload case (or RUN) inside a probe that
times every finger-block from its last sample-buffer read to its last
combine-buffer write, both at the macro pins, and fails above the limit
(290 cycles unless given). The core period and the case folder default to
0.943 ns and tests/cases; the 1.2288 GHz grade runs with --period 0.8138
--cases tests/cases_1228. The RTL and the testbench files come from the
design file. --design FILE takes them from another one, whose paths start at
the project's root, and the cases from its bench data unless --cases is
given (build/l2/design.json for the two-lane derivative). The probe is built
for the lane count of the case, and fails on a design with another.
USAGE
}

cd "$(dirname "$0")/.."

limit=290
test=workload
period_ns=0.943
cases=tests/cases
cases_given=0
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit="$2"; shift ;;
    --test) test="$2"; shift ;;
    --period) period_ns="$2"; shift ;;
    --cases) cases="${2%/}"; cases_given=1; shift ;;
    --design) design="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done

if [ ! -f "$design" ]; then
  echo "latency: no design file $design"
  echo "LATENCY FAIL"
  exit 1
fi
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "latency: $design lists $file, which does not exist"
    echo "LATENCY FAIL"
    exit 1
  fi
done
work=build/checks/latency
if [ "$design" != design.json ]; then
  if [ "$cases_given" -eq 0 ]; then
    cases=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design")
    cases=${cases%/}
  fi
  name=${design%.json}
  work=$work/${name//\//_}
  echo "latency: design $design, ${#rtl_files[@]} RTL files, testbench ${bench_files[*]}"
fi
mkdir -p "$work"

# take the lane count from the case, word 10 of its config.hex
config=$cases/$test/config.hex
if [ ! -f "$config" ]; then
  echo "latency: case $cases/$test does not exist"
  echo "LATENCY FAIL"
  exit 1
fi
lanes=$(python3 -c 'import sys; words = [l.split("//")[0].strip() for l in open(sys.argv[1])]; print(int([w for w in words if w][10], 16))' "$config")
if [ "$lanes" -ne 4 ]; then
  work=$work/lanes_$lanes
  mkdir -p "$work"
fi

# build, unless the probe is newer than every source
binary=$work/obj/latency_tb
sources=("${rtl_files[@]}" sim/models/*.sv "${bench_files[@]}" tb/checks/latency_tb.sv)
stale=1
if [ -x "$binary" ] && [ -z "$(find "${sources[@]}" -newer "$binary" | head -n 1)" ]; then
  stale=0
  echo "latency: probe in $work is up to date"
fi
if [ "$stale" -eq 1 ]; then
  echo "latency: building the probe for $lanes lanes into $work"
  start=$(date +%s)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j "$(nproc)" --top-module latency_tb -GLANES="$lanes" \
    -Mdir "$work/obj" -o latency_tb \
    "${sources[@]}" > "$work/build.log" 2>&1 || {
      grep -E '%Error' "$work/build.log" | head -20
      echo "latency: build failed, see $work/build.log"
      exit 1
    }
  echo "latency: built in $(( $(date +%s) - start )) s"
fi

# run
log=$work/$test.log
if [ "$cases" != tests/cases ]; then
  log=$work/$(basename "$cases")_$test.log
fi
echo "latency: running case $test of $cases at core_clk $period_ns ns, log in $log"
start=$(date +%s)
status=0
"$work/obj/latency_tb" "+test=$test" "+cases=$cases" "+limit=$limit" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
echo "latency: ran in $(( $(date +%s) - start )) s"
grep -E '^latency' "$log" || true

# judge
if grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log" || ! grep -q '^BENCH PASS' "$log"; then
  grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo "latency: the bench did not pass"
  echo "LATENCY FAIL"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^LATENCY PASS' "$log"; then
  echo "LATENCY FAIL"
  exit 1
fi
echo "LATENCY PASS"
