Run 27: ECO 2 on release 1.4
============================

ECO 2 makes the symbol arm of the beat queue's entry select map -32,768 to -32,767
(implementation plan, ECO 2: symmetric soft symbols) in the metal and via layers of release
1.4's routed layout. ``eco/eco2_layout.tcl`` starts from release 1.4's final database, finds
each value's arm by query, wires a detector and the bit-0 fix in the nearest free spares,
frees the tied inputs that they use, removes the wires of every net whose pins changed and
routes those nets again. The router ended with no violation after three passes. This run
built release 1.4's layout from RTL with its repair round, applied the ECO, synthesized the
patched RTL as the equivalence reference, and ran ``make signoff_eco2 SIGNOFF_FLAGS=--record
NUM_CORES=8`` in 47 minutes::

   SIGNOFF PASS rake_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rake_slice_eco2_1228: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote both configurations' rows of ``runs/signoff.csv``. The frozen check found 0 changes in
the base layers, ports, pins, pin order, outline and clock tree against release 1.4's routed
DEF, and the goals read 0 cells added, moved and removed (and 0 resized) and 114 nets
rerouted against 160. The equivalence check proved the ECO's netlist equal to the patched
RTL's synthesis, and the RTL check matched it to the patched RTL, with the same one compare
point on random cycles as release 1.4 (``g_lane[3].u_lane.u_weight.z_i[16]``). The bench,
coverage, mutants and gate-level runs used ECO 2's cases of each grade, so the gate-level runs
of delay_window and overrun passed on the ECO's routed netlist. Every own check of
``make eco2_checks`` passed: cell list, floorplan and chains, the spare check with the 38
wired spares exempt from the tie rule, the scan shift plain, skewed and with the lockup latch
bypassed, and the four-state reset check on the patched RTL and on the ECO's netlist.

The ECO record (``build/eco2/layout/eco2_gates.tsv``) gives each gate, the spare that it took,
its place and its distance from its value's arm. Values 1 and 3 take bit 0 from QN at their
arm and use ten gates, values 0 and 2 take it true and use nine. The spares came from eight
clusters, both of each of tiles 09_02, 09_03, 09_04 and 10_02, within 22.0 um of the arms. The
114 rerouted nets are the 38 gate outputs, the 60 nets of bits 1 to 15, the 4 arm nets and 12
tie nets of those clusters. ``make eco2_paths``
timed the worst path through each gate with this run's parasitics at 813.8 ps, setup at SS
and hold at FF:

