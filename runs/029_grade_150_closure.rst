=======================================================================
Runs 29 and 30: the 150 MHz grade's scan outputs and its frozen layout
=======================================================================

Run 29 is two placement trials of the grade with each scan chain's last
register moved beside its ``scan_out`` pad, a flow change that was tried
and taken back. Run 30 is the grade's frozen RTL (commit 24bf03c) through
every stage of the flow, ``make place``, ``make route``, ``make timing``
and ``make trunk`` with ``GRADE=150 THREADS=6``, from an empty build folder,
followed by ``make signoff GRADE=150 THREADS=8`` on that build at commit
afbd26e. The design inputs of afbd26e equal those of 24bf03c but for the
Makefile's choice of the grade's configuration and the hand-off SDC writer.

1 Scan outputs (run 29)
=======================

The static bound of one core period on ``scan_out`` in func and bist missed by
0.36 ns at placement in the grade's trials (run 25) and was met only after
global route repair had buffered the wires into the 4 mA pads. In run 29 the
legalization stage moved each chain's last register beside its pad. The
placement estimate then gave::

    scan_out[1]   6.67   6.66   0.00 (MET)
      stage2/Q (sg13g2_sdfrbpq_2)  3 loads  0.18 pF  slew 0.77  delay 0.74
      u_pad_scan_out_1.u_cell/pad (sg13g2_IOPadOut4mA)  5 pF  delay 5.91

The register was a synchronizer's second stage, and its functional loads
still hung on the pad's net, so the slew at the pad's input added 0.6 ns to
the pad. In the second trial no synchronizer stage could end a chain, and
each end drove only its pad and one buffer for its functional loads. The
chain ends then had to travel up to 1.9 mm, since few registers lie near
the north and east pads, and the moved ones missed on their own paths::

    -1.91  u_core.g_port[0].u_spw_port.u_link.rx_credit[4]$_DFF_PN0_/D
    -0.67  u_core.g_port[0].u_spw_port.u_link.rx_credit[4]$_DFF_PN0_/RESET_B

The pad itself takes 5.3 ns of the 6.666 ns at the slow corner, so no
placement of the chain ends leaves a margin worth the name. The grade's
``scan_out`` pads became 16 mA pads (3.4 ns into 5 pF) behind the grade's
define, and the chain ends stay where the placer puts them (plan, section
11.6). In run 30 the bound kept 0.70 ns at placement and 1.84 ns on the
extracted timing stage, with no flow change.

2 Flow (run 30)
===============

The table gives the flow's own figures at each stage: setup at the slow
corner over func and bist, and utilization as cells and macros over the
core. The placement and tree figures are estimates with sign-off's corner
capacitance. The routed and later figures are the extraction read with each
corner's scale, which matched sign-off's slack in runs 26 and 27.

==================================  =======  ===========  ==========================================
Stage                               Cells    Setup (ns)   Worst endpoint
==================================  =======  ===========  ==========================================
Synthesis, with pads and macros     45,823
Floorplan, ABC buffers removed      43,754
Placed and repaired                 50,827   -0.014       ``u_retry_ctrl.timer[5]``
Clock tree and its repair           53,298   -0.004
Global route, before repair                  -0.528       ``u_vc_arbiter.out_data[26]``
Global route, after repair                   +0.201       ``u_retry_ctrl.timer[12]``
Routed, extracted                   53,847   -0.311       ``u_retrybuf.u_collar.fail``
ECO round 1, extracted                       +0.062
ECO round 2, extracted                       +0.170
ECO round 3 and timing stage        54,019   +0.170       ``u_vc_arbiter.out_data[28]``
==================================  =======  ===========  ==========================================

Global route repair found 218 slew and 125 capacitance violations and
inserted 376 buffers, and hold repair 58 buffers. The router ended with no
violation. The one routed miss was the retry buffer's BIST compare, whose
start is a read data capture register (``sg13g2_sdfrbpq_1``) driving
0.29 pF at a 1.81 ns slew::

    3  0.29  1.81  1.59  3.90 ^ u_retrybuf.rdata[49]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    ...
                          8.55   data arrival time
                         -0.31   slack (VIOLATED)

The ECO stage's first round put a ``sg13g2_buf_8`` beside each of the 36
drivers over its 1.5 ns slew bound and a buffer ahead of 11 SRAM inputs
over 0.45 ns, and rerouted 1,494 nets. Three rounds left no slow driver, no
slow SRAM input, no open net and no hold miss, with 38 drive buffers, 18
SRAM input buffers and 20 delay cells ahead of crossing synchronizers in
all. The timing stage found +0.170 ns, above its 0.05 ns margin, and
repaired nothing. Routed utilization is 51.3% (999,299 um2 of cells and
863,314 um2 of macros in a 3,629,482 um2 core). At 62 steps the same cells
would fill 53.0%, so 63 steps is the nearer to 52%.

