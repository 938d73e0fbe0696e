=====================================================================
Runs 41 to 44: three flow faults found on the way to release 2.1
=====================================================================

Runs 41 to 44 rebuilt both parts after runs 39 and 40, to show the fixes
of those runs' sign-off misses on whole builds. Each run was made in a
clean clone of the repository with its build folder under /var/cache,
the 133 MHz part by ``make signoff THREADS=8`` and the grade by ``make
signoff GRADE=150 THREADS=6``. Three faults of the flow stopped or spoilt
the first builds; each is mended at its cause below. No run of this
record is a release build: none reached the end at the commit that
follows all three fixes.

1 Run 41: both parts at 52a59d5
===============================

Both parts started from empty build folders at 52a59d5, which balances
each clock tree leaf within its own clock (plan 12.7). Runs 39 and 40 had
balanced every leaf against the latest leaf of all clocks, so each of the
elastic buffer's word gates on clk_rx, whose tree is about 1.6 ns deep
against clk_core's 3.2 ns, took four delay cells. That moved clk_rx's mean
arrival late, left the rx_sym capture registers 0.77 ns ahead of it, and in
shift put one such word 1.523 ns after clk_core's mean: the cause of two
of run 39's clock check misses. The clock tree stage of the 133 MHz part,
placement estimate at the slow corner, against a trial of the same stage
at ff8d853 on the same placement (5_place.odb sha256 2547708314b2e247...,
as in runs 37 to 39):

=======================================  ===============  ===============
Clock tree stage, 133 MHz                ff8d853 (trial)  52a59d5 (run 41)
=======================================  ===============  ===============
Latest leaf, clk_core / clk_rx           3.220 ns (all)   3.220 / 1.629 ns
Delay cells of the balance, rounds 0-3   1,696, 701,      1,624, 629,
                                         159, 110         87, 38
clk_rx mean arrival                      1.999 ns         1.538 ns
rx_sym capture group lag cells           4                1
rx_sym capture group mean                1.965 ns         1.362 ns
Utilization                              52.7%            52.6%
=======================================  ===============  ===============

Both builds then stopped:

- **133 MHz, in the ECO's first round.** 1,747 nets were partly
  unannotated on the route stage's SPEF, and the round found them as open
  nets. They were the nets behind the leaf gates' buffers, which the clock
  tree stage had named like the buffers themselves (``clk_gate_buffer*``).
  A SPEF reader takes an internal node ``name:N`` of a net named like an
  instance for a pin of that instance (``STA-1652 ... pin
  clk_gate_buffer1156:60 not found``), so their wires were lost. The nets
  are now named ``clk_gate_buffered*``, and every stage from the clock
  tree on stops on a net named like an instance (``gate_names`` in
  flow/lib/checks.tcl). That gate failed on the clock tree stage's
  database of this run (``1775 nets named like an instance``) and passes
  on release 2.0's final database. The run was stopped by hand.
- **The grade, in the route stage's trunk step.** The router's taper on
  the trunk's first net, a Metal2 piece of 1.26 um at the clk_core pad's
  pin, could not be drawn at the trunk's width: at full extension its end
  stood within the LEF's 0.24 um of the pad's obstruction. trunk.py may
  now stop a widened piece's end up to 0.1 um short, since the via's own
  enclosure still joins the pieces. On a copy of run 37's route stage
  database with that piece narrowed again, and with the spacing raised to
  0.5 um so that the full end would not clear, it widened the piece with
  one end 0.16 um past its point; with the spacing at 0.7 um it stopped
  with the error as before.

2 Run 43: the grade at 92bfdd7
==============================

At 92bfdd7, from an empty build folder, the grade passed the trunk step
(``ends 0.200 and 0.180 um past its points``: the obstruction stood
0.22 um beyond the full end), and the route stage's gate found no net
named like an instance. Its global route balance, though, found clk_core's
sinks from 2.562 to 3.850 ns at the slow corner and put a delay cell ahead
of 1,998 of the 1,999 leaves; the ECO's first round found the same spread
and began to do so again, and the run was stopped there.

