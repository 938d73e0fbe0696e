=================================================================
Runs 65 and 66: both parts with hold repaired in every mode
=================================================================

Run 63, the 133 MHz part at 595b0b5, missed hold in scan shift at the
fast corner (sign-off's slack check)::

    fail hold/shift/fast_1p32V_m40C: -0.008085 ns (at least 0), u_core.u_lane.u_tx_cdc.write_gray[2]$_DFFE_PN0P_/Q to u_core.u_lane.u_tx_cdc.g_write_sync[2].u_sync.stage1$_DFF_PN0_/D; 2 of 19489 endpoints miss, by 0.01567 ns in all

The flow timed the functional mode alone, with the slow and fast corners
loaded in one session. In that mode a clock crossing has no hold check,
and in shift both of its ends run on clk_core. The ECO gave each crossing
register two fixed delay gates and never timed them in shift, so the
first measure of that path was sign-off's.

1 Changes
=========

c2bfc54 times func, shift and bist at the slow, typical and fast corners,
each in an OpenROAD session of its own with one corner loaded and the
mode's own constraints, as sign-off times them
(flow/sfb_chip/mode_timing.tcl and mode_session.tcl, nine sessions side
by side).

- Each ECO round times every mode and corner on its saved database and
  puts an ``sg13g2_dlygate4sd1_1`` ahead of each cell pin under the
  0.05 ns hold margin in any of them, unless a mode at some corner has
  that pin within 1 ns of setup. In the first round the crossing
  registers keep their two delay gates. Such pins count as repairs, so
  the rounds go on until none is left.
- The timing stage times its last database the same way and stops the
  flow on a negative hold or setup slack in any mode at any corner
  (reports/timing_modes.txt).
- ``make check-mode-timing`` runs the same timing on a final database and
  fails on any negative slack. On run 63's final database it failed, with
  shift/fast hold -0.0081 ns at ``g_write_sync[2]`` and -0.0076 ns at
  ``g_write_sync[1]``, the figures that sign-off read; its other eight
  modes and corners equalled sign-off's to 0.1 ps. On run 64's final
  database it passed (hold +0.0489 ns at fast). Both databases were lost
  with the machine, so these two results stand as c2bfc54 records them.

39fbfae takes the row sfb_chip:slack out of signoff/pending before the
runs, since sign-off wants a row under which nothing fails removed; had
hold missed, the whole run would have failed on it.

99dd4d8 lets the timing stage repair setup only on a miss (section 3).

2 Runs
======

Both parts were built at 39fbfae, each in a clean clone from an empty
build folder under /var/cache on a new machine, side by side with 6
threads: ``make signoff THREADS=6`` (run 65, the 133 MHz part) and ``make
signoff GRADE=150 THREADS=6`` (run 66, the grade), from 14:21. Synthesis
to the route stage took about an hour (the route stages ended at 15:17
and 15:21).

The worst hold slack over the three modes, in ns, from each ECO round's
own timing:

=====  ==============  ==============  ==============  ==============
Run    Round           Slow            Typical         Fast
=====  ==============  ==============  ==============  ==============
65     0 (routed)      -0.7262         -0.4784         -0.3414
65     1               -0.0909         -0.0783         -0.0727
65     2               +0.1740         +0.0693         +0.0197
65     3               +0.2019         +0.1126         +0.0477
65     4 (last)        +0.2019         +0.1126         +0.0571
66     0 (routed)      -0.5393         -0.3667         -0.2760
66     1               +0.0831         +0.0969         +0.0282
66     2               +0.0879         +0.0966         +0.0460
66     3 (last)        +0.0776         +0.0894         +0.0460
=====  ==============  ==============  ==============  ==============

In round 0 the worst hold is in shift at every corner, on the crossing
registers before their delay gates go in. Setup, func at slow, over the
rounds: run 65 -1.665, +0.100, +0.073, +0.252, +0.257 ns; run 66
-0.426, -1.060, -0.024, +0.038 ns.

Run 66's round 1 read -1.060 ns on the clock gate enables of the SpaceWire
egress FIFOs' and the retry buffer's word gates, all behind one
``sg13g2_buf_2`` (``fanout25822``) of the datapath reset tree, which drove
0.409 pF with 1.295 ns of slew at the slow corner; the round's sizing
mended it (-0.024 ns in round 2).

The ECO put in these cells, counted over its rounds:

===========================================  ========  ========
Cells                                        Run 65    Run 66
===========================================  ========  ========
Delay gates ahead of crossing registers      180       182
Delay cells ahead of hold misses, any mode   58        1
Diodes on new SRAM nets                      123       54
Buffers beside slow drivers                  150       28
Buffers ahead of SRAM inputs                 77        53
Delay cells ahead of early clk_core leaves   341       100
===========================================  ========  ========

3 Timing stage
==============

Run 66's timing stage at 39fbfae read +0.038 ns of setup on the ECO's
database, under its 0.05 ns repair margin. repair_timing sized gates on
the retry timer's paths on global route parasitics, two nets were routed
again, and the extracted database read -0.068 ns at
``u_retry_ctrl.timer[3]``, so the stage stopped the flow::

    8_timing0: setup 0.038 ns, 0 nets in pieces
    [WARNING RSZ-0062] Unable to repair all setup violations.
    nets routed again: 2
    8_timing1: setup -0.068 ns, 0 nets in pieces
    Error: timing.tcl, 144 setup -0.068 ns after the repair

99dd4d8 repairs only on a miss. Its only other change is a comment in the
Makefile, so the stages up to the ECO keep their inputs, and their
databases were reused by content. Run 66 went on from its timing stage in
the same clone at 99dd4d8. Run 65's clone was moved to 99dd4d8 during its
ECO's last round, before its timing stage began (timing.tcl checked out at
16:52:46, the stage started at 16:53:25); at +0.257 ns it would not have
repaired under either commit. So both layouts are what 99dd4d8's flow
builds, and both whole runs judged 99dd4d8.

