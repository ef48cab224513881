01: the macros' clock pins on the register tree
===============================================

What ran
--------

``make cts`` on the scan netlist (21,838 scan flops in eight chains, one lockup latch), with
the tree built from LVT buffers (BUFx4, BUFx8, BUFx12f, root BUFx16f), no inverters,
``-max_skew 20`` and clock wires estimated as M5. The SRAMs' clock pins were taken off the
clock net before the tree and put back after it, and timing was then repaired at SS and FF.

In the first try each of the 18 macro clock pins was put straight onto the nearest leaf net
of the register tree. The tree itself was good, but the macros came out late::

    core_clk  266.2  network latency g_lane[3].u_lane.u_weight.ii_low[5]$_DFF_P_/CLK
              391.0  network latency g_lane[2].u_lane.u_tree.u_tree_mem.u_ram/rclk
     -118.2  hold skew (target g_lane[0].u_lane.u_tree.u_tree_mem.u_ram/wclk)
    [INFO RSZ-0046] Found 2763 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6103 hold buffers.

Diagnosis
---------

A macro clock pin is 25 fF in the macros' Liberty, as much as about 50 register clock pins.
On a leaf that already drives some 20 registers it slowed that leaf buffer's edge, so the
macro (and the registers on the same leaf) were clocked 100 to 125 ps after the rest of the
tree. Every SRAM input then needed that much more hold, which is where most of the first
try's 6,618 hold buffers went (the worst end was the tree memory's ``wdata_in[63]``).

Fix
---

Each macro clock pin now gets a BUFx8 of its own, driven from the trunk net that feeds the
nearest leaf buffer (``flow/hooks/cts_repair.tcl``), so it sees one leaf stage like the
registers around it. The first try also failed once on re-reading the SDC after the tree:
the tie cells that the layout adds beside the reset synchronizers are named after them
(``u_core_reset.stage1_n$_DFF_PN0__4011``), so ``set_disable_timing`` on
``*stage1_n*`` reached cells without a ``RESETN`` pin. The functional SDC now filters that
list by ``ref_name``.

========================================  ===========  ==========
Figure (SS, estimated wires)              Leaf nets    Own buffer
========================================  ===========  ==========
Macro clock latency, latest               391.0 ps     314.5 ps
Register insertion, mean                  about 280 ps 292.6 ps
Macros from the register mean, farthest   about 100 ps 9.8 ps
Hold buffers after the tree               6,618        4,141
Setup WNS after repair                    +0.5 ps      +20.5 ps
========================================  ===========  ==========

Not checked here: routed timing, which run 02 reports.
