=====================================================
Runs 47 to 50: the link and SpaceWire defect revision
=====================================================

Runs 47 and 48 lay out both parts at 85e1ad9, the RTL revision that
mends five defects found at the pins and in the crossing files: the 133
MHz part by ``make signoff THREADS=8`` (run 47) and the grade by ``make
signoff GRADE=150 THREADS=6`` (run 48), side by side from 18:48, each in a
clean clone of the repository with an empty build folder under /var/cache.
Run 49 is a hand-run trial of shared tie cells on run 47's power grid
database, and run 50 a hand-run clock tree stage trial on both placements. Two earlier builds of both parts at e4f8cb1, before the restart
mend was merged, were stopped at their clock tree stage and decided
nothing.

1 The revision
==============

=====================================================  ==========================================  =========
Defect                                                 Mend                                        Commit
=====================================================  ==========================================  =========
A release in the cycle in which the acknowledge        The timer replays only frames that the      dd0c3a5
timer runs out replayed the stale retry slot N mod 8   release of that cycle leaves
as new frame N                                         unacknowledged (retry_ctrl)
An ``FCT_INTERVAL`` under about 20 cycles starved the  FCT repeats and their timer wait while the  aebee38
EDF of the frame being sent                            frame word queue holds words (link_tx)
A lane link restart in mid-packet spliced packets in   The receiver ends a VC's open packet with   e07ef87
both directions                                        EEP, the sender drops the rest of a packet
                                                       it had begun (vc_rxbuf, link_tx)
A SpaceWire link that restarted with its staging FIFO  Connecting moves to Run only once both      fbcf5a4
full entered Run without having sent an FCT            FCTs have passed (spw_link)
The core datapath reset cleared lane_tx_cdc's clk_tx   The clk_tx side samples the reset through   0a052fa,
side asynchronously while lane_tx kept fetching        a synchronizer and drains the FIFO, and     5b55177
                                                       the core side reads it as full until then
=====================================================  ==========================================  =========

Each defect has a test that fails on bf3379e's RTL and passes on the
revision, at both grades (``signoff run --only design,bench`` for the top
bench, ``tb/unit/lane/run.sh`` for the crossing). The failing lines at
bf3379e::

    latency   new frame 8 carries the data of frame 0 from its retry slot            (7.5 ns)
    latency   new frame 14 carries the data of frame 6                               (6.666 ns)
    timers    9 FCTs inside one frame since its SDF, so its EDF waits
    restarts  VC 2 delivered bytes 256 to 299 ... as a good packet with EOP, without its first frames
    restarts  port 3 gave 296 bytes EOP ..., expected 40 bytes
    timers    spw node 1: N-character 33 received in Connecting, before the chip's first FCT
    tb_tx_fetch  read_valid changed at 22711.300 ns, 6.300 ns after the clk_tx edge

The restart mend also has a directed unit test (``link_loop_tb +cut``),
which fails on the unmended RTL and on either half of the mend alone.

The revision adds 33 flip-flops and 780 cells to the synthesized netlist
(34,842 to 35,622 cells, 662,368 to 669,241 um2 of cells). The bench
files were merged after the builds started (8d35804), so the whole runs
below judge bf3379e's bench on the new RTL; the new bench was run on the
same RTL by ``signoff run --only lock,design,bench,coverage,mutants`` at
8d35804 (section 4).

2 Run 47, the 133 MHz part
==========================

The flow's stages, slow corner, own timing:

=====================================  ===========================  ==========================
Stage                                  Run 47                       Run 45 (e2e5a08)
=====================================  ===========================  ==========================
Synthesis                              35,622 cells                 34,842 cells (bf3379e)
Legalization, utilization              48.4%                        not logged
Clock tree stage, leaves delayed       1,756, 1,193, 109, 21        1,605, 597, 84, 38
(rounds 0 to 3)
Clock tree stage, latest clk_core      3.322 ns                     3.214 ns
Clock tree stage, utilization          52.8%                        52.3% (stage trial)
Route stage                            setup +0.166 ns, 53.1%       setup -0.216 ns
ECO rounds to closure                  3 (setup -2.072, +0.182,     4 (-3.914, -0.003,
                                       +0.241 ns)                   -0.143, +0.126 ns)
Final cells, utilization               52,523, **53.48%**           50,343, 52.86%
=====================================  ===========================  ==========================

