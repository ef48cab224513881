# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Two antennas' samples land in circular
sample buffers; four correlator lanes read each finger at its delay, descramble with the
user's long code, weight by the conjugate channel estimate and run the OVSF tree from SF4 to
SF256; a combiner sums the lanes and streams soft symbols to the decoder, for up to 128 users
of eight finger-paths. The block, `rake_slice`, is closed flat in ASAP7 at 1.06 GHz on the
fab's approved cell list, with 14 SRAM macros.

<img src="runs/rake_slice_eco1_routed.png" alt="routed layout of rake_slice, release 1.1" width="480">

## Releases

| release | what it is | commit | run | sign-off |
|---|---|---|---|---|
| 1.1 | release 1.0 with ECO 1, the interval status query (packet type 5), made on the released layout | d411b29 | run 12 (`runs/12_release.rst`) | `SIGNOFF PASS` under the release bars, for both its configurations |
| 1.0 | the slice as first signed off | 8f32592 | run 10 (`runs/10_release.rst`), and again in run 12 | `SIGNOFF PASS` under the release bars |

## Release 1.1 (ECO 1)

Release 1.1 answers a new packet type 5, the interval status query, with the four status
counts since the previous interval report (interface specification, Reports). Everything
else at the ports is as in release 1.0. It was made as a functional ECO on release 1.0's
routed layout: the release's RTL and scripts are unchanged, the RTL and bench changes are
patches in `eco/` that make applies to a copy, and `eco/eco1_layout.tcl` adds the change's
cells to the released database in free sites, moving none. The layout is the one in the
picture above. Its figures come from release run 12, one clean-checkout `make signoff
SIGNOFF_FLAGS=--release` of commit d411b29 (41 minutes at 8 threads) that rebuilt release
1.0 and the ECO and ran both configurations:

    SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rake_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry `release: true`, `signoff/pending` is empty, the equivalence checker
proved the ECO's routed netlist equal to the patched RTL, and every own check passed on both
layouts. Later commits change only documents. Release 1.1 is **signed off**.

| ECO 1's own target | bound | measured |
|---|---|---|
| cells moved | 0 | 0 |
| cells removed | 0 | 0 (452 fill cells taken from under new cells, 286 put into the gaps left, counted apart) |
| cells added | 402, the gate patch's 51 registers and 351 gates | 402 |
| nets rerouted | 897, from the joined nets in the implementation plan | 737 |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged, the 51 new registers on leaf nets excepted | 0 changes |
| new registers on the scan chains | chain lengths within 2% | 2,730 to 2,751 |
| equivalence | the routed netlist equal to the patched RTL | the sign-off command against the patched synthesis (21,898 registers), and the equivalence checker against the patched RTL |

Every limit of release 1.0 holds on the ECO's layout, with release 1.0's figures unless the
table says otherwise: setup +29.9 ps at SS and hold +9.7 ps at FF, the worst of both modes (the new
paths have 112 ps or more of setup slack at SS and 26 ps or more of hold slack at FF), static
drop 2.07% VDD and 2.13% VSS, power 137.0 mW (136.9), 0 cells off the list and SLVT 3.7%,
hold buffers 3.5%, no signal above M7 and every reserved M7 track free, die 53,909 um2,
`FIGURE block_cycles 260`, coverage of the patched RTL 99.6% and 99.1%, and mutants of the
patched RTL 29 of 30 and 20 of 20 (a second draw 26 of 30 and 18 of 20). Run 11
(`runs/11_eco1.rst`) gives the change list, the layers touched, timing before and after and
the new paths' slack.

## Release 1.0

Release 1.0 is commit 8f32592. Its figures come from release run 10
(`runs/10_release.rst`): a clean checkout of that commit with an empty build folder and an
empty `HOME` ran `make signoff SIGNOFF_FLAGS=--release` in one pass of 19 minutes at 8
threads, then `make handoff` and `make timing_record`. The sign-off command ended
`SIGNOFF PASS` under its release bars, with `signoff/pending` empty, and every check of the
project's own passed on the same layout. Later commits leave its RTL and layout scripts as
they are, and run 12 built the same layout and passed it again. SRAM timing and power rest on
typical-only views, so those figures are estimates, for both releases.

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

Release 1.0 is **signed off**. These stay open for both releases, each listed with its
reason in the verification guide or the integration notes:

- mutant survivors that no test reaches at the ports: 22 in the default draw, and 0, 20, 21,
  24, 91 and 108 in the second draw (`--seed 2`), which meets its bar of 26 with nothing to
  spare; 23 can come back when its proof is cut off;
- the scan checks simulate shifting only, with an ideal tree inside each clock domain;
- the hand-off timing views and the plain top-level SDCs are checked against flat timing at
  11 ports, not at a real top; there are no scan-mode or TT views, and the top SDCs' outputs
  are optimistic at the corner where they do not bind;
- a stall bound that holds with about 5 cycles to spare and cannot be a bench run, and the
  model's stream rate below the RTL's at node set 9;
- for release 1.1: no run checks an overrun or drop at the exact cycle from its source to the
  report (the report sender's unit testbench covers the cycle rule), the 16-bit interval
  counts saturate only in that testbench, and no run covers a report cut by a core reset or
  an interval query meeting a sample reset;
- the four-state reset check on a layout netlist does not judge `scan_out`, which follows
  chain flops without reset there.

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
| `make ci` | the test command: model self-tests and latency, the two bench runs beyond the sign-off command's twelve, `signoff run --only lock,design,bench,coverage,mutants`, ECO 1's lock, design and bench on the patched copy with its model self-tests and control unit testbenches, the flow through global placement with its checks and each floorplan rule shown failing once, equivalence of the placed netlist, and the early sign-off of the placed layout |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make final` | the layout to a routed, filled GDS |
| `make signoff` | everything from a clean checkout: release 1.0 to GDS with its repair stage, the sign-off command and the project's own checks, then ECO 1 on that layout, its sign-off configuration, its equivalence check and own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | the hand-off views from the final layouts (GDS, DEF, netlist, LEF, timing views, SPEF, the block's and the top's constraints, pin order, cell list) and their checks, release 1.0's in `build/handoff/` and release 1.1's in `build/handoff/eco1/` |
| `make eco1_src`, `eco1_bench`, `eco1_units` | the patched copy of the sources, its bench runs and its control unit testbenches |
| `make eco1_layout`, `eco1_checks`, `eco1_paths` | ECO 1 on the released layout, its own checks, and the slack of its new paths |
| `make timing_record` | the worst paths by group, hold endpoints, hold buffers and clock arrivals of the final layout, with the last sign-off run's parasitics |
| `scripts/run_bench.sh [RUN]` | the top-level testbench outside the sign-off command |
| `scripts/check_reset_x.sh` | four-state simulation from reset: no control output unknown, on the RTL or (`--def`) a layout's netlist |
| `scripts/check_latency.sh` | lane latency from the last sample read to the last combine write, limit 290 cycles |
| `scripts/check_scan.sh` | shifts a pattern through the eight scan chains of the layout netlist, with `--skew` between the clocks |

The documents are in `doc/`: the specification, the interface specification, the
implementation plan, the design review, integration notes and the verification guide
(`doc/verification.rst`, with the bench runs, the checks and the mutant results). Run records
are in `runs/`.
