# Marigold-RAKE

Marigold-RAKE is the WCDMA uplink OVSF code-tree despreader and multicode rake slice of a
base-station baseband SoC, one per sector-carrier. Two antennas' samples land in circular
sample buffers; four correlator lanes read each finger at its delay, descramble with the
user's long code, weight by the conjugate channel estimate and run the OVSF tree from SF4 to
SF256; a combiner sums the lanes and streams soft symbols to the decoder, for up to 128 users
of eight finger-paths. The block, `rake_slice`, is closed flat in ASAP7 at 1.06 GHz on the
fab's approved cell list, with 14 SRAM macros.

![placed layout](runs/rake_slice_placed.png)

## Targets and results

STATUS_TABLE

## Using the repository

The sign-off command `signoff` must be installed on the machine; it judges the design and
is configured in `signoff/`. The synthesis, layout, simulation and equivalence tools and the
way the build calls them are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests and latency, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, equivalence of the placed netlist, and the early sign-off of the placed layout |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make final` | the layout to a routed, filled GDS |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `scripts/run_bench.sh [RUN]` | the top-level testbench outside the sign-off command |
| `scripts/check_reset_x.sh` | four-state simulation from reset: no control output unknown |
| `scripts/check_latency.sh` | lane latency from the last sample read to the last combine write, limit 290 cycles |
| `scripts/check_scan.sh` | shifts a pattern through the eight scan chains of the layout netlist |

The documents are in `doc/`: the specification, the interface specification, the
implementation plan, the design review, integration notes and the verification guide
(`doc/verification.rst`, with the bench runs, the checks and the mutant results). Run records
are in `runs/`.
