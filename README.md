# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Two antennas' samples land in circular
sample buffers; four correlator lanes read each finger at its delay, descramble with the
user's long code, weight by the conjugate channel estimate and run the OVSF tree from SF4 to
SF256; a combiner sums the lanes and streams soft symbols to the decoder, for up to 128 users
of eight finger-paths. The block, `rake_slice`, is closed flat in ASAP7 on the fab's approved
cell list, with 14 SRAM macros, and one layout is signed off at two speed grades: 1.06 GHz and
1.2288 GHz.

<img src="runs/rake_slice_routed.png" alt="routed layout of rake_slice, release 1.3" width="480">

## Releases

| release | what it is | commit | run | sign-off |
|---|---|---|---|---|
| 1.3 | release 1.2's function, pins and outline on a layout closed at 1.2288 GHz, signed off at 1.06 GHz with every limit of release 1.2 and at 1.2288 GHz | e9850b7 | run 24 (`runs/24_release.rst`) | `SIGNOFF PASS` under the release bars at both grades |
| 1.2 | release 1.1's function built from RTL, with 124 more clock gates that cut the cells' power by 30% | 513671c | run 17 (`runs/17_release.rst`) | `SIGNOFF PASS` under the release bars |
| 1.1 | release 1.0 with ECO 1, the interval status query (packet type 5), made on the released layout | d411b29 | run 12 (`runs/12_release.rst`) | `SIGNOFF PASS` under the release bars, for both its configurations |
| 1.0 | the slice as first signed off | 8f32592 | run 10 (`runs/10_release.rst`), and again in run 12 | `SIGNOFF PASS` under the release bars |

Each release rebuilds from its own commit in a fresh clone with an empty build folder:

| release | commands |
|---|---|
| 1.3 | `git checkout e9850b7 && make signoff SIGNOFF_FLAGS=--release` (layout, sign-off of both grades and own checks), then `make handoff` |
| 1.2 | `git checkout 513671c && make final && make eco && make handoff` |
| 1.1 | `git checkout d411b29 && make final && make eco && make eco1_layout` |
| 1.0 | `git checkout 8f32592 && make final && make eco` |

At commits d411b29 and 8f32592, run `make eco` once only, since the repair round there starts
from whatever the routed database holds. The sign-off of releases 1.0, 1.1 and 1.2 stands on
runs 10, 12 and 17: the sign-off command's lock check now expects release 1.1's testbench,
release 1.2's power goal and the 1.2288 GHz grade's limits, so it fails at those commits.

## Release 1.3 (1.2288 GHz speed grade)

Release 1.3 has release 1.2's RTL, ports, pins, outline, reserved M7 tracks and supply feed
points. Its layout is closed against the faster clock (implementation plan, Release 1.3):
synthesis builds the adders' carry networks for 813.8 ps, the sample clock's tree is delayed
to 49 ps ahead of the core clock's, and the repair round after routing recovers the setup that
its shift-mode hold pass costs. The one layout is signed off under two configurations:
`signoff/rake_slice.toml` at 943 ps with every limit of release 1.2, the cells' power goal
included, and `signoff/rake_slice_1228.toml` at 813.8 ps with its own design file and bench
cases. The figures below come from release run 24, one clean-checkout `make signoff
SIGNOFF_FLAGS=--release` of commit e9850b7 (44 minutes at 8 threads, then `make handoff` in the
same clone), which signed off both configurations:

    SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rake_slice_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with `release: true` in both reports, `signoff/pending` empty, every own check passing and the
routed DEF byte for byte that of run 23, whose sign-off wrote the record.

