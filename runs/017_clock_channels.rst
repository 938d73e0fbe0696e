=============================================================
Runs 17, 18 and 20: clock channels beside the macro stacks
=============================================================

Run 17 is the whole ``signoff run signoff/sfb_chip.toml -D build=... -j 6``
on run 16's layout at commit 4f604d0, without ``--record``, made to find
what the checks left out of run 16 (DRC, power, IR, gate-level simulation,
equivalence, mutants) would say before the next layout. Run 18 is the clock
tree stage alone, at commit 5f1ee18, on run 16's placed database, judged on
the placement estimate. Run 20 is a route trial of the trunk placement of
section 4 on run 19's placement.

1 Run 17
========

Run 17 passed every check that run 16 had not been through: DRC (3 of 3,
2 h 14 min of the run), LVS (24 of 24), gate-level simulation of both
netlists (24 of 24), equivalence, power and IR at the BIST load (151.8 mW,
0.83% drop on VSS), coverage, mutants and the RTL checks. Slack (60 of 60,
setup +0.113 ns, hold +0.060 ns), electrical and the rest repeated run 16's
figures. Its verdict was ``SIGNOFF FAIL`` on the record check alone, since
runs/signoff.csv still held run 14's hold figure::

    FAIL  record       20 of 21 items passed, 0 s
            fail hold_slack_ns: 0.059624, recorded as -0.16256 (within 0.15)
    SIGNOFF FAIL sfb_chip (not signed off): 28 passed; failed: record; open: routing

Routing stayed open on the top_layer tool row only. power_em.py on run 17
and a traffic run on the same database found, at 1.25 times the BIST load,
one Metal1 VDD rail at 110.2% of 60% of the LEF limit among five
sg13g2_buf_16 clock buffers at (831.5, 1107.5) um, where run 13 had peaked
at 81.8% beside the south VSS feed. Static drop at 1.25 times the load was
0.96% on VDD and 1.03% on VSS.

2 Cause of the clk_core skew
============================

scripts/clock_tree.tcl on run 16 (slow corner, sign-off's 1.12 times
capacitance) gave 0.643 ns of skew. The registers alone spread from 2.209
to 2.836 ns, so the miss was not the SRAM clock pins' doing. The table
gives the arrival by region.

===========================  =====  =========  ==========  =========
Region                       Sinks  Min (ns)   Mean (ns)   Max (ns)
===========================  =====  =========  ==========  =========
Receive buffer stack         1,948  2.258      2.435       2.836
Transmit buffer stack        1,480  2.251      2.392       2.576
Retry buffer                   646  2.269      2.348       2.610
SRAM clock pins                 17  2.193      2.383       2.554
Lane logic                     623  2.239      2.284       2.406
SpaceWire ports and switch   2,947  2.209      2.265       2.447
Rest                           183  2.244      2.285       2.310
===========================  =====  =========  ==========  =========

All but three of the 40 latest leaves lay in the channels of the receive stack
(below u_rxbuf0, between u_rxbuf1 and u_rxbuf2, west of the stack) and in
the band above it. The latest register's clock path shows where the time
went::

    clkbuf_5_2_0_core_clk_core_regs/X       fanout 8  0.366 pF  slew 0.130   9.264
    clkbuf_8_17__f_core_clk_core_regs/A               slew 0.240  +0.088   9.353
    clkbuf_8_17__f_core_clk_core_regs/X     fanout 4  0.412 pF  slew 0.095   9.559
    clkbuf_leaf_1010_core_clk_core_regs/A             slew 0.451  +0.206   9.764
    clkbuf_leaf_1010_core_clk_core_regs/X   fanout 8            slew 0.057  +0.239  10.003

The branch buffer clkbuf_8_17 stood at (857, 1108), just above u_rxbuf3,
while its four leaves lay at y 383 to 761, below u_rxbuf0 and between the
pairs. The tree builder places its branch points at the centres of its sink
groups, which for these groups fell on the stack, and its obstruction
handling moved them out to the nearest macro edge. Each such branch net
then crossed the stack (0.41 pF for four loads), and the leaf stage alone
took 0.45 ns where about 0.12 ns is usual.

3 Fix
=====

