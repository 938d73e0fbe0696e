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

4 Run 52, the 133 MHz part
==========================

The build took the 133 MHz part from 01:10 to 03:38 at 8 threads. Its
clock tree stage gave the trial's figures exactly (latest clk_core 2.953
ns, 70 leaves delayed, 51.6%). The route stage's balance added 7 delay
cells. The ECO used every one of its five repairing rounds, and the timing
round after them found nothing left::

    round 0: setup -1.290 ns, 0 open nets, 132 slow drivers, 31 slow SRAM inputs, 22 hold misses, 97 early clock leaves
    round 1: setup 0.140 ns, 0 open nets, 1 slow drivers, 2 slow SRAM inputs, 12 hold misses, 0 early clock leaves
    round 2: setup 0.161 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 5 hold misses, 0 early clock leaves
    round 3: setup 0.162 ns, 0 open nets, 0 slow drivers, 3 slow SRAM inputs, 3 hold misses, 0 early clock leaves
    round 4: setup 0.160 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 2 hold misses, 0 early clock leaves
    round 5: setup 0.159 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses, 0 early clock leaves

The spread stayed between 0.501 and 0.521 ns after round 0, under the
0.55 ns at which a round balances again, so only round 0 delayed leaves
(97). With the old limit of four rounds, two hold misses would have been
left to the timing stage.

``make signoff THREADS=8`` exited 0 at 05:28. The whole run ended SIGNOFF
OPEN on the top_layer tool row alone (28 passed, drc 3 of 3 in 6,977 s),
and every own check passed, the utilization among them::

    PASS utilization 52.13%, target 52% within 1 point
    SIGNOFF OPEN sfb_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ===============  ===============
Figure, 133 MHz                            Run 47           Run 52
=========================================  ===============  ===============
Setup, worst of every mode and corner      +0.241 ns        +0.159 ns
Hold, worst                                +0.049 ns        +0.038 ns
Clock pin slew, worst at typical           n/a              107.47 ps
clk_core insertion, slow / typ / fast      3.030 / 1.937 /  2.592 / 1.669 /
                                           1.325 ns         1.157 ns
clk_core skew, slow / typ / fast           0.487 / 0.299 /  0.509 / 0.317 /
                                           0.199 ns         0.222 ns
Placed cells, utilization                  52,523, 53.48%   46,541, 52.13%
Peak power (BIST load)                     107.18 mW        98.93 mW
Clock network power (BIST load)            n/a              34.51 mW
Traffic load                               88.12 mW         79.82 mW
Density at 1.25 x peak, BIST / traffic     64.4% / 77.8%    48.4% / 50.6%
Static drop at 1.25 x peak                 0.99%            0.65%
Coverage, lines and branches               98.99%, 98.21%   99.41%, 98.80%
Mutants, all and control                   28 of 30, 17/20  28 of 30, 18 of 20
=========================================  ===============  ===============

5 Run 53, the grade on the 63-step core
=======================================

The build took the grade from 01:10 to 03:00 at 6 threads beside run 52.
Its clock tree stage gave the trial's figures exactly. The route stage's
balance added 10 delay cells, and the ECO ended after two repairing rounds
with no clock delay cell::

    round 0: clk_core sinks 1.969 to 2.435 ns (spread 0.466), 2008 leaves, 0 sinks on no leaf, 0 leaves early by over 0.50 ns
    round 0: setup -0.163 ns, 0 open nets, 27 slow drivers, 13 slow SRAM inputs, 1 hold misses, 0 early clock leaves
    round 1: setup 0.057 ns, 0 open nets, 0 slow drivers, 1 slow SRAM inputs, 1 hold misses, 0 early clock leaves
    round 2: setup 0.047 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses, 0 early clock leaves

The design came out at 50.54% of the 63-step core, under the band::

    FAIL utilization 50.54%, target 52% within 1 point

