# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Four correlator lanes despread the eight
finger-paths of up to 128 users from two antennas through the OVSF tree (SF4 to SF256), and a
combiner streams soft symbols to the decoder. The block, `rake_slice`, is closed flat in ASAP7
on the fab's approved cell list, with 59,243 cells after synthesis, 2,166 spare cells and 14
SRAM macros. One layout is signed off at two speed grades, 1.06 GHz and 1.2288 GHz. A
two-lane derivative for small cells, `rake_slice_l2` (64 users, eight SRAMs, its own outline),
is at its first full pass.

<img src="runs/rake_slice_eco2_routed.png" alt="routed layout of rake_slice, release 1.5" width="480">

## Results: the four-lane block

Releases 1.5 and 1.4 are the four-lane block's signed-off state, and the derivative changes
neither: their routed layouts rebuild from the head of the repository byte for byte
(`make check_released`, run 31). Release 1.5 is release 1.4's layout with ECO 2, symmetric
soft symbols, made in the metal and via layers alone: an I or Q value of -32,768 in a symbol
beat leaves as -32,767. Release 1.4 added 114 clusters of spare cells (2,166 instances) to
release 1.3's layout, and ECO 2 wires 38 of those spares. Both releases are signed off at both grades, release 1.4 by release run 26
and release 1.5 by release run 28, and nothing is pending. The figures are release
1.5's, from release run 28 (commit 85e1eeb), and release 1.4's are in the
[release notes](doc/release_notes.rst). The SRAMs' timing and power rest on typical-only
views, so those figures are estimates.

| target | limit | 1.06 GHz | 1.2288 GHz |
|---|---|---|---|
| sign-off command, release bars | `SIGNOFF PASS` | pass, 30 checks | pass, 30 checks |
| metal-only change | no cell added, moved or removed; base layers, pins, outline and clock tree frozen | 0, 0, 0; frozen | 0, 0, 0; frozen |
| rerouted nets | at most 160 (implementation plan, ECO 2) | 114 | 114 |
| setup at SS 0.63 V 100 C, both modes | slack >= 0, period 0.943 and 0.8138 ns | +80.7 ps | +14.5 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.8 ps (FF) | +9.8 ps (FF) |
| cells' power, workload's rounds, TT | 46.8 mW (1.06 GHz only) | 39.05 mW | 43.89 mW |
| total power, SRAMs' share | estimate | 124.89 mW, SRAMs 85.84 mW | 137.88 mW, SRAMs 94.00 mW |
| static IR drop, worst rail | 3% | 1.85% | 2.08% |
| port budgets | the top's, scan ports half a period | met, scan 470 ps | met, scan 407 ps |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | `FIGURE block_cycles 260` |
| lane latency | 290 cycles | 47 cycles | 47 cycles |
| line and branch coverage, patched RTL | 90% | 99.6%, 99.1% | 99.6%, 99.1% |
| mutants, all and control, patched RTL | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| die area, pins | at most 56,100 um2, pins as in `flow/pin_positions.tsv` | 53,909 um2, 227 pins in place | 53,909 um2, 227 pins in place |
| cell list, SLVT share | none off the approved list, SLVT at most 32% | 0 off, SLVT 6.6% | 0 off, SLVT 6.6% |
| hold buffers | under 10% of cell area | 3.4% (5,388) | 3.4% (5,388) |
| spare cells | a cluster per free 25 um tile, a second near the stream ports | 114 clusters, 2,166 instances, 38 wired by ECO 2 | the same layout |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,749 to 2,750 flops, shift passes | 2,749 to 2,750 flops, shift passes |
| DRC, LVS, routing, layers | clean, M1 to M7, every third M7 track free | met | met |

## Results: the two-lane derivative

`rake_slice_l2` is the slice at `LANES = 2` with release 1.5's function, for 1.06 GHz only: 64 users, eight SRAMs, the same ports and formats, and a die of 208.656 x 150.120 um
worked out from its own netlist at 50% starting utilization and 1.4 to 1. Its sources are
release 1.4's RTL with ECO 2's patch and `LANES` at 2, written by `make l2_src`. It is at its
first full pass (run 30, `make signoff_l2` at commit b5e52ae) and its RTL is frozen; its
closure and hand-off follow once its outline goal is among its limits. Its pictures:
[placed](runs/rake_slice_l2_placed.png), [routed](runs/rake_slice_l2_routed.png) and
[congestion](runs/rake_slice_l2_congestion.png).