The two latest sinks, 3.837 and 3.792 ns against 3.268 ns for the next,
were the pair of registers behind one datapath gate clone
(``u_core.u_link_layer.u_datapath_gate.u_icg.u_cell_clone911``). The pair
lay on either side of the retry buffer SRAM (y 990 and 1,142 um, the
macro from 1,014 to 1,133 um), so the clone's place, the pair's mean, lay
on the macro, and the legalizer put the clone below it and its buffer
above it, 132 um apart. The clone's single drive took 0.767 ns into that
wire (slew 0.876 ns) and the buffer 0.620 ns more. Run 40's global route
balance had also found 960 leaves early; whether the same clone caused it
was not traced.

A gate or clone whose registers' mean place lies on a macro, or within
10 um of one, now stands at its register nearest that place (01ad328,
plan 12.7). This moves 8 gates at the grade and 4 at 133 MHz.

3 Run 42: the 133 MHz part at 92bfdd7
=====================================

At 92bfdd7, from an empty build folder in a clean clone, run 42 built the
133 MHz part to its end and judged it. Its synthesis, floorplan and
placement databases equal runs 37 to 39's (5_place.odb sha256
2547708314b2e247...). Its timing stage was cut off once by a stop of the
grade's run 43, which shared its process group; ``make signoff`` was
started again in the same clone and went on from the ECO's saved
database, every earlier stage's inputs being unchanged.

The ECO's rounds (own timing, both corners loaded, slow corner arrivals)::

    round 0: clk_core sinks 2.270 to 2.750 ns (spread 0.480), 1991 leaves, 0 sinks on no leaf, 0 leaves early by over 0.50 ns
    round 0: setup -2.652 ns, 0 open nets, 120 slow drivers, 35 slow SRAM inputs, 24 hold misses, 0 early clock leaves
    round 0: nets routed again: 3561
    round 1: clk_core sinks 2.212 to 2.749 ns (spread 0.537), 1991 leaves, 0 sinks on no leaf, 22 leaves early by over 0.50 ns
    round 1: setup -0.122 ns, 2 open nets, 3 slow drivers, 0 slow SRAM inputs, 19 hold misses, 22 early clock leaves
    round 1: nets routed again: 604
    round 2: clk_core sinks 2.308 to 2.770 ns (spread 0.462), 1991 leaves, 0 sinks on no leaf, 0 leaves early by over 0.50 ns
    round 2: setup -0.221 ns, 0 open nets, 2 slow drivers, 0 slow SRAM inputs, 16 hold misses, 0 early clock leaves
    round 2: nets routed again: 287
    round 3: clk_core sinks 2.294 to 2.771 ns (spread 0.477), 1991 leaves, 0 sinks on no leaf, 0 leaves early by over 0.50 ns
    round 3: setup -0.059 ns, 0 open nets, 2 slow drivers, 0 slow SRAM inputs, 1 hold misses, 0 early clock leaves
    repairs left after 3 rounds

The crossing rule put two delay gates ahead of each of 89 registers (178
cells), and its first round found no open net.

The project's own checks on the final layout (``make signoff``):

- utilization: **53.10%** of the 62-step core, outside 52% +/- 1 point,
  so the own check failed; the core is square. The 1,775 buffers behind
  the gates are 25,764 um2 (0.73 points), and the 133 MHz die goal, a
  maximum of the 62-step die, keeps the part at 62 steps.
- clock tree: clk_core insertion 2.798 / 1.838 / 1.328 ns and skew
  0.484 / 0.317 / 0.261 ns at slow / typical / fast, trunk 0 of 26 pieces
  under twice the minimum width;
- clock gate check, scan shift through all six chains, the four-state
  reset check, memory BIST and its forced fault, the selftest and the
  trunk stage's ``cmp``: passed;
