First clock tree and global route
=================================

This run built the clock tree on the placement of run place_outline with the project's clock
stage, then routed globally with the flow's incremental repair. It decided the scan chain
reorder and the core size of the next pass.

Clock tree
----------

The macros' 16 clock pins were taken off the clock net, the tree was built for the flops and
the 56 clock gates, and each macro pin was then joined to the nearest leaf of the register tree::

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3029 sinks.
    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0100]  Leaf buffers 160
    [INFO CTS-0102]  Path depth 4 - 5
    Clock tree completion: u_regfile.g_bank\[0\].u_left.u_macro/wclk on clknet_leaf_135_clk_regs, driver 16.9 um away

With the constraints read again and the clocks propagated, setup was at -82.8 ps and hold at
-66.1 ps. Repair then closed setup to -5.9 ps and hold to +9.3 ps with 3,592 hold buffers::

    [INFO RSZ-0046] Found 2727 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3592 hold buffers.
    worst slack max -5.87
    tns max -6.45
    worst slack min 9.33

The project's checks on the clock-tree database read (slow corner, placement parasitics)::

    FAIL utilization: 49.01% of the 19588.1 um2 core (cells, taps and macros), target 47 +- 2 points
    PASS SLVT share: 8101 of 54072 standard cells are SLVT, 14.98%, limit 35%
    PASS hold-buffer area: 3592 cells named /^hold\d*/, 261.9 of 7635.8 um2 standard-cell area, 3.43%, limit 8%
    clock check: registers  5989 pins, latency  277.2 to  341.0 ps, mean  299.4, skew   63.8
    clock check: macros       16 pins, latency  311.8 to  366.0 ps, mean  330.6, skew   54.1
    FAIL insertion delay at ss: 366.0 ps, limit 300.0 ps (parasitics estimated)
    FAIL register skew at ss: 63.8 ps, limit 58.8 ps (parasitics estimated)

Two causes stood out. First, the hold buffers: tracing each one to its load showed 1,868 on
scan inputs directly and 492 more in strings of hold buffers, against 296 on flop data inputs
and 164 on macro inputs. Of the 5,973 shift hops, 2,214 joined two flops of one leaf net and
none of them needed a buffer, while 1,858 of the 3,759 hops between leaves needed 2,174 buffers.
The chains had been stitched by location before the tree existed. Second, the macros were
clocked 31 ps after the registers' mean, because the nearest leaf was often a late one.

Global route
------------

Global routing left no overflow, at 31% of the capacity of M2 to M7::

    M2              499012        202473           40.57%             0 /  0 /  0
    M3              672000        363466           54.09%             0 /  0 /  0
    Total          2898684        910858           31.42%             0 /  0 /  0

Setup on global-route parasitics started at -30.2 ps on the entry clock-gate enables and the
ready flops and was repaired to +0.006 ps. Hold repair added 334 buffers, and the antenna check
found no violation.

Changes for the next pass
-------------------------

After the tree, the chains are reordered by clock leaf, so that a flop's successor is the
nearest unused flop of its own leaf within 10 um. On this placement, on a tree built with the
same settings and ``-balance_levels`` added, that cut the hops between leaves from 3,759 to
1,149, and the worst hold slack before repair was -47 ps against -66 ps here. The tree setting
differs, so that figure is not the reorder's alone.
A first version that gathered each leaf's flops in one run added up to 50 um of wire to
functional QN nets (one ``SDFHx1`` output reached 221 ps of slew) and took setup to -111 ps, so
the reach is bounded. Each macro pin now takes the leaf with the earliest arrival within 30 um.
The core grows to 113.184 x 179.28 um so that utilization stays within 47 +- 2 points from
placement to routing.

Detailed route, stopped
-----------------------

Detailed routing of this database started while the second pass ran beside it on the same
cores. Its first pass ended with many violations, as a first pass does::

    [INFO DRT-0199]   Number of violations = 29760.
    [INFO DRT-0195] Start 1st optimization iteration.

The second pass had better timing, fewer hold buffers and a utilization within its band, so
this run was stopped in its first optimization pass, 66 minutes after it started, to give the
second pass the cores. No DRC count, routed timing or GDS came from it.
