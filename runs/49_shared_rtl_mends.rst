Run 49: two mends of the shared RTL, and the four-lane block's new layout
=========================================================================

Two defects of the RTL that all three blocks share were mended (design review DR-53 and
DR-54):

- Setups that wait for the first round after a reset were late. The fetch of pass 0 went about
  four cycles after the round start, while the packet receiver was still taking the next
  setup's beats, so user 0's later finger setups for pass 0 were reported late with reason 6.
  The fetch of pass 0 now also waits while the receiver holds a command for the round's block,
  with a patience of 4 x (1 + ``LANES``) cycles and the round lead 7 cycles longer, so pass 0
  starts 20, 28 and 44 cycles after the round request at two, four and eight lanes (commit
  ad31e6a, which also folds ECO 2's combiner change into ``rtl/``).
- The round requested at block ``m`` carried block ``m``'s cell block index minus 3, which is
  block ``m - 3``'s only while no frame marker lies off the 150-block grid in between. Each
  block's index is now kept with its buffer quarter, in a four-entry table written at each
  block marker and read with the round's quarter (commit 6ff6974).

Bench runs that show each defect
--------------------------------

Five bench runs were added to the cases of every block (verification guide), and each was run
under the sign-off command's bench on the sources before the mends (those of commit dec65ea,
with the new cases), where each failed at the first wrong beat:

=========================  =====================  =====================  =====================  =====================
run                        four-lane, 1.06 GHz    four-lane, 1.2288 GHz  two-lane               eight-lane
=========================  =====================  =====================  =====================  =====================
frame_markers              ``sym_`` header,       ``sym_`` header,       ``sym_`` header,       ``sym_`` header,
                           cycle 118,178          cycle 135,156          cycle 129,097          cycle 112,739
first_round_setups         ``rpt_``, 36,513       ``rpt_``, 42,287       ``rpt_``, 36,513       passes (its sources
                                                                                                had the pass-0 rule)
first_round_smp_later      ``rpt_``, 36,962       ``rpt_``, 42,737       ``rpt_``, 36,962       passes
first_round_reset_smp      ``rpt_``, 112,120      ``rpt_``, 124,827      ``rpt_``, 120,758      passes
first_round_reset_core     ``rpt_``, 111,818      ``rpt_``, 124,527      ``rpt_``, 120,456      passes
=========================  =====================  =====================  =====================  =====================

On the mended sources all five pass on every block and grade, beside the twelve runs of the
sign-off command, in ``make bench_extra``, ``make l2_bench_extra`` and ``make l8_bench_extra``.
The unit testbenches of the scheduler, the sample ingress and the combiner were brought to the
mended rules in commit a25979d; the ingress testbench's markers five blocks apart fail on the
pre-mend rule (write 326: cell block 2 against 147).

The four-lane layout
--------------------

``make final eco NUM_CORES=8`` built the four-lane block from the mended sources in its
released outline, floorplan, pin table and settings, with the repair rounds that every layout
of the block gets and no ECO in metal. The flow's own timing of the final layout gave setup
+19.6 ps at SS under the 1.2288 GHz constraints and hold +10.2 ps at FF.

The sign-off command then ran on it at both grades with ``--record`` (commit e7ed96a). Both
runs passed every check except the lock, since the workload case had been written with the
pass-0 rule's timing, three cycles after the locked stimulus; commit 70f2df1 restored the
locked workload, and run 50 signs the same layout off with it. The sign-off command took 44
and 37 minutes.

================================  =================  =================
figure                            1.06 GHz           1.2288 GHz
================================  =================  =================
cells after synthesis             58,743             58,743
setup at SS                       +94.9 ps           +16.5 ps
hold at FF                        +10.3 ps           +10.3 ps
power on the workload, TT         125.06 mW          138.08 mW
wire length                       486,276 um         486,276 um
cell area                         13,247 um2         13,247 um2
================================  =================  =================

Against release 1.4's netlist, which release 1.5 kept with ECO 2 in metal, the synthesis has
500 cells fewer (58,743 against 59,243). Against release 1.5, setup is 14.2 ps better at 1.06
GHz and 2.0 ps better at 1.2288 GHz.