The ECO's rounds::

    round 0: setup -2.072 ns, 0 open nets, 124 slow drivers, 41 slow SRAM inputs, 68 hold misses, 443 early clock leaves
    round 1: setup 0.182 ns, 1 open nets, 0 slow drivers, 3 slow SRAM inputs, 10 hold misses, 28 early clock leaves
    round 2: setup 0.241 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses, 0 early clock leaves

The revision's 780 cells explain about 0.2 points of the 0.6-point rise in
utilization. The rest comes from the clock tree stage, whose balance
delayed 3,079 leaves against 2,324 in run 45, since its latest clk_core
sink came 0.108 ns later (3.322 ns), and from the ECO. Which sink set the
later latest arrival was not traced.

3 Run 48, the grade
===================

=====================================  ===========================  ==========================
Stage                                  Run 48                       Run 46 (e2e5a08)
=====================================  ===========================  ==========================
Synthesis                              35,585 cells                 not logged
Legalization, utilization              47.0%                        not logged
Clock tree stage, leaves delayed       1,785, 1,317, 333, 70        1,775, 932, 85, 9
(rounds 0 to 3)                                                     (stage trial)
Clock tree stage, latest clk_core      3.492 ns                     3.366 ns (stage trial)
Clock tree stage, utilization          51.5%                        51.0% (stage trial)
Route stage                            setup -0.155 ns, 52.1%       not logged
ECO rounds                             5, repairs left              5
Final cells, utilization               54,806, 52.5% (flow)         52,335, 51.76%
=====================================  ===========================  ==========================

The ECO's rounds::

    round 0: setup -0.155 ns, 0 open nets, 24 slow drivers, 12 slow SRAM inputs, 16 hold misses, 845 early clock leaves
    round 1: setup -0.093 ns, 0 open nets, 1 slow drivers, 0 slow SRAM inputs, 9 hold misses, 13 early clock leaves
    round 2: setup 0.085 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 8 hold misses, 1 early clock leaves
    round 3: setup 0.079 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 1 hold misses, 341 early clock leaves
    round 4: setup 0.082 ns, 0 open nets, 0 slow drivers, 1 slow SRAM inputs, 1 hold misses, 15 early clock leaves
    repairs left after 4 rounds
    delay cells ahead of early clk_core leaves: 1200

Round 3 found 341 leaves early by over 0.50 ns, where round 2 had found
one: the latest sink moved 0.048 ns later (3.127 to 3.175 ns) and took
hundreds of leaves that stood at the window's edge across it. Round 3,
the last that repairs, delayed them, and round 4, which only times, still
found one hold miss, one slow SRAM input and 15 early leaves. Nothing
repairs hold after it, since the timing stage repairs setup only. Sign-off's
slack check then failed on hold in shift::

    FAIL  slack        59 of 60 items passed, 870 s
            fail hold/shift/fast_1p32V_m40C: -0.008835 ns (at least 0), u_core.u_lane.u_tx_cdc.write_gray[2]$_DFFE_PN0P_/Q to u_core.u_lane.u_tx_cdc.g_write_sync[2].u_sync.stage1$_DFF_PN0_/D; 2 of 19539 endpoints miss, by 0.01032 ns in all

In shift mode ``clk_tx`` is ``clk_core`` behind the test multiplexer, so
the write pointer's path into the ``clk_tx`` synchronizer is timed for
hold. It was not mended at this commit (section 5).

4 Sign-off of both runs
=======================

Run 47's whole run (``signoff run signoff/sfb_chip.toml --record -j 8``,
func, shift and bist at slow, typical and fast, DRC with the kit's extra
rules)::

    PASS  crossings    18 of 18 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  bench        17 of 17 items passed, 683 s
    OPEN  routing      5 of 6 items passed, 898 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 761.000 105.000 um, ... [open: tool: ...]
    PASS  electrical   28 of 28 items passed, 901 s
    PASS  slack        60 of 60 items passed, 924 s
    PASS  clocks       27 of 27 items passed, 1212 s
    PASS  power        5 of 5 items passed, 1317 s
    PASS  ir           2 of 2 items passed, 2136 s
    PASS  gatesim      24 of 24 items passed, 3019 s
    PASS  lvs          24 of 24 items passed, 3321 s
    PASS  mutants      2 of 2 items passed, 4368 s
    PASS  rtl          6 of 6 items passed, 4404 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN sfb_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.241 ns (func and bist, slow), hold +0.049 ns (fast,
every mode), 52,523 cells, cell area 1,016,485 um2, BIST load 107.18 mW
(run 45: 102.83 mW; goal 128.7 mW), traffic load 88.12 mW, coverage
98.99% of lines and 98.21% of branches, mutants 93.3% (control 85.0%),
IR drop 0.63%. ``make signoff THREADS=8`` exited 2 on two own checks:

