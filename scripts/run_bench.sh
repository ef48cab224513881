#!/usr/bin/env bash
# Slice testbench runner
set -euo pipefail

usage() {
  cat <<'EOF'
usage: scripts/run_bench.sh [--four-state] [--seed N] [--no-assert] [--period NS] [--cases DIR]
                           [--design FILE] [RUN ...]

Builds the testbench once into build/bench/ and runs the named cases of
tests/cases/, or all of them. --cases DIR reads the cases from DIR instead
and writes their logs into a folder of build/bench/ named after DIR; the
1.2288 GHz grade runs with --period 0.8138 --cases tests/cases_1228.
--design FILE takes the RTL and testbench files from another design file,
whose paths start at the project's root (build/l2/design.json for the
two-lane derivative), builds into a folder of build/bench/ named after it,
and reads the cases from its bench data unless --cases is given.
--seed N starts every register, memory and testbench variable at random,
as the gate-level runs do, and --no-assert turns the RTL assertions off,
which a netlist does not have either. --four-state runs each case in the
four-state simulator instead (it builds per run).
EOF
}

cd "$(dirname "$0")/.."

four_state=0
seed=""
no_assert=0
period_ns=0.943
cases=tests/cases
cases_given=0
design=design.json
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --seed) seed="$2"; shift ;;
    --no-assert) no_assert=1 ;;
    --period) period_ns="$2"; shift ;;
    --cases) cases="${2%/}"; cases_given=1; shift ;;
    --design) design="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) runs+=("$1") ;;
  esac
  shift
done

# Collect the sources
design_list() {
  python3 - "$1" "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[2]))
table = design["bench"] if sys.argv[1] in ("bench", "data") else design
print("\n".join(table.get("data" if sys.argv[1] == "data" else "files") or []))
EOF
}

if [ "$design" != design.json ]; then
  if [ ! -f "$design" ]; then
    echo "design file $design does not exist"
    exit 1
  fi
  mapfile -t rtl_files < <(design_list design)
  mapfile -t bench_files < <(design_list bench)
  if [ "$cases_given" -eq 0 ]; then
    cases=$(design_list data | head -n 1)
    cases=${cases%/}
  fi
  for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "$design lists $file, which does not exist"
      exit 1
    fi
  done
elif [ -f design.json ]; then
  mapfile -t rtl_files < <(design_list design)
  mapfile -t bench_files < <(design_list bench)
else
  rtl_files=(rtl/rake_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/rake_pkg.sv ] || rtl_files+=("$file")
  done
  bench_files=(tb/*.sv)
fi
# Add the macro and cell models that the design list leaves out
model_files=()
for file in sim/models/*.sv; do
  case " ${rtl_files[*]} " in
    *" $file "*) ;;
    *) model_files+=("$file") ;;
  esac
done

if [ ! -f rtl/rake_slice.sv ]; then
  echo "rtl/rake_slice.sv does not exist yet"
  exit 1
fi

if [ ! -d "$cases" ]; then
  echo "case folder $cases does not exist"
  exit 1
fi
if [ ${#runs[@]} -eq 0 ]; then
  for folder in "$cases"/*/; do
    [ -f "$folder/config.hex" ] && runs+=("$(basename "$folder")")
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no cases in $cases"
  exit 1
fi

build=build/bench
if [ "$design" != design.json ]; then
  name=${design%.json}
  build=$build/${name//\//_}
fi
logs=$build
if [ "$cases" != tests/cases ]; then
  logs=$build/$(basename "$cases")
fi
mkdir -p "$logs"
echo "running ${#runs[@]} cases of $cases at core_clk $period_ns ns"
if [ "$design" != design.json ]; then
  echo "design $design, ${#rtl_files[@]} RTL files"
fi

# Build once
if [ "$four_state" -eq 0 ]; then
  echo "building the testbench into $build"
  start=$(date +%s%N)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j "$(nproc)" \
    --top-module rake_slice_tb -Mdir "$build/obj" -o rake_slice_tb \
    "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
      grep -E '%Error' "$build/build.log" | head -20
      echo "build failed, see $build/build.log"
      exit 1
    }
  echo "built in $(( ($(date +%s%N) - start) / 1000000000 )) s"
fi

# Run each case
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$logs/$run.log"
  plusargs=("+test=$run" "+cases=$cases")
  start=$(date +%s%N)
  status=0
  if [ "$four_state" -eq 1 ]; then
    tools/four_state_sim.sh rake_slice_tb "$build/four_state" \
      "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" \
      "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  else
    if [ -n "$seed" ]; then
      plusargs+=("+verilator+seed+$seed" "+verilator+rand+reset+2")
    fi
    if [ "$no_assert" -eq 1 ]; then
      plusargs+=("+verilator+noassert")
    fi
    "$build/obj/rake_slice_tb" "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  fi
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Judge the log as sign-off does
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1 || true)
  trouble=$(grep -m1 -E 'BENCH FAIL|%(Error|Fatal)|Assertion failed|\$readmem file not found' "$log" || true)
  if [ -n "$trouble" ]; then
    verdict=FAIL
    reason=$trouble
  elif [ "$status" -ne 0 ]; then
    verdict=FAIL
    reason=$(grep -m1 -i 'error' "$log" || echo "exit status $status")
  elif [ "$last" != "BENCH PASS" ]; then
    verdict=FAIL
    reason="last line: $last"
  else
    verdict=PASS
    reason=$(grep -m1 '^FIGURE' "$log" || true)
  fi
  printf '%-16s %s  %3d.%01d s  %s\n' "$run" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) \
    "$reason"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
