# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Four correlator lanes despread the eight
finger-paths of up to 128 users from two antennas through the OVSF tree (SF4 to SF256), and a
combiner streams soft symbols to the decoder. The block, `rake_slice`, is closed flat in ASAP7
on the fab's approved cell list, with 2,185 spare cells and 14 SRAM macros. One layout is
signed off at two speed grades, 1.06 GHz and 1.2288 GHz. Two derivatives share its RTL and
flow, each with its own outline and cell name, signed off at 1.06 GHz only: `rake_slice_l2`
for small cells (two lanes, 64 users, eight SRAMs) and `rake_slice_l8` for macro cells (eight
lanes, 256 users, 27 SRAMs). One library holds all three blocks (`make library_check`).
Release 1.8 mends two defects of the RTL that the blocks share, lays the four-lane and
two-lane blocks out again from the mended sources, and adds the eight-lane derivative.

<img src="runs/rake_slice_routed.png" alt="routed layout of rake_slice, runs 50 and 53" width="480">

## Results

The four-lane columns are release run 53 and the two-lane column the same run, on layouts
byte for byte those of runs 50 and 51. The eight-lane column is release run 55, on run 54's
layout. Every column is the sign-off command under the release bars, from an empty build
folder in a fresh clone. The SRAMs' timing and power rest on typical-only views, so those
figures are estimates.

| target | limit | 1.06 GHz | 1.2288 GHz | `rake_slice_l2` | `rake_slice_l8` |
|---|---|---|---|---|---|
| sign-off command | `SIGNOFF PASS` under the release bars | pass, 29 checks | pass, 29 checks | pass, 29 checks | pass, 29 checks |
| setup at SS 0.63 V 100 C, both modes | slack >= 0, period 0.943 and 0.8138 ns | +94.9 ps | +16.5 ps | +49.7 ps | +14.4 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.3 ps (FF) | +10.3 ps (FF) | +6.8 ps (FF) | +10.2 ps (FF) |
| cells' power, workload's rounds, TT | 46.8 mW (1.06 GHz only), derivatives none set | 39.23 mW | 44.10 mW | 21.44 mW | 76.70 mW |
| total power, SRAMs' share | estimate | 125.06 mW, SRAMs 85.83 mW | 138.08 mW, SRAMs 93.98 mW | 68.59 mW, SRAMs 47.15 mW | 243.90 mW, SRAMs 167.20 mW |
| static IR drop, worst rail | 3% | 1.96% | 2.24% | 1.46% | 1.59% |
| port budgets | the top's, scan ports half a period | met | met | met | met |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | `FIGURE block_cycles 260` | 260 over 256 passes | 260 over 256 passes |
| lane latency | 290 cycles | 47 cycles | 47 cycles | 46 cycles | 44 cycles |
| line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% | 99.1%, 98.6% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| die area, pins, utilization | at most 56,100 um2 (two-lane 32,600 um2, eight-lane none locked), pins as in each block's pin table, placed 47% to 57% | 53,909 um2, 227 pins in place, 56.8% | the same layout | 31,323 um2, 227 pins in place, 56.3% | 103,493 um2, 227 pins in place, 55.8% |
| cells after synthesis | two-lane planned at 62,000, eight-lane at 182,000 | 58,743 | the same netlist | 36,878 and 8 SRAMs | 108,242 and 27 SRAMs |
| cell list, SLVT share | none off the approved list, SLVT at most 32% | 0 off, SLVT 4.8% | the same layout | 0 off, SLVT 2.2% | 0 off, SLVT 6.5% |
| hold buffers | under 10% of cell area | 3.9% (6,155) | the same layout | 4.5% (4,150) | 3.6% (10,528) |
| spare cells | a cluster per free 25 um tile, a second near the stream ports | 2,185 instances in clusters of 19 | the same layout | 1,425 instances | 3,211 instances |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,753 to 2,754 flops, shift passes | the same layout | 1,666 to 1,667 flops, shift passes | 5,120 to 5,121 flops, shift passes |
| DRC, LVS, routing, layers | clean, M1 to M7, every third M7 track free | met | met | met | met; global route 1 track over on one edge |
| hand-off views | every signal port within 10 ps of flat timing; one library holds the blocks | 5,328 port checks, worst -4.15 ps | the same views | 3,556 port checks, worst -4.46 ps | 3,556 port checks, worst -7.13 ps; library check passes |

## What is closed and what is open

All three blocks are signed off under the release bars with every own check, and their views
pass the library check together: the four-lane block at both grades and the two-lane
derivative in release run 53, the eight-lane derivative in release run 55. Nothing is pending.
The main open items:

- The 1.2288 GHz grade has +16.5 ps of setup at SS, at the `pkt_tvalid` input into the packet
  receiver.
- The combine buffer's write enable stuck at 1 (mutant 22; 21 and 24 on the derivatives)
  survives every default draw, since no port sees it.
- The hand-off views are checked against flat timing at every signal port, not at a real top.
  The eight-lane views' worst difference, -7.13 ps, is the nearest of the three to the 10 ps
  bound.