The timing stage's own figures, one session a mode and corner:

=====  ======  ==========  ==========  ===========  ===========
Run    Corner  Hold        Hold        Setup, func  Setup,
               (all three  in shift    and bist     shift
               modes)
=====  ======  ==========  ==========  ===========  ===========
65     slow    +0.2019     +0.2019     +0.2569      +1.5853
65     typ     +0.1126     +0.1126     +2.0891      +2.0891
65     fast    +0.0571     +0.0571     +2.4097      +2.4097
66     slow    +0.0776     +0.0776     +0.0385      +1.5148
66     typ     +0.0894     +0.0894     +2.0506      +2.0506
66     fast    +0.0460     +0.0460     +2.3875      +2.3875
=====  ======  ==========  ==========  ===========  ===========

Each corner's worst hold is the same in the three modes, so after the
repair the worst hold path of each corner is not a crossing.

4 Sign-off
==========

Both ``make signoff`` runs exited 0 at 19:00. Each whole run, judged at
99dd4d8, ended SIGNOFF OPEN on the routing:top_layer 'tool:' row alone
(62 bond pads on TopMetal2), with 28 checks passed and slack 60 of 60::

    run 65: SIGNOFF OPEN sfb_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    run 66: SIGNOFF OPEN sfb_chip_150 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The antenna measure on the GDS, the TM2.bR check and the SRAM diode check
ran inside ``make signoff`` this time, each with its fault case failing
as it must::

    run 65: note Ant.b_Metal4     gate at (1076.36, 810.98): 200.0 against 200, within 220
    run 65: ok antenna: no gate over Ant.b and Ant.d with diodes and drivers counted from the metal that joins them, 3 metal ratios over 200 and within 220
    run 66: note Ant.b_Metal4     gate at (1228.86, 1989.04): 200.3 against 200, within 220
    run 66: ok antenna: no gate over Ant.b and Ant.d with diodes and drivers counted from the metal that joins them, 2 metal ratios over 200 and within 220
    both:   ok TM2.bR: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50 um
    run 65: note  466 pins have their nearest diode over 20.0 um away, the farthest 237.5 um
    run 66: note  545 pins have their nearest diode over 20.0 um away, the farthest 138.6 um
    both:   ok    every SRAM input and every load of an SRAM output has a diode on its net

``make check-mode-timing`` on both final databases, after the runs::

    PASS mode timing of build/sfb_chip/8_final.odb: worst hold 0.0571 ns, setup 0.2569 ns, 0 endpoints under zero
    PASS mode timing of build/sfb_chip_150/8_final.odb: worst hold 0.0460 ns, setup 0.0385 ns, 0 endpoints under zero

Sign-off's own slack figures equal these: setup +0.256883 and +0.038486
ns, hold +0.057108 and +0.046020 ns.

============================================  ===============  ===============
Figure                                        Run 65 (133)     Run 66 (150)
============================================  ===============  ===============
Setup slack                                   +0.257 ns        +0.038 ns
Hold slack                                    +0.057 ns        +0.046 ns
Clock pin slew at typical                     122.02 ps        105.67 ps
Placed cells, utilization                     48,597, 52.47%   48,665, 52.58%
clk_core insertion / skew, slow               2.720 / 0.501    2.602 / 0.472
Peak power (BIST), traffic                    99.57, 80.94 mW  109.98, 87.15 mW
IR drop at 1.25 times the peak                0.68%            0.76%
Metal1 density, BIST / traffic map            57.1% / 55.2%    49.7% / 64.6%
DRC, LVS and gate-level bench items passed    3, 24 and 24     3, 24 and 24
Routed signal nets on Metal5 or below         46,409           46,522
Diodes in the final database                  2,101            2,047
============================================  ===============  ===============

The grade's setup margin is +0.038 ns at the slow corner, on the retry
timer's paths. No ECO or metal-change
script or patch was written for these layouts.

5 Not run
=========

The release runs. The kit's recommended rules other than TM2.bR. ``make
check-mode-timing`` on run 63's database again, since that database is
gone (section 1).
