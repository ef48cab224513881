#!/usr/bin/env bash
# Scan shift check on the layout netlist
set -euo pipefail

usage() {
  cat <<'USAGE'
usage: scripts/check_scan.sh [--def FILE] [--chains FILE] [--design FILE] [--work DIR] [--skew PS]
                             [--bypass-lockup] [--wrong-length CHAIN] [--netlist-only]

Writes a netlist from the layout's DEF (the routed one if it exists, else the
placed one), models its cells from the SS Liberty, and shifts a pattern
through every scan chain in the four-state simulator with test_mode and
scan_en high and both clocks at 10 ns. Each chain must show the length of the
chain list and invert once per flop. Flop and latch outputs switch after the
smallest clock-to-output of their Liberty tables, and the clock tree is ideal.

--skew PS sets smp_clk PS picoseconds later than core_clk at the ports
(earlier if negative), up to 4000 either way. --bypass-lockup connects the
SI pin behind each lockup latch to the latch's D net, which must fail once
smp_clk leads core_clk by more than a clock-to-output. --wrong-length CHAIN
adds one flop to that chain's listed length, which must fail.

The netlist's module takes the top's name from the design file, and the
testbench (tb/checks/scan_shift_tb.sv) and memory models (sim/models) come
from the design file's folder. --design FILE takes them from another
design.json than the project's (build/l2/src/design.json for the two-lane
derivative).

The netlist, the cell models, the logs and the simulator's cache are kept in
a work folder named after the DEF's path (build/checks/scan/build_flow_final_rake_slice
for build/flow/final/rake_slice.def), or in --work DIR. The netlist is written
again when the DEF's SHA-256 differs from the one it was written from.
--netlist-only stops after that and prints the paths of the netlist and of
the cell models.
USAGE
}

cd "$(dirname "$0")/.."

def=""
design=design.json
chains=${SCAN_CHAINS:-build/flow/scan/chains.tsv}
wrong=-1
skew=0
bypass=0
work=""
netlist_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --def) def="$2"; shift ;;
    --chains) chains="$2"; shift ;;
    --design) design="$2"; shift ;;
    --skew) skew="$2"; shift ;;
    --bypass-lockup) bypass=1 ;;
    --wrong-length) wrong="$2"; shift ;;
    --work) work="$2"; shift ;;
    --netlist-only) netlist_only=1 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done
if ! [[ "$skew" =~ ^-?(0|[1-9][0-9]*)$ ]]; then
  echo "scan: --skew takes whole picoseconds, not '$skew'"
  echo "FAIL"
  exit 2
fi

# read the top and find the testbench
if [ ! -f "$design" ]; then
  echo "scan: no design file $design"
  echo "FAIL"
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("top") or "")' "$design")
if [ -z "$top" ]; then
  echo "scan: $design names no top"
  echo "FAIL"
  exit 1
fi
source_dir=$(dirname "$design")
if [ "$source_dir" = . ]; then
  source_dir=""
else
  source_dir=$source_dir/
  echo "scan: design $design, top $top"
fi
bench=${source_dir}tb/checks/scan_shift_tb.sv
if [ ! -f "$bench" ]; then
  echo "scan: no testbench $bench"
  echo "FAIL"
  exit 1
fi

# find the layout
if [ -z "$def" ]; then
  for candidate in build/flow/final/$top.def build/flow/place/${top}_placed.def; do
    if [ -f "$candidate" ]; then
      def=$candidate
      break
    fi
  done
fi
if [ -z "$def" ] || [ ! -f "$def" ]; then
  echo "scan: no layout DEF yet (looked for build/flow/final/$top.def and build/flow/place/${top}_placed.def)"
  echo "FAIL"
  exit 1
fi
if [ "$netlist_only" -eq 1 ]; then
  echo "scan: layout $def"
elif [ ! -f "$chains" ]; then
  echo "scan: no chain list at $chains"
  echo "FAIL"
  exit 1
else
  echo "scan: layout $def, chain list $chains"
fi