Run 30's sign-off run passed 28 checks and failed one class, `record`, because
`runs/signoff.csv` had no row for the derivative yet. `signoff run --record` on the same
layout (commit d417f00) then gave `SIGNOFF PASS rake_slice_l2` with 28 checks passed and
wrote that row. Run 32 rebuilt the derivative from a clean checkout of commit e68fcc4 in a bare
environment, byte for byte, and the command passed it with that record: `SIGNOFF PASS
rake_slice_l2: 29 passed`. The figures are run 30's, which run 32 repeated.

| target | limit | run 30 |
|---|---|---|
| setup at SS 0.63 V 100 C, both modes | slack >= 0, period 0.943 ns | +36.5 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.3 ps (FF) |
| cells' power, workload's rounds, TT | no goal yet | 21.57 mW; total 68.71 mW, SRAMs 47.15 mW |
| static IR drop, worst rail | 3% | 1.36% |
| finger-block throughput, over 256 passes | 260 cycles | `FIGURE block_cycles 260` |
| lane latency | 290 cycles | 46 cycles |
| line and branch coverage | 90% | 99.6%, 99.1% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 |
| cells after synthesis | planned 62,000 | 36,727 and 8 SRAMs (estimates: plan 43,000, requirements 31,000) |
| die, utilization | no goal yet; placed 47% to 57% | 31,323 um2; 54.2% placed, 56.1% routed |
| cell list, SLVT share, hold buffers | SLVT at most 32%, hold under 10% | 0 off, 2.0%, 4.4% |
| spare cells, scan chains | release 1.4's rules; eight within 2% | 71 clusters (1,349 instances); 1,662 to 1,663 flops |
| DRC, LVS, routing, layers | clean, M1 to M7, every third M7 track free | met |

## Open items

The [release notes](doc/release_notes.rst) list every open item of the four-lane block, and
the verification guide and integration notes give the reasons. The main ones:

- The 1.2288 GHz grade has +14.5 ps of setup at SS, on the `scan_in[0]` bound into the
  sample FIFO's entry at the head of chain 0.
- Mutant 22 survives every default draw (as survivor 21 on the derivative), since no port sees
  it; the second draw (`--seed 2`) caught 25 of 30 on release 1.2's RTL and was not run on ECO
  2's or the derivative's sources. Clock gate mutants that cost only power cannot be caught at
  the ports.
- ECO 2's cases reach the rails in one crafted round, with sums that are multiples of 4, so a
  rule that also mapped `16'h8002` would pass them.
- The hand-off views are checked against flat timing at every signal port, not at a real top;
  the reset ports and `scan_in[0]` are only bounded (up to 282.1 ps optimistic), 12 shift scan
  ports have no flat path, and there are no TT views.
- One of 68,209 equivalence compare points rests on 20,000 random cycles instead of a proof,
  and the DRC draws check 112 of 560 windows (four-lane) and 68 of 336 (derivative).
- The derivative's hand-off views (run 36) come from its first full pass and are not a release.
  They bound the same three ports (up to 219.6 ps optimistic), and 10 shift scan ports have no
  flat path. Its hold margin is +7.3 ps (`smp_tdata` into the sample FIFO). The four-lane RTL
  passes its workload with `FIGURE block_cycles 130`, so only `make l2_design_check`, outside
  the sign-off command, shows that two lanes were built. Its stall drops in `stall_mid_packet`
  and `stall_drain` lie outside the twelve sign-off runs, and no kept run stalls a node set 9
  block within 100 cycles of a claim.

## Building and testing

The project needs the sign-off command `signoff`, configured in `signoff/`. The synthesis,
layout, simulation and equivalence tools, their versions and the way the build calls them are
described in [tools/README.rst](tools/README.rst).

CI runs [.ci/run](.ci/run), which installs numpy and make when missing and runs the test
command, `make ci NUM_CORES=8`. It runs two chains side by side, the four-lane block's and the
derivative's, and for each configuration these checks:

| configuration | what CI runs |
|---|---|
| `rake_slice` (1.06 GHz) | the sign-off command's lock, design, bench, coverage and mutants; placement with the floorplan and spare checks and their mutations, equivalence of the placed netlist, early sign-off |
| `rake_slice_1228` | lock, design, bench, coverage and mutants; early sign-off of the same placement |
| `rake_slice_eco2` | lock, design, bench, coverage and mutants on ECO 2's patched RTL and cases |
| `rake_slice_eco2_1228` | lock, design, bench and coverage |
| `rake_slice_l2` | lock, design, bench, coverage and mutants on the derivative's sources and cases; its cases against the generator and its two bench runs beyond the twelve; placement with the floorplan, memory list, pin table and spare checks and their mutations; the structure check of its sources and netlist |