The table gives the worst setup slack of the classes named in run 25's
record on the timing stage's extraction, at the slow corner.

============================  =============  ============
Class (ns)                    Run 27         Run 30
============================  =============  ============
link_tx word select           -0.169         +2.373
link_tx byte selects                         +3.446
scan_out static bound         +0.168         +1.843
Retry buffer BIST compare                    +0.535
tx_sym against tx_clk_fwd                    +0.495
Whole design                  -0.169         +0.170
============================  =============  ============

3 Trunk stage
=============

The grade's clock tree stage drew the whole trunk at twice minimum width,
so the trunk stage found nothing to rewrite::

    clk_core_trunk025471: 10 edges walked from u_pad_clk_core.u_cell/p2c, 0 narrow
    clk_core_trunk125472: 15 edges walked from clk_core_trunk025472/X, 0 narrow
    clk_core_trunk225473: 14 edges walked from clk_core_trunk125473/X, 0 narrow
    clk_core_trunk325474: 15 edges walked from clk_core_trunk225474/X, 0 narrow
    core_clk_core: 3 edges walked from clk_core_trunk325475/X, 0 narrow
    nets rewritten: 0, no router run, no other net touched

Its 8_final.odb equals 8_timed.odb byte for byte. A probe configuration that
froze every metal and via layer from 8_timed.odb, as the 133 MHz part's
trunk ECO configuration does for four, could not run::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself

With no change to judge, the grade has no trunk ECO configuration. Its
whole run is its own configuration, signoff/sfb_chip_150.toml, and in place
of the base layer check ``make signoff GRADE=150`` holds 8_final.odb equal
to 8_timed.odb with ``cmp``, which fails on the 133 MHz part's pair from
run 24 (``differ: byte 94521135``).

4 Whole sign-off run (run 30)
=============================

``make signoff GRADE=150 THREADS=8`` on run 30's build wrote the GDS with
seal ring and fill, the views, and ran ``signoff run
signoff/sfb_chip_150.toml --record -j 8`` beside the traffic load's power
run and the own checks. Its traffic run stopped at once, since the Makefile
still named the 133 MHz part's bench run (``test=workload,seed=1``), and the
grade's bench runs its workload at 20 ns bits::

    ERROR power        0 of 1 items passed, 126 s
            error run: power.workload is plusargs, or one of the bench's runs:
            test=workload,seed=1,spw_bit_ns=20, test=bist,seed=2, ...

so power_em.py failed at the end and ``make signoff`` exited 2. The Makefile
now names the grade's run (commit de46d51), and the traffic load was run by
hand with it, ``signoff run signoff/sfb_chip_150.toml -D build=build/g150 -D
workload=test=workload,seed=1,spw_bit_ns=20 --only power,ir`` (power 5 of 5,
IR 2 of 2, 119.83 mW). The whole run ended::

    SIGNOFF FAIL sfb_chip_150 (not signed off): 27 passed; failed: routing, slack;
    not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=45796 die_area_um2=6.9215e+06 ... power_mw=168.17
    period_ns=6.666 setup_slack_ns=0.17007 hold_slack_ns=0.065888 ...

