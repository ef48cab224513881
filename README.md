# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Four correlator lanes despread the eight
finger-paths of up to 128 users from two antennas through the OVSF tree (SF4 to SF256), and a
combiner streams soft symbols to the decoder. The block, `rake_slice`, is closed flat in ASAP7
on the fab's approved cell list, with 59,243 cells after synthesis and 14 SRAM macros. One
layout is signed off at two speed grades, 1.06 GHz and 1.2288 GHz.

<img src="runs/rake_slice_routed.png" alt="routed layout of rake_slice" width="480">

## Results

Release 1.3 (commit e9850b7) meets every target at both grades on one layout, as measured in
[release run 24](runs/24_release.rst). The SRAMs' timing and power rest on typical-only views,
so those figures are estimates. Every release is described in the
[release notes](doc/release_notes.rst).

| target | limit | 1.06 GHz | 1.2288 GHz |
|---|---|---|---|
| sign-off command, release bars | `SIGNOFF PASS` | pass, 29 checks | pass, 29 checks |
| setup at SS 0.63 V 100 C, both modes | slack >= 0, period 0.943 and 0.8138 ns | +82.9 ps | +11.1 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.7 ps (FF) | +10.7 ps (FF) |
| cells' power, workload's rounds, TT | 46.8 mW (1.06 GHz only) | 39.20 mW | 44.07 mW |
| total power, SRAMs' share | estimate | 125.04 mW, SRAMs 85.85 mW | 138.07 mW, SRAMs 94.00 mW |
| static IR drop, worst rail | 3% | 1.98% | 2.26% |
| port budgets | the top's, scan ports half a period | met, scan 470 ps | met, scan 407 ps |
| port registers from the mean arrival | 5% of the period | 6.8 ps | 6.8 ps |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | `FIGURE block_cycles 260` |
| lane latency | 290 cycles | 47 cycles | 47 cycles |
| line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 99.1% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| die area, pins | at most 56,100 um2, pins as in `flow/pin_positions.tsv` | 53,909 um2, 227 pins in place | 53,909 um2, 227 pins in place |
| cell list, SLVT share | none off the approved list, SLVT at most 32% | 0 off, SLVT 4.2% | 0 off, SLVT 4.2% |
| hold buffers | under 10% of cell area | 4.0% (6,236) | 4.0% (6,236) |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,749 to 2,750 flops, shift passes | 2,749 to 2,750 flops, shift passes |
| DRC, LVS, routing, layers | clean, M1 to M7, every third M7 track free | met | met |

## Open items

The verification guide and integration notes give the reasons.

- Mutant 22 survives the default draw in every release, and 23 can come back when its proof is
  cut off. The second draw (`--seed 2`) on release 1.2's RTL, which release 1.3 keeps, caught
  25 of 30, one below the bar of 26 (run 17), leaving release 1.0's six and 19 (`test_mode`
  stuck at 0 at a delay line gate's test enable, seen only in shift).
- Clock gate mutants that cost only power (a gate tied open, an enable widened, the operation
  and beat queue guards removed, `test_mode` tied low at a gate) cannot be caught at the
  ports, so a draw that lands on one leaves it alive.
- The scan checks simulate shifting only, with an ideal tree per clock domain.
- The hand-off views and top-level SDCs are checked against flat timing at every signal port,
  not at a real top. The reset ports and `scan_in[0]` end on bounds that ignore clock latency,
  so the views read them up to 282.7 ps optimistic (`core_rst_n` at SS, hand-off checks of run
  23 and release run 24), and the check only bounds them. In shift, 12 scan ports have no flat
  path. There are no TT views, and the top SDCs' outputs are optimistic at the corner where
  they do not bind.
- The 1.2288 GHz grade has +11.1 ps of setup at SS, at the `sym_tready` input.
- One of 68,209 equivalence compare points (`g_lane[3].u_lane.u_weight.z_i[16]`) rests on
  20,000 random cycles instead of a proof.
- A stall bound holds with about 5 cycles to spare and cannot be a bench run, and the model
  streams slower than the RTL at node set 9.
- No run checks an overrun or drop at the exact cycle from source to report (the report
  sender's unit testbench covers the cycle rule), and the 16-bit interval counts saturate only
  in that testbench.
- The report that reset_core's core reset cuts is optional, since the locked testbench drops a
  cut packet, so a sender that presented nothing until the reset would pass too. A core reset
  that cuts a report while `rpt_tready` is high, and a query during the context sweep after a
  sample reset, are not covered.
- The four-state reset check on a layout netlist does not judge `scan_out`, which follows
  chain flops without reset there.
- A DRC draw checks 112 of the die's 560 windows. Release run 24 ran the default DRC and
  mutant draws only.

## Building and testing

The project needs the sign-off command `signoff`, configured in `signoff/`. The synthesis,
layout, simulation and equivalence tools, their versions and the way the build calls them are
described in [tools/README.rst](tools/README.rst).

CI runs [.ci/run](.ci/run), which installs numpy and make when missing and runs the test
command, `make ci NUM_CORES=8`.

| command | what it does |
|---|---|
| `make ci` | generated files checked against their generators (ECO 2's cases too, with every event of the rule), model self-tests, unit testbenches (`make units`), two more bench runs, the sign-off command's lock, design, bench, coverage and mutants checks at both grades, placement with its checks and their mutations, equivalence and early sign-off |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make final` | the layout to a routed, filled GDS |
| `make eco` | the repair round on the router's database, then the final GDS |
| `make signoff` | the layout, the sign-off command at both grades and the project's own checks, from a clean checkout. `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews `runs/signoff.csv`, and `SIGNOFF_FAST_FLAGS` sets the fast grade's flags apart |
| `make handoff` | the hand-off views in `build/handoff/`, checked at every signal port |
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
| 1.3 | e9850b7 | [run 24](runs/24_release.rst) | `git checkout e9850b7 && make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.2 | 513671c | [run 17](runs/17_release.rst) | `git checkout 513671c && make final && make eco && make handoff` |
| 1.1 | d411b29 | [run 12](runs/12_release.rst) | `git checkout d411b29 && make final && make eco && make eco1_layout` |
| 1.0 | 8f32592 | [run 10](runs/10_release.rst), again in run 12 | `git checkout 8f32592 && make final && make eco` |

At d411b29 and 8f32592, run `make eco` once only, since the repair round there starts from
whatever the routed database holds. The sign-off command's lock check now expects release
1.1's testbench, release 1.2's power goal and the 1.2288 GHz grade's limits, so it fails at
the older commits, and their sign-off stands on their release runs.