- utilization.tcl: ``FAIL utilization 53.48%, target 52% within 1 point``;
- check_routed_layers.tcl: ``FAIL 62 signal nets with two or more pins
  have no wire``. These are the port nets, on which a pad cell and its
  bond pad join by their overlap. The script was mended at 26f2f73 and run
  by hand on run 47's 8_final.odb: ``ROUTED LAYERS PASS: 52232 routed
  signal nets, every shape and via on Metal5 or below``, and with
  ``ROUTED_LAYERS_FAULT=top`` it failed on the redrawn net.

Every other own check passed: clk_core insertion 3.030 / 1.937 / 1.325 ns
and skew 0.487 / 0.299 / 0.199 ns at slow / typical / fast, the trunk 0 of
25 pieces narrow, the clock gate check and its faults, check-views, scan
shift through six chains, the four-state check, memory BIST with its
forced fault, the selftest (54 of 54) and power_em.py (Metal1 at worst
64.4% / 77.8% of the allowance on the BIST / traffic maps, drop at most
0.99%, the south VSS pad 31.2% of its net).

Run 48's whole run (``-j 6``)::

    PASS  crossings    18 of 18 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 556 s
    PASS  electrical   28 of 28 items passed, 864 s
    FAIL  slack        59 of 60 items passed, 870 s
    PASS  bench        17 of 17 items passed, 1953 s
    PASS  lvs          24 of 24 items passed, 1970 s
    PASS  power        5 of 5 items passed, 2170 s
    FAIL  clocks       24 of 27 items passed, 2686 s
            fail slew/func/typ_1p20V_25C: 222.03 ps (at most 150), u_core.u_link_layer.u_link_tx.read_q3$_DFF_PN0_/CLK; 6 of 8669 pins over
    OPEN  routing      5 of 6 items passed, 3740 s
    PASS  ir           2 of 2 items passed, 4003 s
    PASS  gatesim      24 of 24 items passed, 4212 s
    PASS  rtl          6 of 6 items passed, 5085 s
    PASS  mutants      2 of 2 items passed, 5122 s
    PASS  drc          3 of 3 items passed, 6130 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL sfb_chip_150 (not signed off): 26 passed; failed: slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.082 ns, hold -0.009 ns, 54,806 cells, cell area
1,043,244 um2, BIST load 125.41 mW (run 46: 118.77 mW; goal 142.9 mW),
traffic load 104.91 mW (run 46: 96.58 mW), coverage 99.01% of lines and
98.19% of branches, mutants 93.3% (control 85.0%), IR drop 0.66%.
power_em.py failed on the traffic map::

    test=bist,seed=2       VDD     7.528  0.6273      9.410   0.7842    24.00  (1027.92, 1108.05)     clkbuf_6_5_0_core_clk_core         PASS
    test=workload,seed=1,spw_bit_ns=20 VDD     6.123  0.5102     10.106   0.8422    24.00  (1225.4, 910.527)      clk_gate_feed1823270               PASS
    Metal1             VDD     0.4094 mA/um     0.600   68.2%  (1013.17, 1107.54)     PASS
    Metal1             VDD     0.5349 mA/um     0.600   89.2%  (1013.17, 1107.54)     FAIL
    FAIL Metal1 of VDD with test=workload,seed=1,spw_bit_ns=20 scaled to 1.25 times the peak, 89.2% of the limit

The worst place is on the rail row at y 1,107.54 um where run 46 read
80.7% on the BIST map, among the upper clk_core buffers beside the rxbuf3
SRAM. The traffic load grew by 8.3 mW and the clock network's power on
the BIST load by 6.6 mW (54.55 against 48.00 mW), while the ECO added
1,200 balance delay cells; the rise was not traced further. The core
supply pads share each net as before, the south pads most (VDD 29.1%,
VSS 30.6% on the BIST map, 118.1 mA a net).

