=================================================================
Runs 51 to 53: channel trees, split groups and the ECO's balance
=================================================================

Run 51 is a set of hand-run clock tree stage trials (3 threads each) on
the placed databases of f2234bf, the tie sharing commit: run 49's at 133
MHz, and the grade's, made for the trial by the place, scan chains and
legalize stages on run 48's power grid database. Runs 52 and 53 lay out
both parts at 43cdf42 by ``make signoff THREADS=8`` and ``make signoff
GRADE=150 THREADS=6``, side by side from 01:10, each in a clean clone with
an empty build folder under /var/cache.

1 Cause
=======

Run 49's clock tree stage delayed most of the tree to meet a few late
leaves::

    balance round 0: latest clk_core 3.322, clk_rx 1.636 ns, 1756 leaves delayed
    balance round 1: latest clk_core 3.322, clk_rx 1.636 ns, 1192 leaves delayed
    balance round 2: latest clk_core 3.322, clk_rx 1.636 ns, 108 leaves delayed
    balance round 3: latest clk_core 3.322, clk_rx 1.636 ns, 21 leaves delayed

A dump of every leaf's latest register ahead of the balance (same
database, same stage) gave a median of 2.744 ns and a 95th percentile of
3.036 ns. The hundred or so leaves after 3.0 ns were all leaf gates in the
receive stack's west strip (x 363 to 513 um) and in the channels below and
between its macros. Their leaf buffers hung on ``clkbuf_6_1_0``, a branch
buffer at (796, 1109) um north of the stack, 400 to 800 um away::

    clkbuf_leaf_5_core_clk_core    sg13g2_buf_16   464.9   644.5  in 2.579
    clkbuf_6_1_0_core_clk_core     sg13g2_buf_16   796.1  1109.4  in 2.042
    clkbuf_leaf_200_core_clk_core  sg13g2_buf_16  1024.6  1623.5  in 2.238
    clkbuf_6_41_0_core_clk_core    sg13g2_buf_16   887.8  1547.9  in 2.035

The channel trees of release 2.0 were built for the free registers in
these strips. Since the clock gating revision nine in ten registers sit
behind a gate, so the west strip held too few free registers to get a tree
of its own, and its gates stayed on the main tree's far branch.

2 Changes
=========

=========  ==============================================================
Commit     Change
=========  ==============================================================
0c0d896    A channel's tree takes the leaf gates inside the channel as
           well as its free registers. The tap by timing follows it
           through the gates, and a channel buffer is no longer a leaf of
           the balance.
9e39b85    A gate's register group whose mean place lies on a macro or its
           halo is halved, for the grade's clock pin slew (run 48).
3eb0a7e    Clock buffers of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that
           share a rail within 30.24 um move up to six rows apart, for the
           grade's current density (run 48).
43cdf42    ECO rounds after the first balance the clock only while its
           spread exceeds 0.55 ns, and five rounds may repair, for the
           grade's hold (run 48).
=========  ==============================================================

3 Run 51, clock tree stage trials
=================================

Variant A is 0c0d896, B adds 9e39b85, and C is 3eb0a7e. Figures are the
stage's own, on the placement estimate with both corners loaded.

=======================================  ==========  =========  =========  =========  =========
Figure                                   Run 49      A, 133     B, 133     C, 133     C, 150
=======================================  ==========  =========  =========  =========  =========
West strip channel, leaf gates           none        118        119        119        97
Latest clk_core leaf before balance      3.322 ns    2.903 ns   2.953 ns   2.953 ns   2.974 ns
Leaves delayed by the balance            3,077       22         70         70         11
Utilization after the stage              52.3%       51.6%      51.6%      51.6%      50.0%
Setup WNS, slow                          +0.063 ns   +0.072 ns  +0.072 ns  +0.067 ns  -0.699 ns
Hold WNS, slow                           +0.052 ns   +0.154 ns  +0.120 ns  +0.110 ns  +0.190 ns
Gates at a register off a macro          8           8          0          0          1
Clock buffers sharing a rail, after      n/a         n/a        n/a        21 of 926  18 of 926
=======================================  ==========  =========  =========  =========  =========

The grade's variant A gave 50.0%, -0.944 ns and 14 gates at a register off
a macro, and run 48's clock tree stage -0.649 ns. The grade's worst paths in variant A are clock gate
checks on gates of the west strip, whose clock pins now come about 0.4 ns
earlier than on the far branch. Their enables come from the datapath reset
synchronizer through a ``sg13g2_nor3_1`` of 2.44 ns that drives the gate
clones' enable pins. The route stage and the ECO repair setup after this
stage. The one gate left at a register off a macro at the grade drives a
single register. The fast corner's hold WNS (-1.98 ns at 133 MHz, -2.05 ns
at the grade) is ``tx_clk_fwd``'s port hold, which the flow times with
slow latencies at the fast corner, as in every earlier run.

The spread of large clock buffers was first run on run 49's clock tree
database by itself: 196 of 893 shared a rail within 30.24 um, 171 moved,
and 17 remained after legalization. Without holding the moved buffers in
place, the legalizer moved most of them back (106 remained). In the first
stage trial of variant C the spread ran before the tree was legalized and
stopped on a buffer that stood off the rows. It now runs after the first
legalization.