| target | limit | 1.06 GHz (0.943 ns) | 1.2288 GHz (0.8138 ns) | status |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, both modes | slack >= 0 | +82.9 ps | +11.1 ps | met |
| hold at FF (and SS), 8 ps uncertainty | slack >= 0 | +10.7 ps | +10.7 ps | met |
| cells' power on the workload's rounds (`power_mw - macro_power_mw` from 34,400 ns, TT) | at most 46.8 mW at 1.06 GHz; no goal at 1.2288 GHz | 39.20 mW | 44.07 mW | met |
| total power, SRAMs' share | estimate | 125.04 mW, SRAMs 85.85 mW | 138.07 mW, SRAMs 94.00 mW | |
| SLVT share | at most 32% of instances | 4.2% | 4.2% (the same layout) | met |
| hold buffers | under 10% of cell area | 4.0% (6,236) | 4.0% | met |
| static IR drop, worst rail, at each grade's own power | 3% | 1.98% | 2.26% | met |
| port budgets | the top's, in ps, at both grades; scan ports half a period | 470 ps scan ports | 407 ps scan ports | met |
| port registers round the mean arrival | 5% of the period | 6.8 ps | 6.8 ps | met |
| finger-block throughput, latency | 260 cycles, 290 cycles | `FIGURE block_cycles 260`, 47 cycles | `FIGURE block_cycles 260`, 47 cycles | met |
| coverage and mutants | 90%; 26 of 30, 14 of 20 | 99.6%, 99.1%; 29 of 30, 20 of 20 | 99.6%, 99.1%; 29 of 30, 20 of 20 | met |

Both grades share the rest: the die of 53,909 um2 in release 1.2's outline, 56.4% routed
utilization, pins equal to release 1.2's (the floorplan check compares each with
`flow/pin_positions.tsv`), no instance off the approved list, signals on M1 to M7 with the
reserved M7 tracks free, 59,243 cells after synthesis (22,002 registers), clean DRC, LVS and
routing, and scan chains of 2,749 to 2,750 flops that shift in the project's own check. The
SRAMs' timing and power rest on typical-only views, so those figures are estimates.

Release run 24 ran the fast grade with its own bench cases (`tests/cases_1228`, written by the
model at 0.8138 ns), and the 1.06 GHz grade with the locked ones. For the top, release 1.3
adds the 1.2288 GHz timing views and top SDC, and the sample clock's insertion is longer
(integration notes, Release 1.3). Release 1.3 is **signed off** at both grades.

## Release 1.2 (power)

Release 1.2 has release 1.1's function and ports. Its RTL puts the code tree's delay lines of
levels 3 to 6 into register groups behind clock gates, with only one group shifting in a cycle,
and gates the fetch queue, the sample banks' read hold, the tree memory's words and the
combiner's registers, which hold in most cycles (implementation plan, Power). It is laid out
from RTL by the release scripts in the same outline. The figures below come from release run
17, one clean-checkout `make signoff SIGNOFF_FLAGS=--release` of commit 513671c (22 minutes at
8 threads, then `make handoff` in the same clone), which ended

    SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with `release: true`, `signoff/pending` empty and every own check passing. The SRAMs' timing and power rest on typical-only views, so those
figures are estimates.