========  ==========================  ========  ========  ========  =========  ==========  =========
gate      spare                       cell      x (um)    y (um)    arm (um)   setup (ps)  hold (ps)
========  ==========================  ========  ========  ========  =========  ==========  =========
v0_t1     spare_09_02_a_and4x1_0      AND4x1    246.86    64.39     10.3       +445.1      +86.1
v0_u1     spare_09_02_a_nand3x1_0     NAND3x1   245.46    64.39     10.5       +400.6      +101.0
v0_u2     spare_09_02_a_nand2x1_1     NAND2x1   243.38    64.39     11.1       +408.1      +114.4
v0_u3     spare_09_02_a_nand2x1_0     NAND2x1   243.05    64.39     11.2       +402.3      +120.6
v0_t2     spare_09_02_a_and2x2_0      AND2x2    244.67    64.39     10.7       +424.4      +106.0
v0_t3     spare_09_02_a_nor3x1_0      NOR3x1    246.05    64.39     10.4       +400.6      +101.0
v0_z      spare_09_02_b_and4x1_0      AND4x1    246.86    63.59     11.1       +400.6      +86.1
v0_b15    spare_09_02_a_invx1_1       INVx1     244.43    64.39     10.7       +465.0      +90.4
v0_fix    spare_09_02_a_ao22x1_0      AO22x1    248.75    64.39     10.3       +400.6      +79.3
v1_t1     spare_10_02_a_and4x1_0      AND4x1    262.14    64.39     16.2       +397.3      +91.7
v1_u1     spare_09_02_b_nand3x1_0     NAND3x1   245.46    63.59     10.8       +367.0      +126.0
v1_u2     spare_10_02_a_nand2x1_0     NAND2x1   258.34    64.39     13.3       +361.1      +135.8
v1_u3     spare_10_02_a_nand2x1_1     NAND2x1   258.66    64.39     13.6       +351.1      +136.6
v1_t2     spare_10_02_a_and2x2_0      AND2x2    259.96    64.39     14.5       +386.5      +118.3
v1_t3     spare_09_02_b_nor3x1_0      NOR3x1    246.05    63.59     10.7       +351.1      +126.0
v1_z      spare_10_02_b_and4x1_0      AND4x1    262.14    63.59     16.7       +351.1      +91.7
v1_b15    spare_09_02_a_invx1_0       INVx1     244.27    64.39     10.5       +470.0      +85.8
v1_min_n  spare_09_02_b_nand2x1_1     NAND2x1   243.38    63.59     11.7       +351.1      +85.8
v1_fix_n  spare_09_02_b_and2x2_0      AND2x2    244.67    63.59     11.1       +351.1      +58.1
v2_t1     spare_09_03_a_and4x1_0      AND4x1    239.68    93.28     20.1       +410.6      +104.1
v2_u1     spare_09_03_a_nand3x1_0     NAND3x1   238.28    93.28     20.7       +375.9      +127.0
v2_u2     spare_09_03_a_nand2x1_1     NAND2x1   236.20    93.28     21.8       +373.6      +131.7
v2_u3     spare_09_03_a_nand2x1_0     NAND2x1   235.87    93.28     22.0       +374.6      +132.0
v2_t2     spare_09_03_a_and2x2_0      AND2x2    237.49    93.28     21.1       +392.3      +120.2
v2_t3     spare_09_03_a_nor3x1_0      NOR3x1    238.87    93.28     20.4       +373.6      +127.0
v2_z      spare_09_03_b_and4x1_0      AND4x1    239.68    94.09     20.8       +373.6      +104.1
v2_b15    spare_09_02_b_invx1_1       INVx1     244.43    63.59     12.3       +462.3      +93.4
v2_fix    spare_09_02_b_ao22x1_0      AO22x1    248.75    63.59     11.6       +373.6      +83.3
v3_t1     spare_09_04_a_and4x1_0      AND4x1    246.86    119.75    17.4       +378.8      +106.9
v3_u1     spare_09_03_b_nand3x1_0     NAND3x1   238.28    94.09     10.7       +338.5      +140.7
v3_u2     spare_09_03_b_nand2x1_1     NAND2x1   236.20    94.09     12.1       +333.8      +143.6
v3_u3     spare_09_03_b_nand2x1_0     NAND2x1   235.87    94.09     12.3       +333.1      +147.1
v3_t2     spare_09_03_b_and2x2_0      AND2x2    237.49    94.09     11.2       +359.2      +132.5
v3_t3     spare_09_03_b_nor3x1_0      NOR3x1    238.87    94.09     10.3       +333.1      +140.7
v3_z      spare_09_04_b_and4x1_0      AND4x1    246.86    120.56    18.2       +333.1      +106.9
v3_b15    spare_09_03_b_invx1_1       INVx1     237.25    94.09     11.4       +396.1      +117.1
v3_min_n  spare_09_04_a_nand2x1_1     NAND2x1   243.38    119.75    17.4       +333.1      +106.9
v3_fix_n  spare_09_04_a_and2x2_0      AND2x2    244.67    119.75    17.3       +333.1      +75.9
========  ==========================  ========  ========  ========  =========  ==========  =========

The worst path through a spare keeps +333.1 ps at 813.8 ps (+458.4 ps at 943 ps), from
``read_word[59]`` through value 3's fix into entry 1, and the least hold slack is +58.1 ps, so
no spare buffer was needed for hold or load. The slice's worst paths did not change.

==========================================  ==============  ==============
figure                                      release 1.4     ECO 2
==========================================  ==============  ==============
setup slack at SS, 943 ps                   +80.7 ps        +80.7 ps
setup slack at SS, 813.8 ps                 +14.5 ps        +14.5 ps
hold slack at FF                            +9.8 ps         +9.8 ps
cells' power at 1.06 GHz (goal 46.8 mW)     39.045 mW       39.049 mW
cells' power at 1.2288 GHz                  43.88 mW        43.89 mW
static drop at 1.06 GHz, 1.2288 GHz         1.85%, 2.08%    1.85%, 2.08%
wire length                                 489,978 um      491,060 um
cells after synthesis (reference)           59,243          58,812
==========================================  ==============  ==============

The patched RTL's synthesis has 431 fewer cells than release 1.4's, since the reference is
synthesized afresh. It serves only as the equivalence check's reference. The layout's cells are
release 1.4's.
