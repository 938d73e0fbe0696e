==========================================================
Runs 61 to 64: SRAM antenna diodes and the TopMetal2 rings
==========================================================

Measured on run 59's GDS with the metal and gates inside the SRAMs, three
SRAM inputs broke the kit's antenna rule, which check_antennas and the
sign-off antenna check do not see (``A_BIST_ADDR[4]`` and
``A_BIST_ADDR[7]`` of rxbuf0 at 271 on Metal3 and 249 on Metal4,
``B_ADDR[1]`` of txbuf1 at 237 on Metal4, against 200). The same layout
broke the kit's TopMetal2 wide-line spacing (TM2.bR) twice, where the VDD
and VSS rings ran 3 um apart above and below the core. Neither rule is in
the sign-off decks.

1 Changes
=========

8286eea puts an ``sg13g2_antennanp`` beside every SRAM input and beside
every standard cell input that an SRAM output drives, in the route stage
after its repairs (flow/sfb_chip/diodes.tcl), and again in each ECO round
for the SRAM nets that its buffers make. Pins of one net within 20 um
share a diode. The core rings are now 5 um apart. Three own checks join
``make signoff``, each seen to fail on a bad input:

=========================  ===============================================  ==========================================
Check                      Measures                                         Fault that must fail
=========================  ===============================================  ==========================================
check_block_diodes.tcl     A diode on the net of every SRAM input and       One SRAM input's diodes taken off its net
                           every load of an SRAM output
antenna_gds.sh             The kit's antenna deck on the GDS, with a        A gate with 100 um of Metal1 (538)
                           diode or driver counted only for the layers
                           whose metal joins it to the gate
drc_recommended.sh         TM2.bR on the GDS                                Five pairs of TopMetal2 lines, two of them
                                                                            breaking the rule
=========================  ===============================================  ==========================================

The kit's deck measures TM2.bR as the separation of TopMetal2 from its own
wide part, and KLayout reports nothing between overlapping shapes, so the
deck passed two 10 um lines 3 um apart over 100 um. tm2_wide_space.drc
checks the wide parts against each other and against the rest of the
layer, and gives exactly the two breaking pairs of the fault layout.

2 ECO that added diodes every round
===================================

