==============================================================
Runs 59 and 60: both parts laid out with the replay timer mend
==============================================================

Runs 59 and 60 lay out both parts with the RTL of 366f3bd, in clean clones
of aff1263 with empty build folders under /var/cache, side by side from
16:21: ``make signoff THREADS=8`` for the 133 MHz part and ``make signoff
GRADE=150 THREADS=6`` for the grade. Run 59 ran through to its whole
sign-off run at aff1263. Run 60 stopped in the ECO stage, and was made
again from its route stage's database at d0fc432, whose only change to the
flow is in the ECO (section 2).

1 Layouts
=========

The flow's own figures at the timing stage, with setup and hold at the slow
corner, are given in the table below.

==========  ===========  ==========  =========  ============  ==========
Run         Utilization  Setup (ns)  Hold (ns)  Cell area     ECO rounds
==========  ===========  ==========  =========  ============  ==========
59 (133)    52.1%        +0.184      +0.191     0.970 mm2     4
60 (150)    52.3%        +0.075      +0.120     0.974 mm2     4
==========  ===========  ==========  =========  ============  ==========

The ECO put in these cells, counted over its rounds:

===========================================  ========  ========
Cells                                        Run 59    Run 60
===========================================  ========  ========
Buffers beside slow drivers                  138       25
Buffers ahead of SRAM inputs                 50        10
Delay cells ahead of hold misses             47        3
Delay cells ahead of early clk_core leaves   349       107
===========================================  ========  ========

2 ECO stop at the grade
=======================

Run 60's first ECO stopped in its round 3, which was started for one hold
endpoint at 0.0295 ns against the 0.03 ns margin (u_rxbuf2's
``B_BIST_ADDR[4]``). repair_design failed at its first iteration::

    round 3: setup 0.084 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 1 hold misses, 0 early clock leaves
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26651_/Y' and net '_11952_' at grid (1688400, 622800): found route to 1 pins, expected 2
    Error: eco.tcl, 357 RSZ-0074

Net ``_11952_`` joins a ``sg13g2_nand2_2`` to two NAND gates at about
(1,685, 620) um. Its cells, places and pins are the same in the databases
written at the start of rounds 1, 2 and 3, so no round had touched it, and
the global router's incremental routes had drifted from it. The ECO's
timing repair already leaves out buffering for this error. d0fc432 lets a
round whose repair_design stops with RSZ-0074 log it and go on to timing
and hold repair. The next round's findings, the timing stage and sign-off
judge what that repair would have mended, and any other error still stops
the stage. Made again from the route stage at d0fc432, rounds 0 to 2 came
out as before, and the rest ran as follows::

    round 3: repair_design left out after RSZ-0074: RSZ-0074
    round 3: nets routed again: 4
    round 4: setup 0.075 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses, 0 early clock leaves

Run 59 never took this path, so its ECO is the same at d0fc432.

3 Bench changes after aff1263
=============================

Three bench commits followed aff1263, without a change to ``rtl/``. The
whole sign-off runs of this record judge aff1263's bench, and the bench at
the head was run with ``signoff run --only design,bench`` and ``make ci``.

=========  ==============================================================
Commit     Change
=========  ==============================================================
31bf917    The lane partner keeps one store of accepted frames for the
           stale and replay watches, cleared as each watch begins.
5361945    The partner keeps a copy of a frame that it refuses on
           purpose, so that its replay can be compared word by word.
286eb66    The latency run gives the 64-word frame a NACK under the same
           1.5 us ``ACK_TIMEOUT`` as the lost ACK. The NACK's replay and
           the one timer replay after it must both arrive whole.
=========  ==============================================================

The latency run was run on the RTL before the mend and on the incomplete
mend, with the head's bench.

==========  =========  ===============================================
RTL         Bench      Result of the latency run at both grades
==========  =========  ===============================================
afa9821     31bf917    Fails 5 checks: 6 replays cut
a759cbf     31bf917    Fails 5 checks: 3 replays cut
afa9821     286eb66    Fails 11 checks: 6 replays cut in each case
a759cbf     286eb66    Fails 11 checks: 3 replays cut in each case
366f3bd     286eb66    Passes; the bench passes 17 of 17 items
==========  =========  ===============================================

With the lost-ACK case taken out, the NACK case alone fails 6 checks on
both old versions at 133 MHz (a trial copy, not committed). The case adds
77.4 us of simulated time to the latency run.

4 Sign-off
==========

Run 59's ``make signoff`` exited 0 at 20:50, and its whole run ended::

    OPEN  routing      5 of 6 items passed, 743 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 761.000 105.000 um, ...
    SIGNOFF OPEN sfb_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing item is the top_layer 'tool:' row, which counts the bond pads
on TopMetal2, and check_routed_layers.tcl found every one of 46,302 routed
signal nets on Metal5 or below. The part is not signed off. power_em.py
passed on both maps at 1.25 times the peak. Sign-off's figures for both
runs are given in the table below.

=====================================  ============================  ============================
Figure                                 Run 59 (133 MHz)              Run 60 (grade)
=====================================  ============================  ============================
Utilization                            52.15%                        52.26%
Setup, worst mode and corner           +0.184 ns                     +0.075 ns
Hold, worst mode and corner            +0.016 ns (shift, fast)       +0.043 ns (shift, fast)
Clock pin slew at typical              116.22 ps                     not ended
Peak power (BIST load)                 99.23 mW                      not ended
Traffic load                           80.86 mW                      87.48 mW
IR drop at 1.25 x peak, worst map      0.68%                         traffic map passed
Current density, BIST / traffic map    57.8% / 57.9%                 not judged
DRC, LVS                               3 of 3, 24 of 24              not ended
=====================================  ============================  ============================

Run 52 read 48.4% and 50.6% of the allowance at the same grid, so the
worst Metal1 rail (VSS at 1,042.57, 370.44 um on the BIST map) carries
more current here. The cause was not traced. Hold in shift at the fast
corner came to +0.016 ns, against +0.038 ns in run 52.

Run 60's sign-off began at 19:54 and had not ended when this record was
written. Its DRC was still running, since one deck of the kit's extra
rules (extra0) took 6,883 s in run 59, and the run reports its checks only
at its end. Its timing tables give the setup and hold above. Its own
scripts in ``make signoff`` (clock tree, clock gates, routed layers with
46,405 nets, views, scan shift, four-state, memory BIST and its fault) and
the traffic load's power and IR drop had passed. power_em.py had not run,
so the grade's current density is not judged, and the grade is not signed
off.