# name the work folder after the layout
if [ -z "$work" ]; then
  layout=$(realpath -m -s --relative-to=. "$def")
  case "$layout" in
    ../*) layout=$(realpath -m -s "$def") ;;
  esac
  layout=${layout#/}
  work=build/checks/scan/$(printf '%s' "${layout%.def}" | tr -c 'A-Za-z0-9_.-' '_')
fi
mkdir -p "$work"

# Hold the folder's lock while the netlist and models are written, because
# check_reset_x.sh --def takes them from the same folder.
exec 9> "$work/.lock"
flock 9

# Write the netlist
# The stamp holds the top's name beside the DEF's digest, so that the module is named again
# when only the design file's top changed.
netlist=$work/$(basename "$def" .def).v
masters=$work/$(basename "$def" .def).cells
stamp=$work/$(basename "$def" .def).sha256
digest=$(sha256sum < "$def" | cut -d ' ' -f 1)
if [ ! -f "$netlist" ] || [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest $top" ] \
    || [ scripts/def_netlist.py -nt "$netlist" ]; then
  rm -f "$stamp"
  python3 scripts/def_netlist.py "$def" --top "$top" -o "$netlist" --masters "$masters"
  echo "$digest $top" > "$stamp"
  netlist_state=written
else
  netlist_state=reused
fi

# write the cell models
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO OA INVBUF SIMPLE; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | tail -n 1)")
  done
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
models=$work/$(basename "$def" .def)_cells.v
models_state=reused
if [ ! -f "$models" ] || [ "$masters" -nt "$models" ] || [ scripts/cell_models.py -nt "$models" ] \
    || [ scripts/check_scan.sh -nt "$models" ]; then
  grep '_ASAP7_75t_' "$masters" > "$masters.kit"
  python3 scripts/cell_models.py --clock-to-output --cells "$masters.kit" -o "$models.part" "${libraries[@]}"
  mv "$models.part" "$models"
  models_state=written
fi
flock -u 9
echo "scan: work folder $work, netlist $netlist_state (DEF SHA-256 ${digest:0:12}), cell models $models_state"

# hand over the netlist on request
if [ "$netlist_only" -eq 1 ]; then
  echo "scan: netlist $netlist, cell models $models"
  exit 0
fi

# bypass the lockup latches on request
if [ "$bypass" -eq 1 ]; then
  bypassed=$work/$(basename "$def" .def)_bypassed.v
  python3 - "$netlist" "$chains" "$bypassed" <<'PYTHON'
import re
import sys

netlist, chains, output = sys.argv[1:]
text = open(netlist).read()
with open(chains) as handle:
    header = handle.readline().split()
    rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
elements = {(row["chain"], int(row["position"])): row for row in rows}


def ports(instance):
    name = instance.replace("\\", "")
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        name = "\\" + name + " "
    match = re.search(r"^  \w+ " + re.escape(name) + r" \(\n.*?\n  \);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"scan: {instance} is not in {netlist}")
    return match


lockups = [row for row in rows if row["kind"] == "lockup"]
if not lockups:
    sys.exit(f"scan: {chains} lists no lockup latch to bypass")
for lockup in lockups:
    capture = elements.get((lockup["chain"], int(lockup["position"]) + 1))
    if capture is None or capture["kind"] != "flop":
        sys.exit(f"scan: no flop follows {lockup['instance']}")
    data = re.search(r"\.D\((.*?)\)", ports(lockup["instance"]).group(0))
    flop = ports(capture["instance"])
    if not data:
        sys.exit(f"scan: {lockup['instance']} has no D connection")
    rewired, count = re.subn(r"\.SI\((.*?)\)", lambda _: f".SI({data.group(1)})", flop.group(0))
    if count != 1:
        sys.exit(f"scan: {capture['instance']} has {count} SI connections")
    text = text[:flop.start()] + rewired + text[flop.end():]
    name = capture["instance"].replace("\\", "")
    net = data.group(1).strip().removeprefix("\\n:")
    print(f"scan: chain {lockup['chain']}: {lockup['instance']} bypassed, {name}/SI now on {net}")
open(output, "w").write(text)
PYTHON
  netlist=$bypassed
fi

# chain lengths, flops only
mapfile -t lengths < <(awk -F'\t' 'NR > 1 && $3 == "flop" { n[$1]++ } END { for (c = 0; c < 8; c++) print n[c] + 0 }' "$chains")
lockups=$(awk -F'\t' 'NR > 1 && $3 == "lockup"' "$chains" | wc -l)
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  length=${lengths[$chain]}
  if [ "$chain" -eq "$wrong" ]; then
    length=$((length + 1))
    echo "scan: chain $chain listed one flop too long ($length) on request"
  fi
  plusargs+=("+length$chain=$length")
done
plusargs+=("+skew_ps=$skew")
echo "scan: chain lengths ${lengths[*]}, $lockups lockup latches"
if [ "$skew" -gt 0 ]; then
  echo "scan: smp_clk $skew ps later than core_clk at the ports"
elif [ "$skew" -lt 0 ]; then
  echo "scan: smp_clk ${skew#-} ps earlier than core_clk at the ports"
else
  echo "scan: smp_clk and core_clk in phase at the ports"
fi

# shift
log=$work/scan_shift.log
if [ "$skew" -ne 0 ] || [ "$bypass" -eq 1 ]; then
  log=$work/scan_shift_skew${skew}$([ "$bypass" -eq 0 ] || echo _bypassed).log
fi
start=$(date +%s)
status=0
tools/four_state_sim.sh scan_shift_tb "$work/cache" "$models" "${source_dir}sim/models/fakeram7_128x64.sv" \
  "${source_dir}sim/models/fakeram7_256x256.sv" "${source_dir}sim/models/fakeram_256x64.sv" \
  "${source_dir}sim/models/fakeregfile_128x64.sv" "$netlist" "$bench" "${plusargs[@]}" > "$log" 2>&1 || status=$?
echo "scan: simulated in $(( $(date +%s) - start )) s, log in $log"
grep '^scan:' "$log" || true

# judge
if [ "$status" -eq 0 ] && ! grep -q -E '^ERROR|%Error' "$log" && [ "$(tail -n 1 "$log")" = PASS ]; then
  echo "PASS"
else
  grep -m1 -E '^ERROR|%Error' "$log" || true
  echo "FAIL"
  exit 1
fi