The slew is that of run 46 again: one gate clone,
``u_datapath_gate.u_icg.u_cell_clone958``, drives ``mem_addr[0]`` (y
986.6 um) and ``read_q3`` (y 1,141.6 um), on either side of the retry
buffer SRAM, through ``clk_gate_buffer1040``, now a ``sg13g2_buf_4``.
The stronger buffer alone does not carry the wire round the macro. Its own
checks passed but routed_layers (as at 133 MHz, mended and passed by hand:
54,498 routed signal nets): utilization 52.53%, clk_core insertion 3.204 /
2.052 / 1.483 ns and skew 0.511 / 0.321 / 0.292 ns, the trunk 0 of 14
pieces narrow, check-views, scan shift, four-state and memory BIST.

The new bench (7021acb, with every VC cut at the restart) on the same RTL
and on each run's netlists, ``signoff run signoff/sfb_chip.toml -D
build=... --only lock,design,bench,coverage,mutants,gatesim`` and the same
with signoff/sfb_chip_150.toml: bench 17 of 17, gatesim 24 of 24,
coverage 99.41% of lines and 98.80% of branches (99.42% and 98.80% at the
grade), mutants 28 of 30 and 18 of 20 at both. The whole runs' survivor 93 (``drop[0]`` stuck at 0 in link_tx, so VC 0 never
sends again after a cut) is caught by it; with the old bench the mutant
passed the ``restarts`` run, with the new one it fails::

    918800.0 ns BENCH ERROR check failed: VC 0 carried the packet after its cut one whole (link protocol, section 5.3)

The pictures show runs 47 and 48's final GDS.

.. image:: sfb_chip_run47.png
   :width: 400

.. image:: sfb_chip_150_run48.png
   :width: 400

5 Trials after the runs
=======================

Run 49 took run 47's power grid database through f2234bf's placement
(tie cells shared within 30 um tiles, up to eight loads) and the later
stages to the ECO, by hand at 3 threads:

=====================================  ===========  ===========
Stage, utilization                     Run 47       Run 49
=====================================  ===========  ===========
Tie cells                              3,866        1,174
Global placement                       not logged   47.8%
Legalization                           48.4%        47.9%
Clock tree stage                       52.8%        52.3%
Route stage (setup)                    53.1%        52.5%
                                       (+0.166 ns)  (-0.120 ns)
ECO, final round (setup)               53.48%       52.9%
                                       (+0.241 ns)  (+0.179 ns)
=====================================  ===========  ===========

Its ECO ended in round 3 with nothing left to repair. 52.9% is inside the
band by 0.1 point only.

Run 50 was the clock tree stage of a change that halves every group of
registers whose mean place lies on a macro, run by hand at 3 threads on
runs 47 and 48's placements:

=====================================  =====================  =====================
Clock tree stage                       133 MHz                Grade
=====================================  =====================  =====================
Gates placed off a macro               0 (8 in run 47)        1, a single register
                                                              (14 in run 48)
Latest clk_core sink, first / last     3.434 / 3.473 ns       3.354 / 3.354 ns
balance round                          (3.322 in run 47)      (3.489 / 3.492)
Leaves delayed, rounds 0 to 3          1,877, 1,487, 773,     1,684, 877, 69, 1
                                       818
Utilization                            53.5% (52.8%)          51.1% (51.5%)
=====================================  =====================  =====================

At the grade the change took the late pair off their shared gate and
lowered the balance's delay cells. At 133 MHz the balance did not settle:
its latest sink grew in each round, 818 leaves were still delayed in
the last one, and the stage ended at 53.5% against run 47's 52.8%. The
change was therefore not committed, and the grade's slew miss stays open.
Which sink set the later arrival was not traced.

6 State
=======

- The five defects are mended in the RTL, each with a test that fails
  without its mend, and both parts were laid out with them.
- Neither part closed at 85e1ad9. The 133 MHz part passed every sign-off
  check but the top_layer tool row, and missed the utilization band
  (53.48%). The grade missed hold by 0.009 ns on two shift paths (the
  ECO's round limit, after a balance round delayed 341 leaves) and clock
  pin slew on two pins (a gate driving registers on either side of a
  macro). signoff/pending lists each miss.
- Tie sharing is committed (f2234bf) and takes about 0.6 points off the
  133 MHz part (run 49), which leaves 0.1 point of margin. The hold and
  slew misses at the grade have no committed fix.
- The grade also missed power_em.py's 80% density target on the traffic
  map (89.2%), on the rail row of run 46's miss. Not mended.
- Not run: any build through sign-off of f2234bf or 26f2f73, and a make
  signoff run of the mended routed-layer check (run by hand instead).
