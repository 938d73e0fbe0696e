=====================================================
Runs 45 and 46: release 2.1 of both parts
=====================================================

Runs 45 and 46 are release 2.1's builds: the 133 MHz part by ``make
signoff THREADS=8`` (run 45) and the grade by ``make signoff GRADE=150
THREADS=6`` (run 46), side by side from 02:27, each in a clean clone of
the repository with an empty build folder under /var/cache. Both started
at c86d023, the first commit that holds all of runs 41 to 44's fixes:
the clock tree balance within each clock, net names apart from instance
names, the trunk's shortened piece ends, gates placed off macros, a
``sg13g2_buf_2`` behind each gate of up to four registers, and the ECO's
fourth repairing round with repair_design kept off ``sg13g2_buf_1``.

Run 45's first whole sign-off run, at c86d023, passed electrical 28 of
28 and then failed that check on the pending row of run 42's one net
alone::

    FAIL  electrical   28 of 29 items passed, 589 s
            fail pending/*/*/*: nothing fails under the pending row sfb_chip:electrical:*/*/*: remove the row

That verdict cannot change later in a run, so the run was stopped at
04:57, 13 minutes in, the row removed (e2e5a08), and both clones moved
to e2e5a08, whose design inputs equal c86d023's::

    $ git diff --stat c86d023 e2e5a08 -- rtl constraints flow scripts designs 'signoff/*.toml' Makefile design.json tb tests .ci
    $

The 133 MHz part's ``make signoff THREADS=8`` was then started again in
its clone. Every stage's content stamp was unchanged, so it rebuilt
nothing and went straight to the sign-off runs and the own checks. The
grade's ``make signoff`` was in its ECO stage when its clone moved, and
went on; its sign-off runs read e2e5a08's signoff/pending. Both
``make signoff`` runs below are thus of e2e5a08, with every database
built from an empty folder.

1 Run 45, the 133 MHz part
==========================

Synthesis, floorplan and placement equal runs 37 to 42's (5_place.odb
sha256 2547708314b2e247...). The clock tree stage (placement estimate,
slow corner):

- 1,775 leaf gates, 1,364 of them clones, 4 placed at their register
  nearest the registers' mean place since that lay on a macro; 29 leaf
  gates moved to a nearer leaf buffer; none left off the tree;
- a ``sg13g2_buf_2`` behind each gate of up to four registers, else a
  ``sg13g2_buf_4``;
- balance within each clock: latest leaf 3.214 ns (clk_core) and 1.632 ns
  (clk_rx), 1,605, 597, 84 and 38 leaves delayed in rounds 0 to 3;
- utilization 52.3% (run 42: 52.6%).

The route stage: no overflow, no router violation, no antenna violation.
On global route parasitics clk_core's sinks lay within 2.174 to 2.711 ns,
5 leaves early by over 0.45 ns, and after its balance within 2.314 to
2.725 ns. Setup at the slow corner -0.216 ns before the ECO.

The ECO's rounds (own timing, slow corner arrivals)::

    round 0: clk_core sinks 2.256 to 2.774 ns (spread 0.518), 1991 leaves, 0 sinks on no leaf, 3 leaves early by over 0.50 ns
    round 0: setup -3.914 ns, 0 open nets, 137 slow drivers, 37 slow SRAM inputs, 18 hold misses, 3 early clock leaves
    delay cells ahead of crossing registers: 178, two for each
    round 0: nets routed again: 3985
    round 1: clk_core sinks 2.153 to 2.708 ns (spread 0.556), 1991 leaves, 0 sinks on no leaf, 2 leaves early by over 0.50 ns
    round 1: setup -0.003 ns, 2 open nets, 0 slow drivers, 0 slow SRAM inputs, 9 hold misses, 2 early clock leaves
    round 1: nets routed again: 513
    round 2: clk_core sinks 2.273 to 2.764 ns (spread 0.491), 1991 leaves, 0 sinks on no leaf, 0 leaves early by over 0.50 ns
    round 2: setup -0.143 ns, 0 open nets, 1 slow drivers, 0 slow SRAM inputs, 4 hold misses, 0 early clock leaves
    round 2: nets routed again: 146
    round 3: clk_core sinks 2.273 to 2.765 ns (spread 0.492), 1991 leaves, 0 sinks on no leaf, 0 leaves early by over 0.50 ns
    round 3: setup 0.126 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses, 0 early clock leaves

Round 3 found nothing to repair, so the ECO ended there. The round 0
setup figure is before any repair, on the route stage's extracted
parasitics with the new crossing cells. The timing stage found setup
+0.126 ns (own timing, slow corner) and nothing to repair: 8_timed.odb
equals 8_eco.odb, 50,343 cells. The trunk stage found every trunk piece
at full width (0 narrow) and left the database unchanged.

The project's own checks on the final layout (``make signoff``), all
passed:

- utilization **52.86%** of the 62-step core (run 42: 53.10%), the core
  square; the ``sg13g2_buf_2`` behind 1,527 of the 1,775 gates saved 0.24
  points;
- clk_core insertion 2.793 / 1.892 / 1.371 ns and skew 0.496 / 0.392 /
  0.315 ns at slow / typical / fast (run 42: 0.484 / 0.317 / 0.261 ns;
  the smaller gate buffers widen the typical and fast spread), trunk 0 of
  19 segments under twice the minimum width at every corner;
- the clock gate check, check-views (LEF, Liberty at three corners within
  0.001 ns, each mode's SDC at slow and fast), the trunk stage's ``cmp``,
  scan shift through all six chains, the four-state reset check, memory
  BIST on all nine macros and its forced fault on u_rxbuf2, and the
  selftest (54 of 54 cases met).

Sign-off's whole run (``signoff run signoff/sfb_chip.toml --record -j
8``, func, shift and bist at slow, typical and fast, DRC with the kit's
extra rules)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 202 s
    PASS  crossings    16 of 16 items passed, 416 s
    PASS  grid         11 of 11 items passed, 492 s
    PASS  parasitics   3 of 3 items passed, 494 s
    PASS  electrical   28 of 28 items passed, 496 s
    PASS  bench        17 of 17 items passed, 501 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  slack        60 of 60 items passed, 513 s
    PASS  corners      15 of 15 items passed, 516 s
    OPEN  routing      5 of 6 items passed, 672 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 761.000 105.000 um, ... [open: tool: ...]
    PASS  macros       11 of 11 items passed, 829 s
    PASS  coverage     3 of 3 items passed, 934 s
    PASS  exceptions   3 of 3 items passed, 1122 s
    PASS  clocks       27 of 27 items passed, 1122 s
    PASS  sdc          31 of 31 items passed, 1123 s
    PASS  constrained  26 of 26 items passed, 1289 s
    PASS  power        5 of 5 items passed, 2196 s
    PASS  ir           2 of 2 items passed, 2738 s
    PASS  lvs          24 of 24 items passed, 2788 s
    PASS  gatesim      24 of 24 items passed, 3075 s
    PASS  rtl          6 of 6 items passed, 4010 s
    PASS  mutants      2 of 2 items passed, 4401 s
    PASS  drc          3 of 3 items passed, 9368 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN sfb_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``make signoff THREADS=8`` exited 0. The whole run ended SIGNOFF OPEN on
the routing check's top_layer item alone, under its 'tool:' row, seen
again with signoff 1.6d: 28 checks passed, among them crossings 16 of 16,
electrical 28 of 28, clocks 27 of 27 (worst clock pin slew 114.5 ps, port
skew at most 0.682 ns), drc 3 of 3 with the kit's extra rules (9,368 s)
and goals 4 of 4. Its figures: setup +0.126 ns (func and bist, slow),
hold +0.022 ns (shift, fast; +0.045 ns in func), 50,343 cells, cell area
994,812 um2, wire length 3.014e+06 um, coverage 99.39% of lines and
98.75% of branches, mutants 93.3% (control 90.0%), IR drop 0.545%.

Power of the final layout, by group (scripts/power_groups.py, which
equals sign-off's groups to the last digit at both loads), in mW:

=============  ==================  ==================  ==================  ==================
Group          Release 2.0 BIST    Run 45 BIST         Release 2.0         Run 45 traffic
                                                       traffic
=============  ==================  ==================  ==================  ==================
Clock network  46.280              38.406              45.041              43.393
Registers      48.641              7.950               44.725              21.414
Logic          2.366               2.332               1.241               1.254
Macros         42.083              42.081              0.078               0.078
Pads           12.063              12.062              18.359              18.004
Total          151.432             **102.832**         109.444             84.144
=============  ==================  ==================  ==================  ==================

The BIST load stays the peak and falls 32.1% (goal: at most 128.7 mW,
15% below release 2.0); the traffic load falls 23.1%. Release 2.0's
figures are run 34's (runs/034_power_baseline.rst). 7,126 flip-flops with
quiet D and Q now draw 0.44 uW each at the BIST load, against 5.61 uW in
release 2.0.

power_em.py on both loads' maps at 1.25 times the BIST peak (128.54 mW,
113.46 mW of it on the core supplies)::

    test=bist,seed=2       VDD     6.331  0.5276      7.914   0.6595    24.00  (1225.4, 902.967)      clk_gate_feed1822482               PASS
    test=bist,seed=2       VSS     6.537  0.5447      8.171   0.6809    24.00  (1793.16, 974.863)     eco_pin_buffer026789               PASS
    test=workload,seed=1   VDD     5.098  0.4248      8.745   0.7288    24.00  (1225.4, 902.967)      clk_gate_feed1822482               PASS
    test=workload,seed=1   VSS     4.776  0.3980      8.193   0.6828    24.00  (1433.52, 1111.71)     clkload8                           PASS
    Metal1             VDD     0.2983 mA/um     0.600   49.7%  (1246.17, 903.42)      PASS
    Metal1             VDD     0.4203 mA/um     0.600   70.0%  (1252.49, 903.42)      PASS
    PASS IR drop under 2% and current density at most 80% of 60% of the LEF limit on every load's map at 1.25 times the peak

The Metal1 lines are the BIST map's and the traffic map's worst (release
2.0: 74.7% and 77.0%). Each core net carries 94.6 mA (release 2.0:
145.2 mA); the pads' currents are in doc/integration.rst, section 9.1.

The picture shows run 45's final GDS, drawn by flow/sfb_chip/picture.py.

.. image:: sfb_chip_2_1_run45.png
   :width: 400

2 Run 46, the grade
===================

Synthesis, floorplan and placement equal runs 43 and 44's (5_place.odb
sha256 4060ea8402f2d9c6...). The clock tree stage (placement estimate,
slow corner):

- 1,781 leaf gates, 1,370 of them clones, 8 placed at their register
  nearest the registers' mean place; 28 leaf gates moved to a nearer leaf
  buffer; none left off the tree; a buffer behind each gate;
- balance within each clock: latest leaf 3.366 ns (clk_core) and 1.728 ns
  (clk_rx), 1,774, 932, 86 and 9 leaves delayed in rounds 0 to 3;
- setup -0.398 ns by placement estimate; utilization 51.0%.

The route stage: no overflow, no router or antenna violation; the trunk
step widened the clk_core pad's Metal2 piece with its ends 0.200 and
0.180 um past its points, as in runs 43 and 44. On global route
parasitics clk_core's sinks lay within 2.519 to 3.165 ns with 678 leaves
early by over 0.45 ns (run 44: 2.543 to 3.104 ns, 186 leaves), and after
the stage's balance within 2.646 to 3.198 ns with 243 still early. Setup
at the slow corner -0.179 ns before the ECO.

The ECO's rounds::

    round 0: clk_core sinks 2.381 to 2.924 ns (spread 0.542), 1999 leaves, 0 sinks on no leaf, 9 leaves early by over 0.50 ns
    round 0: setup -0.179 ns, 0 open nets, 30 slow drivers, 9 slow SRAM inputs, 5 hold misses, 9 early clock leaves
    delay cells ahead of crossing registers: 178, two for each
    round 0: nets routed again: 2901
    round 1: clk_core sinks 2.358 to 2.878 ns (spread 0.519), 1999 leaves, 0 sinks on no leaf, 34 leaves early by over 0.50 ns
    round 1: setup 0.104 ns, 2 open nets, 1 slow drivers, 0 slow SRAM inputs, 1 hold misses, 34 early clock leaves
    round 1: nets routed again: 291
    round 2: clk_core sinks 2.442 to 2.938 ns (spread 0.496), 1999 leaves, 0 sinks on no leaf, 0 leaves early by over 0.50 ns
    round 2: setup 0.160 ns, 0 open nets, 1 slow drivers, 4 slow SRAM inputs, 3 hold misses, 0 early clock leaves
    round 2: nets routed again: 103
    round 3: clk_core sinks 2.438 to 2.994 ns (spread 0.557), 1999 leaves, 0 sinks on no leaf, 406 leaves early by over 0.50 ns
    round 3: setup 0.168 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 2 hold misses, 406 early clock leaves
    round 3: nets routed again: 2043
    round 4: clk_core sinks 2.488 to 2.992 ns (spread 0.504), 1999 leaves, 0 sinks on no leaf, 5 leaves early by over 0.50 ns
    round 4: setup 0.171 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses, 5 early clock leaves
    repairs left after 4 rounds

Round 4 is the last, which times and repairs nothing; the five leaves it
finds early stay as they are, within the 0.504 ns spread. The timing
stage found setup +0.171 ns and hold +0.065 ns (own timing, slow corner)
and nothing to repair: 8_timed.odb equals 8_eco.odb, 52,335 cells. The
trunk stage left the database unchanged.

The project's own checks on the final layout, all passed: utilization
**51.76%** of the 63-step core, square; clk_core insertion 3.021 / 1.964
/ 1.362 ns and skew 0.505 / 0.341 / 0.243 ns at slow / typical / fast,
trunk 0 of 17 segments narrow; the clock gate check, check-views, the
trunk stage's ``cmp``, scan shift, the four-state reset check, memory
BIST and its fault, and the selftest.

Sign-off's whole run (``signoff run signoff/sfb_chip_150.toml --record -j
6``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  placement    3 of 3 items passed, 450 s
    PASS  crossings    16 of 16 items passed, 514 s
    PASS  grid         11 of 11 items passed, 569 s
    PASS  antenna      1 of 1 items passed, 677 s
    PASS  parasitics   3 of 3 items passed, 823 s
    PASS  electrical   28 of 28 items passed, 827 s
    PASS  corners      15 of 15 items passed, 862 s
    PASS  slack        60 of 60 items passed, 868 s
    PASS  coverage     3 of 3 items passed, 913 s
    OPEN  routing      5 of 6 items passed, 1010 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 768.000 105.000 um, ... [open: tool: ...]
    PASS  bench        17 of 17 items passed, 1023 s
    PASS  exceptions   3 of 3 items passed, 3031 s
    FAIL  clocks       24 of 27 items passed, 3032 s
            fail slew/func/typ_1p20V_25C: 213.68 ps (at most 150), ... 2 of 8636 pins over
    PASS  sdc          31 of 31 items passed, 3032 s
    PASS  constrained  26 of 26 items passed, 3237 s
    PASS  lvs          24 of 24 items passed, 3250 s
    PASS  power        5 of 5 items passed, 4099 s
    PASS  macros       11 of 11 items passed, 4489 s
    PASS  ir           2 of 2 items passed, 5007 s
    PASS  gatesim      24 of 24 items passed, 5729 s
    PASS  rtl          6 of 6 items passed, 6368 s
    PASS  mutants      2 of 2 items passed, 6964 s
    PASS  drc          3 of 3 items passed, 9330 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL sfb_chip_150 (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The clocks check failed on clock pin slew alone, at the typical corner in
every mode::

    fail slew/func/typ_1p20V_25C: 213.68 ps (at most 150), u_core.u_link_layer.u_link_tx.retry_slot[0]$_DFFE_PN0P_/CLK; 2 of 8636 pins over

The two pins are both loads of one net, ``clk_gate_buffered993``: a
``sg13g2_buf_2`` at (1578.2, 1005.5) um behind a datapath gate clone,
driving ``pair_low[9]`` at y 990.4 um and ``retry_slot[0]`` at y
1,141.6 um, on either side of the retry buffer SRAM. This is run 43's
pair: its mean place lies on the macro, so the clone and its buffer stand
at the lower register (01ad328), and the buffer's net is routed round the
macro. In run 44, at 01ad328 before the gates of up to four registers
took a ``sg13g2_buf_2``, a ``sg13g2_buf_4`` drove the same pair and the
clocks check found no pin over the limit. At 133 MHz the four gates placed
off a macro passed.

``make signoff GRADE=150 THREADS=6`` exited 2: the whole run ended
SIGNOFF FAIL on clocks (27 passed, routing open under its tool row), and
power_em.py failed (below). Its figures: setup +0.171 ns (func and bist,
slow), hold +0.008 ns (shift, fast; +0.048 ns in func), 52,335 cells,
cell area 1,015,202 um2, wire length 3.121e+06 um, coverage 99.40% of
lines and 98.74% of branches, mutants 93.3% (control 90.0%), IR drop
0.630%, drc 3 of 3 (9,330 s).

Power by group (scripts/power_groups.py, equal to sign-off's groups), in
mW:

=============  ==================  ==================  ==================  ==================
Group          Release 2.0 BIST    Run 46 BIST         Release 2.0         Run 46 traffic
                                                       traffic
=============  ==================  ==================  ==================  ==================
Clock network  51.405              47.999              50.007              53.640
Registers      54.563              8.800               49.971              23.959
Logic          2.745               2.522               1.316               1.291
Macros         47.384              47.385              0.079               0.079
Pads           12.063              12.061              18.452              17.610
Total          168.159             **118.766**         119.825             96.579
=============  ==================  ==================  ==================  ==================

The BIST load stays the peak and falls 29.4% (goal: at most 142.9 mW);
the traffic load falls 19.4%.

power_em.py on both loads' maps at 1.25 times the BIST peak (148.46 mW,
133.38 mW of it on the core supplies)::

    test=bist,seed=2       VDD     7.563  0.6302      9.454   0.7878    24.00  (778.8, 1107.54)       ANTENNA_169                        PASS
    test=bist,seed=2       VSS     7.247  0.6039      9.059   0.7549    24.00  (1737.36, 937.05)      clkbuf_6_31_0_core_clk_core        PASS
    test=workload,seed=1,spw_bit_ns=20 VDD     5.965  0.4971     10.075   0.8396    24.00  (774.197, 1107.09)     clk_gate_feed1723244               PASS
    test=workload,seed=1,spw_bit_ns=20 VSS     5.607  0.4672      9.471   0.7892    24.00  (1737.36, 937.05)      clkbuf_6_31_0_core_clk_core        PASS
    Metal1             VDD     0.4841 mA/um     0.600   80.7%  (891.71, 1107.54)      FAIL
    Metal1             VDD     0.4614 mA/um     0.600   76.9%  (891.71, 1107.54)      PASS
    FAIL Metal1 of VDD with test=bist,seed=2 scaled to 1.25 times the peak, 80.7% of the limit

The grade's density near the south VSS pad, release 2.0's hotspot, is
gone: the south VSS pad's connection reads 36.3% at worst. The new worst
place is a Metal1 VDD rail inside the core, at y 1,107.54 um, where the
BIST map's drop also peaks. The instances on the two rows that share that
rail between x 700 and 1,000 um (read from 8_final.odb) are twelve
``sg13g2_buf_16`` of the upper clk_core tree (clkbuf_2_*, clkbuf_4_*,
clkbuf_6_*) and of the rxbuf3 SRAM's read and write port trees, six
``sg13g2_buf_8`` (four gate feeds, two wire buffers), two SRAM port
gates and 13 delay cells, beside the rxbuf3 macro. No fix was made or
tried: the rail's current was not traced to each cell, and spreading
those buffers or strapping the rail more closely are both open.

The picture shows run 46's final GDS.

.. image:: sfb_chip_150_2_1_run46.png
   :width: 400

3 The fix for the grade's clock pin slew
========================================

At 4679565 a gate placed off a macro keeps the ``sg13g2_buf_4`` behind it
whatever its loads, since its registers lie on either side of the macro
and its buffer drives the wire round it. The clock tree stage of that
commit, run by hand at 4 threads in a clean clone on runs 45 and 46's
placements (5_place.odb as above):

===================================  ==============  ==============
Clock tree stage, 4679565            133 MHz         Grade
===================================  ==============  ==============
Gates placed off a macro             4               8
``sg13g2_buf_2`` behind gates        1,523 (1,527)   1,517 (1,525)
Latest leaf, clk_core / clk_rx       3.214 / 1.632   3.366 / 1.728
Leaves delayed, rounds 0 to 3        1,605, 597,     1,775, 932,
                                     84, 38          85, 9
Utilization                          52.3%           51.0%
===================================  ==============  ==============

The figures in brackets are runs 45 and 46's. ``clk_gate_buffered993`` at
the grade is now driven by a ``sg13g2_buf_4``. Every gate placed off a
macro had at most four registers, so the stage's database changes in both
parts and both must be built again at 4679565 or later; neither has been.
signoff/pending lists the grade's slew miss until a build shows it
mended.

The stage was then run again with gate_place marking the gates itself
(same behaviour, less state). The grade's 6_cts.odb came out byte for
byte as before. The 133 MHz part's did not, and neither did a third run
of the same script: the three differ only in the stage's last detailed
placement (HPWL after 2,327,404.2, 2,327,405.9 and 2,327,404.9 um), every
other logged figure equal. So at 4 threads the 133 MHz clock tree stage is
not repeatable to the byte in a hand-run trial; whether ``make`` builds
at 8 threads repeat it was not checked.

4 State
=======

- The 133 MHz part (run 45) met every sign-off check and own target at
  e2e5a08, open only under the top_layer tool row, with ``make signoff``
  exiting 0. It is not the release layout: 4679565 changes four buffers of
  its clock tree.
- The grade (run 46) missed sign-off's clock pin slew on two pins, mended
  in 4679565 and not yet built, and power_em.py's 80% density target
  (80.7%), not mended.
- No release run was made, and release 2.1 needs both parts built again
  at one commit from empty build folders.
- Both DRC runs with the kit's extra rules took over 9,300 s on one core
  each, against 6,662 s in run 42; the cause was not looked into.