Beside those, CI checks the generated files against their generators, runs the model's
self-tests, the unit testbenches and the two bench runs beyond the sign-off command's twelve.

| command | what it does |
|---|---|
| `make ci` | the checks in the table above |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make final` | the layout to a routed, filled GDS |
| `make eco` | the repair round on the router's database, then the final GDS |
| `make signoff` | the layout, the sign-off command at both grades and the project's own checks, from a clean checkout. `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews `runs/signoff.csv`, and `SIGNOFF_FAST_FLAGS` sets the fast grade's flags apart |
| `make handoff` | the hand-off views in `build/handoff/`, checked at every signal port |
| `make check_spares` | the spare cell rules on the placed layout (`check_layout` runs them on the routed one) |
| `make signoff_eco2` | release 1.4's layout with its repair round, ECO 2 on it in metal, the patched RTL and its synthesis, the sign-off command on both ECO configurations and the own checks of the ECO's layout; `SIGNOFF_FLAGS` as for `make signoff` |
| `make eco2_handoff` | the hand-off views of the ECO's layout in `build/handoff/eco2/`, checked as above |
| `make check_released` | the rebuilt routed DEFs of releases 1.4 and 1.5 against the released ones' SHA-256 (`check_released_fault` shows it failing) |
| `make l2_place` | the derivative's synthesis, floorplan and global placement (`l2_place_checks` adds its checks) |
| `make signoff_l2` | the derivative's layout with its repair rounds and own checks, the sign-off command on `rake_slice_l2`, and the own checks of its sources and cases |
| `make l2_handoff` | the derivative's hand-off views in `build/handoff/l2/`, checked as `make handoff` checks the four-lane views (`l2_handoff_fault` shows the check failing) |
| `make eco2_paths` | the slack of the worst path through each spare gate that ECO 2 uses, with the last ECO sign-off run's parasitics |
| `make power_breakdown` | the cells' power by unit, from the last sign-off run |
| `make timing_classes` | worst paths grouped by unit, macro, clock gate and port, at 813.8 ps by default (`CLASS_STAGE`, `CLASS_SDC`, `CLASS_MARGIN`) |
| `make timing_record` | the final layout's worst paths, hold endpoints, hold buffers and clock arrivals |

The scripts in `scripts/` run single checks outside the sign-off command: `run_bench.sh [RUN]`
(the testbench, `--period 0.8138 --cases tests/cases_1228` for the fast grade),
`check_latency.sh`, `check_reset_x.sh` (`--def` for a layout's netlist), `check_scan.sh`
(`--skew`) and `speed_grade.py`, which writes the fast grade's design file and SDC (`--check`
compares).

The specifications, plan, design review, integration notes, verification guide and release
notes are in `doc/`, and the run records in [runs/](runs/README.rst).

## Releases

Each release rebuilds from its commit in a fresh clone with an empty build folder.

| release | commit | release run | rebuild |
|---|---|---|---|
| 1.5 | 85e1eeb | [run 28](runs/28_release.rst) | `git checkout 85e1eeb && make signoff_eco2 SIGNOFF_FLAGS=--release`, then `make eco2_handoff` |
| 1.4 | 867dd31 | [run 26](runs/26_release.rst) | `git checkout 867dd31 && make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.3 | e9850b7 | [run 24](runs/24_release.rst) | `git checkout e9850b7 && make final && make eco && make handoff` |
| 1.2 | 513671c | [run 17](runs/17_release.rst) | `git checkout 513671c && make final && make eco && make handoff` |
| 1.1 | d411b29 | [run 12](runs/12_release.rst) | `git checkout d411b29 && make final && make eco && make eco1_layout` |
| 1.0 | 8f32592 | [run 10](runs/10_release.rst), again in run 12 | `git checkout 8f32592 && make final && make eco` |

Release 1.5 is release 1.4's layout with ECO 2: its command rebuilds release 1.4 and applies
the ECO, and release 1.4's command at 867dd31 still rebuilds release 1.4 alone. At d411b29 and
8f32592, run `make eco` once only, since the repair round there starts from whatever the
routed database holds. The sign-off command's lock check now expects release 1.1's testbench,
release 1.2's power goal, the 1.2288 GHz grade's limits, the fast grade's workload case and
the ECO 2 configurations' limits, so it fails at 1.3's commit and older ones, and their
sign-off stands on their release runs.
