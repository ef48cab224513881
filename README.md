# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Four correlator lanes despread the eight
finger-paths of up to 128 users from two antennas through the OVSF tree (SF4 to SF256), and a
combiner streams soft symbols to the decoder. The block, `rake_slice`, is closed flat in ASAP7
on the fab's approved cell list, with 2,166 spare cells and 14 SRAM macros. One layout is
signed off at two speed grades, 1.06 GHz and 1.2288 GHz. Release 1.6 adds a two-lane
derivative for small cells, `rake_slice_l2` (64 users, eight SRAMs, its own outline), signed
off at 1.06 GHz only: the slice at `LANES = 2` with release 1.5's function. Release 1.7 hands
it off under its own cell name in every view, so that one library can hold both blocks
(`make library_check`). Release 1.8, in progress, adds an eight-lane
derivative for macro cells, `rake_slice_l8` (256 users, 27 SRAMs, its own outline), now at its
RTL freeze and first full pass, not yet signed off.

<img src="runs/rake_slice_eco2_routed.png" alt="routed layout of rake_slice, release 1.5" width="480">

## Results

The four-lane columns are release 1.5 from release run 28, and the derivative's column is
release 1.7 from release run 43. The SRAMs' timing and power rest on typical-only views, so
those figures are estimates.

| target | limit | 1.06 GHz | 1.2288 GHz | `rake_slice_l2` |
|---|---|---|---|---|
| sign-off command | `SIGNOFF PASS` under the release bars | pass, 30 checks | pass, 30 checks | pass, 29 checks |
| ECO 2 in metal | nothing added, moved or removed, base layers frozen, at most 160 rerouted nets | 0, 0, 0, frozen, 114 nets | 0, 0, 0, frozen, 114 nets | not applicable |
| setup at SS 0.63 V 100 C, both modes | slack >= 0, period 0.943 and 0.8138 ns | +80.7 ps | +14.5 ps | +38.4 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.8 ps (FF) | +9.8 ps (FF) | +10.6 ps (FF) |
| cells' power, workload's rounds, TT | 46.8 mW (1.06 GHz only), derivative none set | 39.05 mW | 43.89 mW | 21.67 mW |
| total power, SRAMs' share | estimate | 124.89 mW, SRAMs 85.84 mW | 137.88 mW, SRAMs 94.00 mW | 68.82 mW, SRAMs 47.15 mW |
| static IR drop, worst rail | 3% | 1.85% | 2.08% | 1.45% |
| port budgets | the top's, scan ports half a period | met, scan 470 ps | met, scan 407 ps | met |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | `FIGURE block_cycles 260` | `FIGURE block_cycles 260` over 256 passes |
| lane latency | 290 cycles | 47 cycles | 47 cycles | 46 cycles |
| line and branch coverage, patched RTL | 90% | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% |
| mutants, all and control, patched RTL | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| die area, pins, utilization | at most 56,100 um2 (derivative 32,600 um2), pins as in each block's pin table, placed 47% to 57% | 53,909 um2, 227 pins in place | 53,909 um2, 227 pins in place | 31,323 um2, pins as in its table, 56.1% routed |
| cells after synthesis | derivative planned at 62,000 | 59,243 (release 1.4's netlist) | the same netlist | 36,727 and 8 SRAMs (estimates: plan 43,000, requirements 31,000) |
| cell list, SLVT share | none off the approved list, SLVT at most 32% | 0 off, SLVT 6.6% | 0 off, SLVT 6.6% | 0 off, SLVT 2.8% |
| hold buffers | under 10% of cell area | 3.4% (5,388) | 3.4% (5,388) | 4.4% (4,017) |
| spare cells | a cluster per free 25 um tile, a second near the stream ports | 114 clusters, 2,166 instances, 38 wired by ECO 2 | the same layout | 73 clusters (1,387 instances) |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,749 to 2,750 flops, shift passes | 2,749 to 2,750 flops, shift passes | 1,662 to 1,663 flops, shift passes |
| DRC, LVS, routing, layers | clean, M1 to M7, every third M7 track free | met | met | met |
| hand-off views | every signal port within 10 ps of flat timing; one library holds both blocks | 5,248 port checks (5,328 with release 1.7's scan shift check) | the same views | 3,556 port checks; library check passes |

### The eight-lane derivative, first full pass

`rake_slice_l8` at its RTL freeze, from run 47 (commit e0e278f): `make signoff_l8` built the
layout and ran the sign-off command, which ended `SIGNOFF FAIL`, 28 checks passed and one
failed, the record, since the new configuration has no recorded figures yet. Every own check
passed. No outline or power goal is locked yet.

| figure | limit | run 47 |
|---|---|---|
| setup at SS / hold at FF | slack >= 0 | +33.2 ps / +9.8 ps |
| power, TT | none set | 244.28 mW, cells 77.08 mW, SRAMs' estimate 167.20 mW |
| static IR drop | 3% | 1.59% |
| `FIGURE block_cycles`, latency | 260, 290 cycles | 260 over 256 passes, 44 cycles |
| coverage; mutants, all and control | 90%; 26 of 30, 14 of 20 | 99.1%, 98.6%; 28 of 30, 20 of 20 |
| cells after synthesis | planned 182,000 | 106,976 and 27 SRAMs (estimates 104,000 and 91,000) |
| die, utilization | goal at freeze | 103,493 um2 (379.890 x 272.430 um), 55.8% routed |
| SLVT, hold buffers, scan | 32%, 10%, chains within 2% | 5.1%, 3.7%, 8 chains of 5,050 to 5,051 |
| DRC, LVS, routing | clean | met; global route overflowed by 134 tracks before detailed routing cleared it |

## What is closed and what is open

Releases 1.5 and 1.7 are the signed-off state, unchanged: the four-lane block with ECO 2 at
both grades, and the two-lane derivative under its own name, both under the release bars
(release run 43). The head rebuilds releases 1.4, 1.5 and 1.7 byte for byte, layouts and
hand-off views (runs 44 and 48). Nothing is pending. The main open items:

- The 1.2288 GHz grade has +14.5 ps of setup at SS, on the `scan_in[0]` bound into the
  sample FIFO's entry at the head of chain 0.
- Mutant 22 (21 on the derivative) survives every default draw, since no port sees it.
- The hand-off views are checked against flat timing at every signal port, not at a real top.
  Release 1.5's scan shift top SDC is 5 to 6 ps off the block's constraints; release 1.7's
  rules write it corrected, and the four-lane block's other views are unchanged.
- The two-lane derivative's worst hold slack is +10.6 ps, and only `make l2_design_check`,
  outside the sign-off command, counts the lanes that were built.
- The eight-lane derivative is not signed off: its record row, outline goal, hand-off views
  and library check are still to come, its flow's global route overflows in the band where the
  sample words cross the die, and mutants 8 and 24 survive.

The [release notes](doc/release_notes.rst) list every open item of both blocks, and the
verification guide and integration notes give the reasons.

## Where the figures come from

The four-lane figures are release 1.5's, from release run 28 (commit 85e1eeb), and release
1.4's are in the release notes. The derivative's are release 1.7's, from release run 43
(commit 11b1223), which also rebuilt releases 1.4 and 1.5 byte for byte and signed both off
again under the release bars. The eight-lane figures are run 47's (commit e0e278f). Each
derivative's placed, routed and congestion pictures (`runs/rake_slice_l2_*.png`,
`runs/rake_slice_l8_*.png`) are in `runs/`, with the [run records](runs/README.rst).

## Building and testing

The project needs the sign-off command `signoff`, configured in `signoff/`. The synthesis,
layout, simulation and equivalence tools, their versions and the way the build calls them are
described in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run), which installs
numpy and make when missing and runs the test command:

    make ci NUM_CORES=8