so the grade moved to the 62-step core at 974a7fd (plan 12.5, run 54).
The whole run was left to go on, to judge the other changes at the grade.
Its DRC was stopped at 03:41 to free the machine for run 54, so that check
reads ERROR (klayout exited with -9) and is not judged. It ended SIGNOFF
FAIL on routing, drc, slack and clocks (25 passed). slack and clocks
failed only on the pending rows of run 48's misses, which the command
asked to remove since nothing failed under them::

    fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row sfb_chip_150:slack:hold/shift/fast_1p32V_m40C: remove the row
    fail pending/slew/*: nothing fails under the pending row sfb_chip_150:clocks:slew/*: remove the row

routing found three Metal2 shorts between the trunk's first net and the
``clk_core`` pad cell, beside the top_layer tool row::

    Short/Metal2: clk_core_trunk022776 and inst:u_pad_clk_core.u_cell at 369.803 2310.000 um

Run 48, also on the 63-step core, had none, and run 52 on the 62-step core
has none. The cause was not traced, since the grade has left that core.

=========================================  ===============  ===============
Figure, grade                              Run 48           Run 53
=========================================  ===============  ===============
Setup, worst of every mode and corner      +0.082 ns        +0.024 ns
Hold, worst                                -0.009 ns        +0.022 ns
Clock pin slew, worst at typical           222.03 ps        119.99 ps
clk_core insertion, slow                   3.204 ns         2.456 ns
clk_core skew, slow / typ / fast           0.511 ns         0.475 / 0.314 / 0.228 ns
Placed cells, utilization                  54,806, 52.53%   46,389, 50.54%
Peak power (BIST load)                     125.41 mW        108.48 mW
Clock network power (BIST load)            54.55 mW         37.63 mW
Traffic load                               104.91 mW        87.87 mW
Density at 1.25 x peak, BIST / traffic     68.2% / 89.2%    43.7% / 48.9%
Static drop at 1.25 x peak                 0.84%            0.72%
Coverage, lines and branches               99.01%, 98.19%   99.42%, 98.80%
Mutants, all and control                   28 of 30, 17/20  28 of 30 (93.3%), 18 of 20
=========================================  ===============  ===============

power_em.py passed on both maps. The worst Metal1 density on the traffic
map now lies on a VSS rail at (1041.69, 393.12) um, below the receive
stack.

6 Run 54, the grade on the 62-step core
=======================================

The build took the grade at 974a7fd from 03:06 to 05:40, at 6 threads,
for its first 45 minutes at a lower priority than runs 52 and 53. Its sign-off run was
made at 9e9c5e1, which changes only signoff/pending. The clock tree stage
delayed 126 leaves (latest clk_core 3.076 ns), the route stage's balance
added 179, and the ECO ended after four repairing rounds::

    round 0: setup -0.227 ns, 0 open nets, 39 slow drivers, 12 slow SRAM inputs, 0 hold misses, 106 early clock leaves
    round 1: setup 0.176 ns, 2 open nets, 0 slow drivers, 1 slow SRAM inputs, 4 hold misses, 0 early clock leaves
    round 2: setup 0.178 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 4 hold misses, 0 early clock leaves
    round 3: setup 0.158 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 2 hold misses, 0 early clock leaves
    round 4: setup 0.158 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses, 0 early clock leaves

The design fills 52.34% of the 62-step core::

    PASS utilization 52.34%, target 52% within 1 point

Its whole run had passed 22 checks by 06:29, with routing open on the
top_layer tool row alone and no short at the ``clk_core`` pad::

    PASS  slack        60 of 60 items passed, 417 s
    PASS  clocks       27 of 27 items passed, 872 s
    OPEN  routing      5 of 6 items passed, 1016 s
    PASS  power        5 of 5 items passed, 2113 s
    PASS  lvs          24 of 24 items passed, 2231 s

Its IR drop on the BIST load, gate-level bench, mutants, rtl and DRC had
not ended when this record was written, and power_em.py, which runs after
the whole run, had not run. Every own check that had run passed. The
figures below are read from the finished checks' own files (the timing
check's tables and the power check's instances), since the whole run's
report is written at its end. runs/sfb_chip_150_run54.png shows the final
layout.

=========================================  ===============  ===============
Figure, grade                              Run 53 (63)      Run 54 (62)
=========================================  ===============  ===============
Setup, worst of every mode and corner      +0.024 ns        +0.158 ns
Hold, worst                                +0.022 ns        +0.043 ns
Clock pin slew, worst at typical           119.99 ps        116.46 ps
clk_core insertion, slow / typ / fast      2.456 / 1.604 /  2.637 / 1.702 /
                                           1.127 ns         1.175 ns
clk_core skew, slow / typ / fast           0.475 / 0.314 /  0.479 / 0.304 /
                                           0.228 ns         0.207 ns
Placed cells, utilization                  46,389, 50.54%   46,982, 52.34%
Peak power (BIST load)                     108.48 mW        109.75 mW
Traffic load                               87.87 mW         88.69 mW
Routed signal nets on Metal1 to Metal5     46,147           46,639
=========================================  ===============  ===============
