Run 50: the four-lane block of the mended RTL under the release bars
====================================================================

``make signoff SIGNOFF_FLAGS="--release -j 8" NUM_CORES=8`` ran at commit a25979d in the
working checkout, with an empty build folder on a new machine. It built the layout from the
sources (synthesis, floorplan, scan, tree, routing, the repair rounds, GDS), ran the sign-off
command at 1.06 GHz and then at 1.2288 GHz under the release bars, and then the own checks. It
took 50 min 21 s, while a CI run shared the machine for the first 15 minutes. The routed DEF
has the SHA-256 e5376354e567…. Every recorded figure equals run 49's, from which
``runs/signoff.csv`` was written (the record check, 17 of 17 at each grade).

The command ended::

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ========================  ==========================
figure                            1.06 GHz                  1.2288 GHz
================================  ========================  ==========================
setup at SS, worst of both modes  +94.9 ps, ``scan_in[0]``  +16.5 ps, ``pkt_tvalid``
                                  into the sample FIFO      into the packet receiver's
                                                            ``tail_data[14]``
hold at FF                        +10.3 ps,                 +10.3 ps
                                  ``u_ctx.round_block[1]``
                                  into the long-code unit
power on the workload, TT         125.06 mW: cells          138.08 mW: cells 44.10 mW,
                                  39.23 mW, SRAMs'          SRAMs' estimate 93.98 mW
                                  estimate 85.83 mW
static IR drop, worse rail        1.96%                     2.24%
clock latency, skew, port skew    263.3 ps, 21.4 ps,        the same
                                  9.0 ps at SS
coverage, lines and branches      99.6%, 99.1%              99.6%, 99.1%
mutants, all and control          29 of 30, 20 of 20        29 of 30, 20 of 20
                                  (survivor 22)             (survivor 22)
bench, ``FIGURE block_cycles``    16 of 16 items, 260       16 of 16 items, 260
cells after synthesis             58,743 (22,034            the same netlist
                                  registers)
cell area, utilization            13,247 um2, 56.8%         the same layout
wire length                       486,276 um                the same layout
DRC                               0 on 112 of 560           the same
                                  windows; 77,506 markers
                                  in 14 stock rules
LVS, routing, equivalence,        pass                      pass
gate sims
================================  ========================  ==========================

The power run counts its activity from 34,400 ns, the locked workload's window, which starts
three ``core_clk`` cycles before the workload's first round on the mended RTL.

The own checks all passed: the cell list (0 off the list), SLVT 4.8% of the logic cells, hold
buffers 3.9% of the cell area (6,155), the floorplan and its 227 pins, the spare cell rules
(2,185 spare instances in clusters of 19), eight scan chains of 2,753 and 2,754 flops shifting
plain and with either clock 3 ns late, the bypassed lockup latch caught, four-state reset on
the sources and the netlist, the latency check at both grades (worst 47 cycles, node set 9,
against 290), and the cases against the generator.

``make handoff NUM_CORES=4`` then wrote the 20 views into ``build/handoff/`` and compared 5,328
port checks with flat timing, every one within its bound. The longest clock tree paths of the
views are 297.2 ps at SS and 186.4 ps at FF.

Not run: the second mutant draw and other DRC draws.