| target | limit | release 1.2 | status |
|---|---|---|---|
| cells' power on the workload's rounds (`power_mw - macro_power_mw` from 34,400 ns) | at most 46.8 mW (85% of release 1.1's 55.1) | 38.61 mW (total 124.45 mW, SRAMs 85.84 mW) | met |
| core clock, setup at SS 0.63 V 100 C | 1.06 GHz (0.943 ns) | worst setup slack +23.4 ps over both modes | met |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.3 ps worst (FF) | met |
| sample clock, asynchronous | 122.88 MHz | met, crossings listed and checked | met |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,749 to 2,750 flops, one lockup latch; shift through every chain passes, also with either clock 3 ns late | met |
| new clock gates | behind the wrapper, opened by `test_mode`, enables timed at both corners in both modes | 124 gates (155 in all), each a `rake_clock_gate`; the sign-off command times every enable | met |
| port budgets and skew at port registers | per interface | sdc and clocks checks pass; port registers within 11.1 ps of the mean | met |
| outline: die area | at most 56,100 um2 (goal) | 53,909 um2 (273.9 x 196.8 um), release 1.1's outline | met |
| outline: shape and starting utilization | 1.4:1, 50% | 1.391:1; 54.5% placed (check: 47 to 57%), 56.3% routed | met |
| signal layers, reserved M7 tracks | M1 to M7, every third M7 track free | no net above M7, 1,426 of 1,426 reserved tracks obstructed | met |
| static IR drop per rail, from the bump points | 3% | 1.97% worst rail | met |
| hold buffers | < 10% of cell area | 4.1% (6,287) | met |
| latency, last sample read to last combine write | 290 cycles | 47 cycles (RTL, node set 9) | met |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | met |
| approved cell list, SLVT share | no instance off the list, SLVT <= 32% | 0 off the list, SLVT 3.2% of logic cells | met |
| size | 51,000 instances planned | 59,521 cells after synthesis, 22,002 of them registers | above the plan, as in every release |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules; the DRC deck's default draw of 112 of 560 windows) | met |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.6% and 99.1%; 29 of 30, 20 of 20 | met |

The cells' power by unit on the same window, from `make power_breakdown`. Release 1.1's
column is the sign-off command's power check alone on release 1.1's routed layout, with the
locked window (`runs/16_record.rst`). Release 1.2's is run 16, whose layout run 17 rebuilt:

| unit | release 1.1 (mW) | release 1.2 (mW) |
|---|---|---|
| tree delay lines, four lanes | 14.00 | 5.64 |
| clock tree buffers | 11.78 | 9.05 |
| tree butterflies and outputs | 7.24 | 6.69 |
| fetch | 5.99 | 3.80 |
| weights, correlators, code select | 7.09 | 7.07 |
| combiner | 3.05 | 1.25 |
| sample banks | 1.86 | 0.79 |
| hold buffers | 0.69 | 0.62 |
| clock gates | 0.02 | 0.35 |
| other units and ports | 3.36 | 3.36 |
| cells | 55.08 | 38.61 |
| SRAMs (`macro_power_mw`, fixed figures and their models' clock energy) | 85.85 | 85.84 |

For the top, the ports and outline are release 1.1's, but the south edge's pins lie 36.0 um
further west and the `sym_` pins 2.112 um further north, and the timing views and top SDCs
are new (integration notes, Release 1.2). Release 1.2 is **signed off**.

## Release 1.1 (ECO 1)

Release 1.1 answers a new packet type 5, the interval status query, with the four status
counts since the previous interval report (interface specification, Reports). It was made
as a functional ECO on release 1.0's routed layout and signed off in release run 12
(`runs/12_release.rst`), a clean-checkout `make signoff SIGNOFF_FLAGS=--release` of commit
d411b29:

    SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rake_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ECO added 402 cells and moved none, with setup +29.9 ps at SS, hold +9.7 ps at FF and a
static drop of 2.13%. Run 11 (`runs/11_eco1.rst`) gives its change list and its own targets.
The main line now carries its function in the RTL, bench and cases.

## Release 1.0

Release 1.0 is commit 8f32592. Its figures come from release run 10
(`runs/10_release.rst`): a clean checkout of that commit with an empty build folder and an
empty `HOME` ran `make signoff SIGNOFF_FLAGS=--release` in one pass of 19 minutes at 8
threads, then `make handoff` and `make timing_record`. The sign-off command ended
`SIGNOFF PASS` under its release bars, with `signoff/pending` empty, and every check of the
project's own passed on the same layout. Run 12 built the same layout again from release
1.1's commit and passed it again. SRAM timing and power rest on typical-only views, so those
figures are estimates, in every release.

| target | limit | measured | status |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.06 GHz (0.943 ns) | worst setup slack +29.9 ps over both modes and corners | met |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.7 ps worst (FF) | met |
| sample clock, asynchronous | 122.88 MHz | met, crossings listed and checked | met |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,730 to 2,731 flops, one lockup latch; shift through every chain passes, also with either clock 3 ns late | met |
| port budgets and skew at port registers | per interface | sdc and clocks checks pass; port registers within 7.7 ps of the mean | met |
| a buffer at every port | sign-off's electrical check | every signal port buffered | met |
| outline: die area | at most 56,100 um2 (goal) | 53,909 um2 (273.9 x 196.8 um) | met |
| outline: shape and starting utilization | 1.4:1, 50% | 1.391:1; 52.0% at the floorplan, 56.0% placed (check: 47 to 57%), 57.4% routed | met |
| signal layers, reserved M7 tracks | M1 to M7, every third M7 track free | no net above M7, 1,426 of 1,426 reserved tracks obstructed | met |
| supply layers | as the implementation plan gives | M1 and M2 rails, M5 and M6 straps (10.0% and 14.2% of their tracks), thin M7 straps (14.2% of the free M7 tracks), M8 and M9 mesh | met |
| static IR drop per rail, from the bump points | 3% | 2.07% VDD, 2.13% VSS | met |
| hold buffers | < 10% of cell area | 3.5% (5,870, none on an SRAM output) | met |
| latency, last sample read to last combine write | 290 cycles | 47 cycles (measured on the RTL, node set 9) | met |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | met |
| approved cell list, SLVT share | no instance off the list, SLVT <= 32% | 0 off the list, SLVT 3.7% of logic cells | met |
| size | 51,000 instances planned, 102,000 cells ceiling | 69,130 cells after synthesis (36% above the plan) | within the ceiling |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules); DRC see below | met |
| coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.6% and 99.1%; 29 of 30, 20 of 20 (a second draw: 26 of 30, 18 of 20) | met |

On ASAP7 the sign-off command's DRC deck checks 112 of the die's 560 windows of 10 um in
each draw, a fifth of the die. The release run used the default draw. Draws 2, 3, 4 and 5
(`signoff run signoff/rake_slice.toml --only drc --seed N`) ran on the same layout and each
passed. How many distinct windows the five draws covered together was not counted.

The worst setup paths are ripple-carry adder chains in the update unit, the weight units and
the tree (24 cell stages, 843 ps of the period); `runs/10_release.rst` gives the worst paths
of each group, the hold endpoints and the clock tree, with what to try first for margin.

Release 1.0 is **signed off**.

## Open items

These stay open, each listed with its reason in the verification guide or the integration
notes:

- mutant survivors that no test reaches at the ports: 22 in the default draw of every
  release; in the second draw (`--seed 2`) release 1.0's six, and for release 1.2 also 19
  (`test_mode` stuck at 0 at one delay line gate's test enable, which only the shift mode
  shows), so that draw caught 25 of 30 on release 1.2's RTL, one below the bar of 26 that
  release 1.0's draw met (run 17); 23 can come back when its proof is cut off;
- release 1.2's clock gates bring mutants that cost only power and that no run at the ports
  can catch (a gate tied open, an enable widened, the operation and beat queue guards, which
  no run reaches, removed, `test_mode` tied low at a gate); a draw that lands on one leaves
  it alive;
- the scan checks simulate shifting only, with an ideal tree inside each clock domain;
- the hand-off timing views and the plain top-level SDCs are checked against flat timing at
  every signal port, not at a real top; the two reset ports and `scan_in[0]` end on bounds
  that ignore clock latency, so their views read up to 199 ps optimistic and the check only
  bounds them, and in the shift mode 12 scan ports have no flat path to compare with; there
  are no TT views, and the top SDCs' outputs are optimistic at the corner where they do not
  bind;
- the 1.2288 GHz grade is met with +11.1 ps of setup at SS, on the `sym_tready` input; the
  equivalence of RTL and netlist rests for one of 68,209 compare points
  (`g_lane[3].u_lane.u_weight.z_i[16]`) on 20,000 random cycles instead of a proof, as the
  sign-off command notes;
- a stall bound that holds with about 5 cycles to spare and cannot be a bench run, and the
  model's stream rate below the RTL's at node set 9;
- no run checks an overrun or drop at the exact cycle from its source to the report (the
  report sender's unit testbench covers the cycle rule), and the 16-bit interval counts
  saturate only in that testbench;
- reset_core's report cut by the core reset is optional in its case, since the locked
  testbench drops a cut packet, so a sender that presented nothing until the reset would also
  pass; a core reset that cuts a report while `rpt_tready` is high, and a query that arrives
  during the context sweep after a sample reset, are not covered;
- the four-state reset check on a layout netlist does not judge `scan_out`, which follows
  chain flops without reset there.

RTL changes after the freeze at commit 0df6c02 each name their reason in the commit: efdd3b5
(a failing bench check), 56c8a1b (design review DR-13 and DR-14), ECO 1's function rolled
into the RTL (8ac8adc) and release 1.2's clock gates (the merge 6620acf, with the plan's
Power section). Release 1.3 changed no RTL.

## Using the repository

The sign-off command `signoff` must be installed on the machine; it judges the design and
is configured in `signoff/`. The synthesis, layout, simulation and equivalence tools and the
way the build calls them are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: the fast grade's design file and SDC checked against their generator, model self-tests and latency, the bench cases of both grades checked against their generator, ECO 2's cases of both grades checked against their generator and for every event of the rule (`make eco2_cases_check`), every unit testbench (`make units`), the two bench runs beyond the sign-off command's twelve at both grades, `signoff run --only lock,design,bench,coverage,mutants` for both configurations, the flow through global placement with its checks and each floorplan rule shown failing once, equivalence of the placed netlist, and the early sign-off of the placed layout at both grades |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make final` | the layout to a routed, filled GDS |
| `make eco` | the repair round on the routed layout, from the router's database, then the final GDS |
| `make signoff` | everything from a clean checkout: the layout to GDS with its repair round, the sign-off command on both grades' configurations and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews `runs/signoff.csv`, and `SIGNOFF_FAST_FLAGS` sets the 1.2288 GHz grade's flags apart |
| `make power_breakdown` | the cells' power by unit from the last sign-off run's power report |
| `make handoff` | the hand-off views from the final layout (GDS, DEF, netlist, LEF, timing views of each grade and of shift, SPEF, the block's and the top's constraints of each grade, pin order, cell list) in `build/handoff/`, and their checks at every signal port |
| `make timing_classes` | each endpoint's worst path grouped by unit, macro, clock gate and port, at 813.8 ps by default (`CLASS_STAGE`, `CLASS_SDC`, `CLASS_MARGIN`) |
| `scripts/speed_grade.py` | writes the 1.2288 GHz grade's design file and functional SDC from the 1.06 GHz ones; `--check` compares |
| `make timing_record` | the worst paths by group, hold endpoints, hold buffers and clock arrivals of the final layout, with the last sign-off run's parasitics |
| `scripts/run_bench.sh [RUN]` | the top-level testbench outside the sign-off command; `--period 0.8138 --cases tests/cases_1228` runs the 1.2288 GHz grade's cases |
| `scripts/check_reset_x.sh` | four-state simulation from reset: no control output unknown, on the RTL or (`--def`) a layout's netlist |
| `scripts/check_latency.sh` | lane latency from the last sample read to the last combine write, limit 290 cycles; `--period` and `--cases` as for the bench |
| `scripts/check_scan.sh` | shifts a pattern through the eight scan chains of the layout netlist, with `--skew` between the clocks |

The documents are in `doc/`: the specification, the interface specification, the
implementation plan, the design review, integration notes and the verification guide
(`doc/verification.rst`, with the bench runs, the checks and the mutant results). Run records
are in `runs/`.
