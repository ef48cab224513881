# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Four correlator lanes despread the eight
finger-paths of up to 128 users from two antennas through the OVSF tree (SF4 to SF256), and a
combiner streams soft symbols to the decoder. The block, `rake_slice`, is closed flat in ASAP7
on the fab's approved cell list, with 2,185 spare cells and 14 SRAM macros. One layout is
signed off at two speed grades, 1.06 GHz and 1.2288 GHz. The two-lane derivative for small
cells, `rake_slice_l2` (64 users, eight SRAMs, its own outline and cell name), is signed off at
1.06 GHz only, and one library holds both blocks (`make library_check`). Release 1.8, in
progress, mends two defects of the RTL that the blocks share, lays both blocks out again from
the mended sources, and adds an eight-lane derivative for macro cells, `rake_slice_l8` (256
users, 27 SRAMs), which is not yet signed off.

<img src="runs/rake_slice_routed.png" alt="routed layout of rake_slice, run 50" width="480">

## Results

The four-lane columns are run 50 and the derivative's column run 51, both the sign-off command
under the release bars on layouts of the mended RTL built from an empty folder at commit
a25979d. The SRAMs' timing and power rest on typical-only views, so those figures are
estimates.

| target | limit | 1.06 GHz | 1.2288 GHz | `rake_slice_l2` |
|---|---|---|---|---|
| sign-off command | `SIGNOFF PASS` under the release bars | pass, 29 checks | pass, 29 checks | pass, 29 checks |
| setup at SS 0.63 V 100 C, both modes | slack >= 0, period 0.943 and 0.8138 ns | +94.9 ps | +16.5 ps | +49.7 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.3 ps (FF) | +10.3 ps (FF) | +6.8 ps (FF) |
| cells' power, workload's rounds, TT | 46.8 mW (1.06 GHz only), derivative none set | 39.23 mW | 44.10 mW | 21.44 mW |
| total power, SRAMs' share | estimate | 125.06 mW, SRAMs 85.83 mW | 138.08 mW, SRAMs 93.98 mW | 68.59 mW, SRAMs 47.15 mW |
| static IR drop, worst rail | 3% | 1.96% | 2.24% | 1.46% |
| port budgets | the top's, scan ports half a period | met | met | met |
| finger-block throughput | 260 cycles | `FIGURE block_cycles 260` | `FIGURE block_cycles 260` | `FIGURE block_cycles 260` over 256 passes |
| lane latency | 290 cycles | 47 cycles | 47 cycles | 46 cycles |
| line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| die area, pins, utilization | at most 56,100 um2 (derivative 32,600 um2), pins as in each block's pin table, placed 47% to 57% | 53,909 um2, 227 pins in place, 56.8% | the same layout | 31,323 um2, 227 pins in place, 56.3% |
| cells after synthesis | derivative planned at 62,000 | 58,743 | the same netlist | 36,878 and 8 SRAMs |
| cell list, SLVT share | none off the approved list, SLVT at most 32% | 0 off, SLVT 4.8% | the same layout | 0 off, SLVT 2.2% |
| hold buffers | under 10% of cell area | 3.9% (6,155) | the same layout | 4.5% (4,150) |
| spare cells | a cluster per free 25 um tile, a second near the stream ports | 2,185 instances in clusters of 19 | the same layout | 1,425 instances |
| scan shift, eight chains | 100 MHz, lengths within 2% | 2,753 to 2,754 flops, shift passes | the same layout | 1,666 to 1,667 flops, shift passes |
| DRC, LVS, routing, layers | clean, M1 to M7, every third M7 track free | met | met | met |
| hand-off views | every signal port within 10 ps of flat timing; one library holds both blocks | 5,328 port checks, worst -4.15 ps | the same views | 3,556 port checks, worst -4.46 ps; library check passes |

### The eight-lane derivative

`rake_slice_l8` on the mended sources, from run 52 (commit 6f37d7e): `make signoff_l8` built
the layout and ran the sign-off command, which ended `SIGNOFF FAIL`, 28 checks passed and one
failed, the record, since the derivative has no recorded figures yet. Every own check passed.
No outline or power goal is locked yet.