- The two-lane derivative's worst hold slack is +6.8 ps. Only `make l2_design_check` and
  `make l8_design_check`, outside the sign-off command, count the lanes that were built.
- The eight-lane derivative has no outline or power goal among its locked limits; the plan
  gives its frozen outline. Its flow's global route ends 1 track over on one edge, at the pin
  face of a sample buffer, which detailed routing clears. Only full_load among its twelve
  sign-off runs catches mutant 8, through the parity of its second round's start.

The [release notes](doc/release_notes.rst) list every open item of the blocks, and the
verification guide and integration notes give the reasons.

## Where the figures come from

The four-lane and two-lane figures are release run 53's, at commit d04be97, equal to runs 50
and 51. The eight-lane figures are run 54's (commit ab98997) and release run 55's (commit
2b39aaf), which built the same layout; run 55's clone built it at 7accc00 and was moved to
2b39aaf, which adds only the recorded figures and pictures, before its sign-off. Later commits change documents, run records and the eight-lane
placed picture only. Each block's placed, routed and congestion pictures (`runs/rake_slice_*.png`) are in
`runs/`, with the [run records](runs/README.rst). Earlier releases' own figures are in the
release notes.

## Building and testing

The project needs the sign-off command `signoff`, configured in `signoff/`. The synthesis,
layout, simulation and equivalence tools, their versions and the way the build calls them are
described in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run), which installs
numpy and make when missing and runs the test command:

    make ci NUM_CORES=8

CI runs three chains, one for each block, and took 14 min 47 s in a fresh clone at commit
1007989. [Building and checking](doc/commands.rst) lists what each chain runs
and every make target. The specifications, plan, design review, integration notes,
verification guide and release notes are in `doc/`.

## Releases

Each release rebuilds from its commit in a fresh clone with an empty build folder.
[Building and checking](doc/commands.rst) gives how long each release run took.

| release | commit | release run | rebuild |
|---|---|---|---|
| 1.8 | d04be97, 2b39aaf | [run 53](runs/53_release_four_two.rst), [run 55](runs/55_release_l8.rst) | `git checkout d04be97 && make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, `make signoff_l2 SIGNOFF_FLAGS=--release` and `make l2_handoff`; `git checkout 2b39aaf && make signoff_l8 SIGNOFF_FLAGS=--release`, then `make l8_handoff` and `make library_check` with the other two blocks' views |
| 1.7 | 11b1223 | [run 43](runs/43_release.rst) | `git checkout 11b1223 && make signoff_l2 SIGNOFF_FLAGS=--release`, then `make l2_handoff`; with `make signoff_eco2 SIGNOFF_FLAGS=--release` and `make eco2_handoff`, `make library_check` |
| 1.6 | c455681 | [run 38](runs/38_release.rst) | `git checkout c455681 && make signoff_l2 SIGNOFF_FLAGS=--release`, then `make l2_handoff` |
| 1.5 | 85e1eeb | [run 28](runs/28_release.rst) | `git checkout 85e1eeb && make signoff_eco2 SIGNOFF_FLAGS=--release`, then `make eco2_handoff` |
| 1.4 | 867dd31 | [run 26](runs/26_release.rst) | `git checkout 867dd31 && make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.3 | e9850b7 | [run 24](runs/24_release.rst) | `git checkout e9850b7 && make final && make eco && make handoff` |
| 1.2 | 513671c | [run 17](runs/17_release.rst) | `git checkout 513671c && make final && make eco && make handoff` |
| 1.1 | d411b29 | [run 12](runs/12_release.rst) | `git checkout d411b29 && make final && make eco && make eco1_layout` |
| 1.0 | 8f32592 | [run 10](runs/10_release.rst), again in run 12 | `git checkout 8f32592 && make final && make eco` |

Release 1.8 has two release runs: the four-lane and two-lane blocks at d04be97, and the
eight-lane derivative at 2b39aaf, whose commits since d04be97 change no command of the other
two blocks' sign-off and hand-off targets (`make -n` compared in empty build folders). Releases
1.6 and 1.7 are the two-lane derivative alone; at their commits `make signoff_eco2
SIGNOFF_FLAGS=--release` also rebuilds releases 1.4 and 1.5. Release 1.5's command rebuilds
release 1.4 and applies ECO 2. At d411b29 and 8f32592, run `make eco` once only. The sign-off
command's lock check fails at every release's own commit once a later limits file is locked
(now the eight-lane derivative's), so the sign-off of releases 1.4 to 1.7 stands on their
release runs.

The head builds all three blocks from the mended RTL, which holds ECO 2's change, so it no longer
builds the released layouts. ECO 2's make files, scripts and RTL patch stay in `eco/`, and the
digest checks of the rebuilt releases in `flow/released.mk`, outside the build and CI. They run
at commit dec65ea, the last commit whose make files include them: there `make signoff_eco2
SIGNOFF_FLAGS=--release`, `make eco2_handoff`, `make check_released`, `make signoff_l2` and
`make check_released_l2` rebuild releases 1.4, 1.5 and 1.7 and compare them with the released
digests. Runs 44 and 48 did so at earlier commits whose build files dec65ea keeps unchanged.