Runs 61 (133 MHz) and 62 (the grade) were built at 8286eea, each in a
clean clone from an empty build folder, side by side with 6 threads. The
route stage put in 1,753 and 1,765 diodes. The legalizer moved about 190
of them over 20 um from their pins, up to 65.5 um, beside the crowded pin
edges (check_block_diodes.tcl on run 61's route stage). Each ECO round
then gave those pins another diode, which moved others in turn::

    run 62 round 0: diodes beside SRAM pins and their loads: 436
    run 62 round 4: diodes beside SRAM pins and their loads: 731
    round 5: setup -0.852 ns, 0 open nets, 14 slow drivers, 38 slow SRAM inputs, 0 hold misses, 0 early clock leaves
    8_timing1: setup -0.054 ns, 0 nets in pieces
    Error: timing.tcl, 137 setup -0.054 ns after the repair

Run 61 ended its ECO with repairs left after five rounds (39 slow SRAM
inputs) and its timing stage at +0.233 ns, and was stopped as its
sign-off began. Placing the far pins' diodes again at once, in three
passes after each legalization, made it worse on run 61's route stage
(638 more diodes, 289 pins still over 20 um). 595b0b5 lets an ECO round
add a diode only on a net that has none.

Run 61's GDS was measured by the two GDS checks before it was stopped.
TM2.bR found nothing. The antenna measure found four gates over 200 and
none over 220: two inside rxbuf0 at (1045.09, 436.57) um and two in the
datapath clock gate clone ``u_cell_clone618``, all on Metal3::

    note Ant.b_Metal3     gate at (1611.94, 788.58): 200.8 against 200, within 220
    note Ant.b_Metal3     gate at (1045.09, 436.57): 200.7 against 200, within 220

3 Layouts at 595b0b5
====================

Runs 63 and 64 were made from the route stages of runs 61 and 62 at
595b0b5 (route.tcl and diodes.tcl are unchanged since 8286eea), with
``make signoff THREADS=6`` and ``make signoff GRADE=150 THREADS=6`` in the
same clones. The flow's own figures at the timing stage, with setup and
hold at the slow corner, are given in the table below.

==========  ===========  ==========  =========  ============  ==========  ======
Run         Utilization  Setup (ns)  Hold (ns)  Cell area     ECO rounds  Diodes
==========  ===========  ==========  =========  ============  ==========  ======
63 (133)    52.5%        +0.114      +0.167     0.981 mm2     2           2,112
64 (150)    52.6%        +0.106      +0.112     0.985 mm2     3           1,996
==========  ===========  ==========  =========  ============  ==========  ======

The diodes column counts every ``sg13g2_antennanp`` in the final database,
those of repair_antennas included. The ECO put in these cells:

===========================================  ========  ========
Cells                                        Run 63    Run 64
===========================================  ========  ========
Diodes on new SRAM nets                      106       62
Buffers beside slow drivers                  149       28
Buffers ahead of SRAM inputs                 75        61
Delay cells ahead of hold misses             40        1
Delay cells ahead of early clk_core leaves   361       123
===========================================  ========  ========

check_block_diodes.tcl finds a diode on the net of every one of the 2,746
SRAM inputs and 320 loads. On 455 pins (run 63) and 618 pins (run 64) the
nearest diode lies over 20 um away, at most 237.5 um and 204.1 um, where an
ECO buffer took several SRAM pins of one net onto a new net with one
diode, or where the legalizer moved a diode.

4 Sign-off
==========

Both whole runs judged the bench of bfe1382, with the exact
``CRC_ERRORS`` checks. The grade's ended SIGNOFF OPEN on the routing
top_layer 'tool:' row alone (28 passed). The 133 MHz part's ended SIGNOFF
FAIL on slack, beside the same open row (27 passed)::

    fail hold/shift/fast_1p32V_m40C: -0.008085 ns (at least 0), u_core.u_lane.u_tx_cdc.write_gray[2]$_DFFE_PN0P_/Q to u_core.u_lane.u_tx_cdc.g_write_sync[2].u_sync.stage1$_DFF_PN0_/D; 2 of 19489 endpoints miss, by 0.01567 ns in all

The flow times func alone, where this path is a crossing without a hold
check, and the ECO's two delay gates ahead of the synchronizer were not
enough in shift. No repair was made.

Both ``make signoff`` runs exited 2. Besides run 63's slack, the antenna
and TM2.bR checks ran their decks and then failed, because KLayout wrote
their reports beside the layout, not where the scripts read them. With
absolute paths (37d839d), their make targets were run again on both final
layouts, faults included, and pass::

    run 63: note Ant.b_Metal4     gate at (504.14, 953.15): 201.8 against 200, within 220
    run 63: ok antenna: no gate over Ant.b and Ant.d with diodes and drivers counted from the metal that joins them, 2 metal ratios over 200 and within 220
    run 64: note Ant.b_Metal4     gate at (1228.86, 1989.04): 200.3 against 200, within 220
    both:   ok TM2.bR: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50 um

Each pair of notes is one cell, ``hold23004`` (``sg13g2_dlygate4sd3_1``)
in run 63 and ``fanout24632`` (``sg13g2_buf_1``) in run 64. No SRAM pin
is among them.

The table gives the sign-off figures and those of the own checks.

============================================  ===============  ===============
Figure                                        Run 63 (133)     Run 64 (150)
============================================  ===============  ===============
Setup slack                                   +0.114 ns        +0.106 ns
Hold slack                                    -0.008 ns        +0.049 ns
Clock pin slew at typical                     123.31 ps        108.86 ps
Placed cells, utilization                     48,613, 52.47%   48,649, 52.59%
clk_core insertion / skew, slow               2.749 / 0.512    2.682 / 0.539
Peak power (BIST), traffic                    99.61, 80.98 mW  110.03, 87.22 mW
IR drop at 1.25 times the peak                0.68%            0.76%
Metal1 density, BIST / traffic map            57.1% / 55.2%    49.6% / 67.8%
DRC, LVS and gate-level bench items passed    3, 24 and 24     3, 24 and 24
Routed signal nets on Metal5 or below         46,414           46,557
============================================  ===============  ===============

Not run: the release runs, and a whole run made again after 37d839d. The
kit's recommended rules other than TM2.bR were not measured.