The slack check failed only on the pending row of route trial 2's miss::

    FAIL  slack        60 of 61 items passed, 496 s
            fail pending/*: nothing fails under the pending row sfb_chip_150:slack: remove the row

and the routing check on four Metal2 shorts and the top_layer tool row::

    FAIL  routing      4 of 6 items passed, 1137 s
            fail rules/Short/Metal2: 4 in .../routing/violations.txt: clk_core_trunk025471 and
            inst:u_pad_clk_core.u_cell at 369.803 2310.000 um, ...
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 768.000 105.000 um, ...

The run's ``--record`` wrote its figures into runs/signoff.csv as the
``sfb_chip_150`` rows. Run 33's record (run record 032) has since replaced
five of them with the figures of run 31's route, which run 33 built again.
The routed picture in runs/ is now run 33's GDS, routed with the keep-out
at the clk_core pad's pin, and shown in run record 032.

Every other check passed: DRC with the kit's extra rules 3 of 3 (6,257 s),
LVS 24 of 24, equivalence 6 of 6, rtl 6 of 6, gatesim 24 of 24, electrical
28 of 28, clocks 27 of 27, crossings 16 of 16, the goals 3 of 3 (with
``die_area_um2`` 6,921,530 um2). The table gives the grade's figures by
class from the whole run and the own checks.

==========================================  ===============================================
Class                                       Run 30
==========================================  ===============================================
Setup, func, shift and bist, three corners  +0.170 ns
Hold, func, shift and bist, three corners   +0.066 ns
Slew, capacitance and fanout                28 of 28 items
Routing                                     4 Metal2 shorts; top_layer tool row
DRC with seal ring and fill; LVS            3 of 3; 24 of 24
Equivalence, rtl, gate-level bench          6 of 6, 6 of 6, 24 of 24
Bench, coverage, mutants                    17 of 17; 3 of 3; 2 of 2
Goals                                       3 of 3 (4 lane clocks a word, 95.16%, die)
clk_core insertion, slow / typ / fast       2.511 / 1.621 / 1.122 ns
clk_core skew, slow / typ / fast            0.487 / 0.313 / 0.213 ns
clk_core trunk at twice minimum width       0 of 17 pieces narrow at every corner
Utilization                                 51.32%, square
==========================================  ===============================================

The shorts lie where the trunk's first net enters the clk_core pad's p2c
pin. The pin is 0.29 um wide on Metal2 (369.83 to 370.12 um) and the pad is
a Metal2 obstruction from its lower edge at 2,310.00 um up. The router came
up on Metal2 at the pin's centre with the trunk's 0.4 um wide rule and ended
on the pad's edge, so the wire overhung the pin by 0.055 um each side and
touched the obstruction. The 133 MHz part's router had entered the same pin
through its Metal3 shape, 0.5 um wide, where the pad's Metal3 obstruction
starts 2 um higher. The route stage now puts a Metal2 keep-out below the
pin while it routes (commit 6721cfd, grade only), and run 31 judges it.

5 Power, IR drop and current density (run 30)
=============================================

power_em.py on the whole run and the hand-run traffic load::

    BIST on all nine macros  test=bist,seed=2       49700 to 83940 ns     168.167   12.063  156.103  (peak)
    traffic under replay     test=workload,...      306150 to 346150 ns   119.826   18.452  101.374
    The peak is test=bist,seed=2, the higher core load. At 1.25 times it the chip draws
    210.208 mW, 195.129 mW of it on the core supplies.

    test=bist,seed=2       VDD    10.065  0.8387    12.581  1.0484    24.00   PASS
    test=bist,seed=2       VSS    11.304  0.9420    14.130  1.1775    24.00   PASS

    Metal1             VSS     0.5895 mA/um     0.600   98.2%  (1042.93, 370.44)      PASS
    PASS IR drop under 2% and current density under 60% of the LEF limit at 1.25 times each load

The peak, 168.2 mW, is the plan's estimate of 170 mW. Current density is
98.2% of the 60% allowance (58.9% of the LEF limit) on the Metal1 VSS rail
beside the south VSS pad, against the plan's estimate of about 84%, so the
grade has under 2% of margin there. Each core supply pad's current at 1.25
times the BIST load is given in the integration notes, section 12.

6 Route with the pad pin keep-out (run 31)
==========================================

Run 31 repeated the route, ECO, timing and trunk stages on run 30's tree at
commit 6721cfd, with ``THREADS=6`` in a build folder of its own. The trunk
now enters the pad's pin through Metal3::

    Metal2  (371.52, 2308.32) to (371.52, 2309.58)
    Metal3  (370.08, 2309.58) to (371.52, 2309.58)
    Metal3  (370.08, 2309.58) to (370.08, 2310.145), into the pin's 0.5 um Metal3 shape

The ECO stage needed three rounds again (36 drive buffers, 18 SRAM input
buffers, 20 crossing delay cells) and ended at +0.107 ns, which the timing
stage kept, and the trunk stage again found no narrow piece and left the
database unchanged. ``signoff run signoff/sfb_chip_150.toml --only
routing,antenna,slack,electrical,parasitics`` on it gave::

    PASS  antenna      1 of 1 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   28 of 28 items passed, 190 s
    PASS  slack        60 of 60 items passed, 190 s
    FAIL  routing      5 of 7 items passed, 355 s
            fail pending/rules/Short/Metal2: nothing fails under the pending row
            sfb_chip_150:routing:rules/Short/Metal2: remove the row
            fail top_layer: 62 nets above Metal5: ... [open: tool: ...]
    figures: wire_length_um=3.1144e+06 period_ns=6.666 setup_slack_ns=0.1071 hold_slack_ns=0.065764

The shorts are gone and the row is removed, which leaves routing open only
under its tool row. Setup is +0.107 ns and hold +0.066 ns. Its GDS, streamed
and filled as ``make gds`` does, then passed LVS::

    PASS  lvs          24 of 24 items passed, 1857 s

7 Not run or open
=================

- Run 31's layout was judged only by the checks named in section 6 and
  LVS. Its DRC, power, IR drop, own checks and views were not run, and the
  release build of the grade will be the first whole run of this route.
- Neither release build of release 2.0 was run: ``make signoff GRADE=150
  THREADS=6`` and ``make signoff THREADS=8`` at one commit.
- Run 30's ``make signoff`` exited 2 on the traffic load's bench run name,
  and its record was not written (the whole run failed). The traffic load
  ran by hand, and power_em.py by hand on the two runs.
- The current density at 1.25 times the BIST load is 98.2% of the
  allowance, within 2% of the limit.
- The routing check's top_layer item stays open under its tool row.