- power_em.py on both loads' maps at 1.25 times the BIST peak: passed,
  static drop at most 0.73% (traffic map, VDD), worst Metal1 density
  50.1% of the allowance on the BIST map and 68.0% on the traffic map,
  94.6 mA a core net, the south pads 29.7% (VDD) and 31.6% (VSS);
- scripts/power_groups.py: each group equals sign-off's to the last digit
  at both loads.

Sign-off's whole run (``signoff run signoff/sfb_chip.toml --record``)
ended::

    SIGNOFF FAIL sfb_chip (not signed off): 25 passed; failed: slack, clocks, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

- slack and clocks failed only on their pending rows, since nothing failed
  under them any more: hold in shift, clock pin slew and both port skews
  are mended. Setup slack +0.006 ns (func and bist, slow), hold +0.017 ns
  (shift, fast) and +0.044 ns in func; clock pin slew 67.8 ps at typical
  (limit 150); the rx_sym capture registers 0.140 ns from clk_rx's mean
  (run 39: 0.766 ns); in shift the elastic buffer word that ends a scan
  chain 0.669 ns after clk_core's mean (run 39: 1.523 ns). Those rows are
  now off signoff/pending.
- electrical failed on one net: ``fanout27282``, a ``sg13g2_buf_1`` that
  the ECO's third and last repairing round's repair_design put before 20
  loads spread over 750 um, 2.891 ns of slew at the slow corner (limit
  2.507 ns) and 439 fF (limit 300 fF). Round 3 found it among its two slow
  drivers but, being the last round, repaired nothing. The ECO now has a
  fourth repairing round and keeps repair_design off ``sg13g2_buf_1``
  (02f1773), not yet built; signoff/pending lists the miss.
- routing is open on the top_layer 'tool:' row alone, seen again with
  signoff 1.6d.
- Every other check passed: lock, design, size, structure, placement,
  antenna, equiv, bench 17 of 17, grid, crossings 16 of 16, parasitics,
  corners, coverage (99.39% lines, 98.75% branches), exceptions, sdc,
  constrained, power, macros, lvs, ir, gatesim, rtl, mutants (93.3%,
  control 90.0%), drc 3 of 3 (6,662 s) and goals 4 of 4.

Power of the final layout (sign-off's power check, typical corner, func):
BIST 102.91 mW (release 2.0: 151.43 mW, -32.0%; goal 128.7 mW), of which
clock network 38.52, registers 7.95, logic 2.30, macros 42.08 and pads
12.06 mW; traffic 84.97 mW (release 2.0: 109.44 mW, -22.4%), of which
clock network 44.20 and registers 21.45 mW. Sign-off's IR drop is 0.54%.

power_em.py on run 42's two runs, excerpt at 1.25 times the BIST peak (the
worst Metal1 line of the BIST map, then of the traffic map)::

    Metal1             VDD     0.3006 mA/um     0.600   50.1%  (1246.17, 903.42)      PASS
    Metal1             VDD     0.4078 mA/um     0.600   68.0%  (1246.17, 903.42)      PASS
    PASS IR drop under 2% and current density at most 80% of 60% of the LEF limit on every load's map at 1.25 times the peak

The picture shows run 42's final GDS, drawn by flow/sfb_chip/picture.py.

.. image:: sfb_chip_2_1_run42.png
   :width: 400

With signoff/pending as it stands after this run, ``signoff run
signoff/sfb_chip.toml --only slack,clocks,electrical`` on run 42's build
reads slack PASS (60 of 60 items), clocks PASS (27 of 27) and electrical
OPEN under the row that lists its one net.

4 Run 44: the grade from its clock tree stage with 01ad328's
============================================================

Run 44 is run 43's clone with flow/sfb_chip/cts.tcl of 01ad328 in place
of 92bfdd7's, so ``make signoff GRADE=150 THREADS=6`` went on from run
43's placement (5_place.odb sha256 4060ea8402f2d9c6...) through the clock
tree stage and every later one. It is a trial, not a build of one commit.