| figure | limit | run 52 |
|---|---|---|
| setup at SS / hold at FF | slack >= 0 | +12.2 ps / +6.6 ps |
| power, TT | none set | 244.15 mW, cells 76.94 mW, SRAMs' estimate 167.21 mW |
| static IR drop | 3% | 1.59% |
| `FIGURE block_cycles`, latency | 260, 290 cycles | 260 over 256 passes, 44 cycles |
| coverage; mutants, all and control | 90%; 26 of 30, 14 of 20 | 99.1%, 98.6%; 28 of 30, 20 of 20 |
| cells after synthesis | planned 182,000 | 107,431 and 27 SRAMs |
| die, utilization | goal not yet locked | 103,493 um2 (379.890 x 272.430 um), 55.8% routed |
| SLVT, hold buffers, scan | 32%, 10%, chains within 2% | 3.6%, 4.1%, 8 chains of 5,054 to 5,055 |
| DRC, LVS, routing, slew | clean, 320 ps | met; the flow's global route overflowed by 139 tracks before detailed routing cleared it |

## What is closed and what is open

The four-lane block at both grades and the two-lane derivative are signed off on layouts of
the mended RTL under the release bars, with every own check (runs 50 and 51), and their views
pass the library check together. Release 1.8 is not released yet: there has been no release
run from a clean checkout, and the eight-lane derivative is not signed off. Releases 1.5 and
1.7 are the last released state. Nothing is pending. The main open items:

- The 1.2288 GHz grade has +16.5 ps of setup at SS, at the `pkt_tvalid` input into the packet
  receiver.
- Mutant 22 (21 on the derivative) survives every default draw, since no port sees it.
- The hand-off views are checked against flat timing at every signal port, not at a real top.
- The two-lane derivative's worst hold slack is +6.8 ps, and only `make l2_design_check`,
  outside the sign-off command, counts the lanes that were built.
- The eight-lane derivative is not signed off: its record row, outline goal, hand-off views
  and library check are still to come, its flow's global route overflows in the band where the
  sample words cross the die, and mutants 8 and 24 survive. Its first layout of the mended
  sources failed the slew limit on a `test_mode` net, which a slew round in its repairs fixed
  (run 52).

The [release notes](doc/release_notes.rst) list every open item of the blocks, and the
verification guide and integration notes give the reasons.

## Where the figures come from

The four-lane figures are run 50's and the two-lane derivative's run 51's, from commit
a25979d. Later commits change documents, run records and the eight-lane derivative's repairs,
and the four-lane and two-lane repair commands expand as before. The eight-lane figures are
run 52's, from commit 6f37d7e. Each block's placed, routed and congestion pictures
(`runs/rake_slice_*.png`) are in `runs/`, with the [run records](runs/README.rst). Release 1.5's and 1.7's own figures are in the release
notes.

## Building and testing

The project needs the sign-off command `signoff`, configured in `signoff/`. The synthesis,
layout, simulation and equivalence tools, their versions and the way the build calls them are
described in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run), which installs
numpy and make when missing and runs the test command:

    make ci NUM_CORES=8

CI runs three chains, one for each block, and took 13 min 5 s in a fresh clone at commit
9b4fcf2. [Building and checking](doc/commands.rst) lists what each chain runs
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
release runs.

The head builds both blocks from the mended RTL, which holds ECO 2's change, so it no longer
builds the released layouts. ECO 2's make files, scripts and RTL patch stay in `eco/`, and the
digest checks of the rebuilt releases in `flow/released.mk`, outside the build and CI. They run
at commit dec65ea, the last commit whose make files include them: there `make signoff_eco2
SIGNOFF_FLAGS=--release`, `make eco2_handoff`, `make check_released`, `make signoff_l2` and
`make check_released_l2` rebuild releases 1.4, 1.5 and 1.7 and compare them with the released
digests. Runs 44 and 48 did so at earlier commits whose build files dec65ea keeps unchanged.