The clock tree stage now finds the channels beside the macros: the gap
below each macro to the macro or core edge that faces it, and the gaps to
its left and right, where narrower than 160 um, with the strips beside a
stack joined into one. Each channel with 16 registers or more gets its own
tree below one buffer, built by the tree builder with the rest and then
tapped into the register tree by timing, in the same rounds that place the
SRAM clock gates' feed buffers. Run 16's placement gives five channels.

==============================  ============================  =========
Channel                         Box, x by y (um)              Registers
==============================  ============================  =========
Below u_rxbuf0                  513 to 1216 x 363 to 423            135
West of the receive stack       363 to 513 x 423 to 1098            326
Between u_rxbuf1 and u_rxbuf2   513 to 1216 x 701 to 821            364
Below u_txbuf0                  1475 to 2177 x 1102 to 1202         266
Between u_txbuf1 and u_txbuf2   1475 to 2177 x 1480 to 1600         353
==============================  ============================  =========

The root net now carries the trunk's rule of twice the minimum width and
spacing, as the trunk nets do.

Run 18 judged the change on the placement estimate of the clock tree stage
(both corners loaded, slow arrivals). The spread fell to half.

========================  =========  =========
Placement estimate (ns)   Run 16     Run 18
========================  =========  =========
Earliest sink             2.546      2.537
Median                    2.671      2.660
99th percentile           3.093      2.773
Latest sink               3.115      2.829
Spread                    0.569      0.292
Setup at the tree stage   +0.072     +0.077
========================  =========  =========

4 Clock trunk width
===================

Run 16's trunk table had one narrow piece, 2.52 um of Metal2 at 0.2 um on
clk_core_trunk3's input net, leaving clk_core_trunk2's output pin.
The detailed router narrows a wide net to the layer's minimum width near
each of its pins, and there the route ran down the cell on Metal2 for 3 um
before it climbed to Metal4. Three attempts to route the trunk first were
made on run 16's and on the next run's tree.

- Trunk nets alone, with a global route of their own, and the other nets
  marked special: the buffers' outputs all climbed by via stacks, but the
  pad net gained narrow Metal2 and Metal3 pieces, and the later incremental
  global route around the repair stopped with GRT-0232.
- Trunk nets alone after the full global route, repair, antennas and fill,
  the other nets marked special: the detailed router read the special nets'
  guides and stopped (``[ERROR DRT-0218] Guide is not connected to design
  for net _06732_``).
- As before, with the other nets' 493,378 guides stored and removed for the
  trunk pass and restored after it: the pass ran, but the same output pin
  again left on 3.14 um of narrow Metal2.

The buffer whose output is narrowed stood 0.56 um from a VSS TopMetal1
strap (920.72 to 923.92 um), whose via column to the Metal1 rails lands on
Metal2 to Metal5 beside the pin. The same net was also the one that every
incremental route of the ECO left in pieces (runs 14 to 19).

A fourth attempt, run 20, placed each trunk buffer midway between two
TopMetal1 straps at least 20 um apart, on run 19's placement, and routed the
design as the route stage does. The output of clk_core_trunk2 then
climbed by a via stack, and the only narrow pieces left were on the pad's
net, at its two pins:

====================  ======  =========  =========  ===========
Net                   Layer   Width      Length     Note
====================  ======  =========  =========  ===========
clk_core_trunk024287  Metal2  0.200 um   0.84 um    at the pad
clk_core_trunk024287  Metal2  0.200 um   2.10 um    at trunk0
====================  ======  =========  =========  ===========

The change came after run 19's tree, so release 1.0 does not hold it. It
was committed as 556d4ba and taken back at 0fe8992: it left two narrow
pieces where run 19 had one, and it had not been through the ECO and the
timing stage. The pad net's pieces lie where the router reaches the pad's Metal2 pin inside
the pad's own Metal2 blockage, and at the first buffer's input.

5 ECO report parsers
====================

The ECO's two parsers were run by hand, in a scratch folder, on run 16's
round 3 reports, once as written and once with one character changed::

    good report: 110 endpoints
    bad report stops: unparsed line in bad_setup.txt: u_core.u_link_layer.u_rxbuf0.full[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9,59    9.26    0.33 (MET)
    good annotation: 0 open drivers
    bad annotation stops: partially annotated drivers in annotation_bad.txt: -1 reported, 0 read

report_ends reads only the lines that end in a check state, so a line whose
state word itself is damaged is passed over without an error. That case
was not covered.