CI runs three chains, one for each block, and took 42 min 8 s at commit 2fd79e9 with a
sign-off run beside it. [Building and checking](doc/commands.rst) lists what each chain runs
and every make target. The specifications, plan, design review, integration notes,
verification guide and release notes are in `doc/`.

## Releases

Each release rebuilds from its commit in a fresh clone with an empty build folder.
[Building and checking](doc/commands.rst) gives how long each release run took.

| release | commit | release run | rebuild |
|---|---|---|---|
| 1.7 | 11b1223 | [run 43](runs/43_release.rst) | `git checkout 11b1223 && make signoff_l2 SIGNOFF_FLAGS=--release`, then `make l2_handoff`; with `make signoff_eco2 SIGNOFF_FLAGS=--release` and `make eco2_handoff`, `make library_check` |
| 1.6 | c455681 | [run 38](runs/38_release.rst) | `git checkout c455681 && make signoff_l2 SIGNOFF_FLAGS=--release`, then `make l2_handoff` |
| 1.5 | 85e1eeb | [run 28](runs/28_release.rst) | `git checkout 85e1eeb && make signoff_eco2 SIGNOFF_FLAGS=--release`, then `make eco2_handoff` |
| 1.4 | 867dd31 | [run 26](runs/26_release.rst) | `git checkout 867dd31 && make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.3 | e9850b7 | [run 24](runs/24_release.rst) | `git checkout e9850b7 && make final && make eco && make handoff` |
| 1.2 | 513671c | [run 17](runs/17_release.rst) | `git checkout 513671c && make final && make eco && make handoff` |
| 1.1 | d411b29 | [run 12](runs/12_release.rst) | `git checkout d411b29 && make final && make eco && make eco1_layout` |
| 1.0 | 8f32592 | [run 10](runs/10_release.rst), again in run 12 | `git checkout 8f32592 && make final && make eco` |

Releases 1.6 and 1.7 are the two-lane derivative alone; at their commits `make signoff_eco2
SIGNOFF_FLAGS=--release` also rebuilds releases 1.4 and 1.5. Release 1.5's command rebuilds
release 1.4 and applies ECO 2. At d411b29 and 8f32592, run `make eco` once only. The sign-off
command's lock check fails at every release's own commit once a later limits file is locked
(now the eight-lane derivative's), so the sign-off of releases 1.4 to 1.7 stands on their
release runs. The head rebuilds them and signs them off again: `make signoff_eco2
SIGNOFF_FLAGS=--release` and `make signoff_l2 SIGNOFF_FLAGS=--release`, with the digest checks
of their layouts and views.