=========================================  ====================  ====================
The grade                                  Run 43 (92bfdd7)      Run 44 (01ad328 tree)
=========================================  ====================  ====================
Leaf gates placed off a macro              0                     8
Latest leaf at the clock tree stage        3.393 ns              3.366 ns
Setup at the clock tree stage, slow        -0.500 ns             -0.398 ns
Global route sinks, slow                   2.562 to 3.850 ns     2.543 to 3.104 ns
Leaves early by over 0.45 ns               1,998                 186
After the route stage's balance            2.841 to 3.886 ns     2.648 to 3.163 ns
Route stage utilization, setup             n/a                   51.6%, +0.012 ns
=========================================  ====================  ====================

Run 44's setup misses at the clock tree stage lie on the tx_sym, bist_done,
bist_fail and spi_miso output ports (-0.40 ns at worst) and on two switch
arbiter registers (-0.19 ns), by placement estimate; the route stage met
them. The trunk step widened the pad's piece with its end
0.18 um past its point, as in run 43.

The ECO's rounds::

    round 0: clk_core sinks 2.359 to 2.998 ns (spread 0.639), 1999 leaves, 0 sinks on no leaf, 906 leaves early by over 0.50 ns
    round 0: setup -0.025 ns, 0 open nets, 24 slow drivers, 3 slow SRAM inputs, 3 hold misses, 906 early clock leaves
    round 0: nets routed again: 6206
    round 1: clk_core sinks 2.391 to 2.931 ns (spread 0.540), 1999 leaves, 0 sinks on no leaf, 61 leaves early by over 0.50 ns
    round 1: setup -0.458 ns, 2 open nets, 10 slow drivers, 5 slow SRAM inputs, 8 hold misses, 61 early clock leaves
    round 1: nets routed again: 736
    round 2: clk_core sinks 2.492 to 3.011 ns (spread 0.520), 1999 leaves, 0 sinks on no leaf, 136 leaves early by over 0.50 ns
    round 2: setup 0.161 ns, 0 open nets, 2 slow drivers, 0 slow SRAM inputs, 0 hold misses, 136 early clock leaves
    round 2: nets routed again: 831
    round 3: clk_core sinks 2.497 to 3.011 ns (spread 0.514), 1999 leaves, 0 sinks on no leaf, 19 leaves early by over 0.50 ns
    round 3: setup 0.146 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 1 hold misses, 19 early clock leaves
    repairs left after 3 rounds

The timing stage then gave setup +0.146 ns and hold +0.064 ns at the slow
corner (own timing), and the final layout fills **52.01%** of the 63-step
core (own utilization check passed). Of its whole run, the checks that
had ended when this record was written passed (lock, design, size,
structure, placement, antenna, equiv, bench 17 of 17, crossings 16 of 16,
parasitics, electrical 28 of 28, corners, grid, coverage, sdc) but slack
and clocks, which failed only on their pending rows for hold in shift,
clock pin slew and clk_rx port skew: nothing failed under them, so these
misses of run 40 are mended at the grade too and the rows are off
signoff/pending. The other checks' results are not given here.

5 State
=======

Head's flow differs from run 42's and run 44's by the gates placed off
macros (run 42 has not had it), the ``sg13g2_buf_2`` behind each gate of
up to four registers (9bbe0dd) and the ECO's fourth repairing round with
repair_design kept off ``sg13g2_buf_1`` (02f1773). The clock tree stage of
the 133 MHz part with the first two, in a work tree on run 42's placement,
gives 52.3% utilization (run 42: 52.6% at that stage), the same leaf and
clk_rx balance (latest leaf 3.214 and 1.632 ns, 2,324 delay cells against
2,378) and a worst clock pin slew of 107.3 ps by placement estimate at
typical (98.3 ps at ff8d853, where routed it came to 67.8 ps in run 42).
Its route stage found the sinks within 2.174 to 2.711 ns on global route
parasitics, 5 leaves early, and none after its balance (2.314 to
2.725 ns); the trial was stopped in detailed routing,
so the ECO's change has not run. Release 2.1 needs both parts built at
one commit from empty build folders, then the release runs.
