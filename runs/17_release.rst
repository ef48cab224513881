Run 17: release 1.2
===================

Release 1.2 is commit 513671c. A fresh clone of that commit, with an empty build folder, an
empty ``HOME`` and a bare environment, ran ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` in one pass of 22 minutes: synthesis to GDS with one repair round, the sign-off
command on ``signoff/rake_slice.toml`` under the release bars, and the project's own checks.
The make target ended with exit status 0.

The verdict line::

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report carries ``release: true``, the record check passed (17 of 17 figures within 2% of
``runs/signoff.csv``, which run 16 wrote), and ``signoff/pending`` is empty. The goals check
read::

   bench_block_cycles  260 (at most 260)
   die_area_um2        53909 (at most 56100)
   cell_power_mw       38.61 (at most 46.8)

The routed DEF (SHA-256 4a4a5ae6...) is byte for byte that of the working build of run 16.
Every own check passed: the cell list (0 off the list, SLVT 3.2%, hold buffers 6,287 or
4.1%), the floorplan rules and chains (2,749 to 2,750 flops, one lockup latch), the latency
check (47 cycles), the four-state reset check, the scan shift through every chain plain and
with either clock 3 ns late, and the bypassed lockup latch caught (1,405 of 2,816 bits wrong).
``make handoff`` then ran in the same clone and its checks passed.

==============================  ===============  ===============
figure                          release 1.1      release 1.2
==============================  ===============  ===============
cells' power, rounds            55.08 mW         38.61 mW
power, rounds                   140.93 mW        124.45 mW
macros' power, rounds           85.85 mW         85.84 mW
clock, sequential (mW)          11.80, 33.94     9.40, 20.68
combinational, leakage (mW)     9.35, 1.86       8.53, 1.86
setup slack, SS                 +29.9 ps         +23.4 ps
hold slack, FF                  +9.7 ps          +10.3 ps
static drop, worse rail         2.13%            1.97%
cells after synthesis           69,156           59,521
registers, clock gates          21,898, 31       22,002, 155
cell area                       13,591 um2       12,958 um2
hold buffers                    5,870 (3.5%)     6,287 (4.1%)
wire length                     491,050 um       474,160 um
chains                          2,730 to 2,751   2,749 to 2,750
coverage, lines and branches    99.6%, 99.1%     99.6%, 99.1%
mutants, all and control        29/30, 20/20     29/30, 20/20
==============================  ===============  ===============

Release 1.1's power figures are its layout's on the locked window (run 16's record), the rest
its release run's. The breakdown by unit is in the README and the implementation plan
(Power, Measured). The one mutant survivor of the default draw is 22, as in every release.

The second mutant draw (``signoff run signoff/rake_slice.toml --only mutants --seed 2``, in
the working build on the same RTL) caught 25 of 30 and 18 of 20, one below the bar of 26 that
release 1.0's draw met. The survivors are release 1.0's (0, 21, 23, 25, 91 and 109 in this
numbering, with the reasons in the verification guide) and a new one, 19: ``test_mode``
stuck at 0 at the test enable of a tree line's gate, which leaves the function untouched and
only stops that group's clock in the shift mode. No run at the ports can see it, since the
specification gives no function with ``test_mode`` high. It stays listed.

Not run here: ``make timing_record``, and the DRC deck's other draws.
