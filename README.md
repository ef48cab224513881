# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Two antennas' samples land in circular
sample buffers; four correlator lanes read each finger at its delay, descramble with the
user's long code, weight by the conjugate channel estimate and run the OVSF tree from SF4 to
SF256; a combiner sums the lanes and streams soft symbols to the decoder, for up to 128 users
of eight finger-paths. The block, `rake_slice`, is closed flat in ASAP7 at 1.06 GHz on the
fab's approved cell list, with 14 SRAM macros.

![routed layout](runs/rake_slice_routed.png)

## Targets and results

The figures are from sign-off run 09 (`runs/09_release.rst`, recorded in `runs/signoff.csv`):
a `make signoff` in one pass from a clean checkout of commit 7e30bc1, with the RTL of commit
56c8a1b, and the project's own checks on that layout. Later commits change checks and
documents only. SRAM timing and power rest on typical-only views, so those figures are
estimates.

| target | limit | measured | status |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.06 GHz (0.943 ns) | worst setup slack +29.9 ps over both modes and corners | met |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.7 ps worst (FF) | met |
| sample clock, asynchronous | 122.88 MHz | met, crossings listed and checked | met |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,730 to 2,731 flops, one lockup latch; shift through every chain passes, also with either clock 3 ns late | met |
| port budgets and skew at port registers | per interface | sdc and clocks checks pass; port registers within 7.7 ps of the mean | met |
| a buffer at every port | sign-off's electrical check | every signal port buffered | met |
| outline | 1.4:1, 50% starting utilization | 273.9 x 196.8 um die, 52.3% at placement, 57.4% routed | met |
| signal layers, reserved M7 tracks, power on M8/M9 | M1 to M7, every third M7 track free | no net above M7, 1,426 of 1,426 reserved tracks obstructed | met |
| static IR drop per rail, from the bump points | 3% | 2.07% VDD, 2.13% VSS | met |
| hold buffers | < 10% of cell area | 3.5% | met |
| latency, last sample read to last combine write | 290 cycles | 47 cycles (measured on the RTL, node set 9) | met |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | met |
| approved cell list, SLVT share | no instance off the list, SLVT <= 32% | 0 off the list, SLVT 3.7% of logic cells | met |
| size | 51,000 instances planned, 102,000 cells ceiling | 69,130 cells after synthesis (36% above the plan) | within the ceiling |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | met |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.6% and 99.1%; 28 of 30, 20 of 20 | met |

The block is **signed off**: run 09, the release run from a clean checkout, ends SIGNOFF PASS
with `signoff/pending` empty, and the project's own checks pass on the same layout.

Open, and listed in the verification guide: two mutants that no test reaches at the ports,
a stall bound that holds with about 5 cycles to spare and cannot be a bench run, scan checks
that simulate shifting only with an ideal tree inside each clock domain, and hand-off timing
views checked on 11 ports against flat timing, not at a real top.

RTL freeze: the RTL was frozen at commit 0df6c02. Two changes followed, each with its reason
named in its commit: efdd3b5 (a failing bench check) and 56c8a1b (design review DR-13 and
DR-14: the sample reset sweep and the late-packet rule). A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

## Using the repository

The sign-off command `signoff` must be installed on the machine; it judges the design and
is configured in `signoff/`. The synthesis, layout, simulation and equivalence tools and the
way the build calls them are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests and latency, the two bench runs beyond the sign-off command's twelve, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed layout |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make final` | the layout to a routed, filled GDS |
| `make signoff` | everything from a clean checkout to GDS with the ECO, then the sign-off command and the project's own checks |
| `make handoff` | the hand-off views from the final layout (GDS, DEF, netlist, LEF, timing views, SPEF, constraints, pin order, cell list) |
| `scripts/run_bench.sh [RUN]` | the top-level testbench outside the sign-off command |
| `scripts/check_reset_x.sh` | four-state simulation from reset: no control output unknown |
| `scripts/check_latency.sh` | lane latency from the last sample read to the last combine write, limit 290 cycles |
| `scripts/check_scan.sh` | shifts a pattern through the eight scan chains of the layout netlist, with `--skew` between the clocks |

The documents are in `doc/`: the specification, the interface specification, the
implementation plan, the design review, integration notes and the verification guide
(`doc/verification.rst`, with the bench runs, the checks and the mutant results). Run records
are in `runs/`.
