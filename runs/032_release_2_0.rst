=====================================================================
Runs 32 and 33: release 2.0, both parts built at one commit
=====================================================================

Release 2.0 releases the 150 MHz grade, sfb_chip_150, beside the 133 MHz
part. Both were built at commit 86c3aa2, each in a clean clone of its own
with an empty build folder, side by side on the same machine, started on
25 December 2026 at 23:14:

- Run 32, the 133 MHz part: ``make signoff THREADS=8`` in one clone.
- Run 33, the grade: ``make signoff GRADE=150 THREADS=6`` in the other.

Together they held 14 threads of the 15 cores. The two clones kept the
two builds' bench, coverage and sign-off folders apart.

1 Run 32, the 133 MHz part
==========================

The flow ran from 23:14 and wrote the views by 00:42. ``make signoff``
exited 0 after 11,828 s (3 h 17 min), the first ``make signoff`` of the
released design to pass since release 1.1: release 1.2's stopped on
power_em.py (run record 024, section 3), which now reads the one layout
database that both of its runs share. Every stage's database equals
release 1.2's (run 24) byte for byte, from synthesis to the final one::

    $ for f in 1_synth.v 2_floorplan.odb 3_pdn.odb 4_gplace.odb 5_place.odb 6_cts.odb \
          7_route.odb 8_eco.odb 8_timed.odb 8_final.odb 8_final.v 8_final.def; do
          cmp $f rel12/$f; done
    $

The hand-off views against release 1.2's, file by file:

=========================  ==============================================
View                       Against release 1.2
=========================  ==============================================
sfb_chip_slow.lib          byte for byte
sfb_chip_typ.lib           byte for byte
sfb_chip_fast.lib          byte for byte
sfb_chip.lef               byte for byte
sfb_chip.v                 byte for byte
sfb_chip_{slow,typ,fast}   only the ``*DATE`` line (line 3)
.spef
sfb_chip.gds               11,293,917 records, equal once the dates of
                           the BGNLIB and BGNSTR records are set to zero
sfb_chip_{func,shift,      new: written from 8_final.odb by
bist}.sdc                  flow/sfb_chip/sdc.tcl
=========================  ==============================================

The GDS was compared with the short script of run record 024, section 4,
which is not part of the repository. The hand-off GDS is 8_final.gds byte
for byte, and 8_final.gds against release 1.2's gives the same count.

Beside the whole run, ``make signoff`` ran the traffic load's power and IR
(power 5 of 5, IR 2 of 2, 109.44 mW) and every own check, each passing:
the selftest (54 of 54), utilization (52.79%, square), the clock tree at
three corners (insertion 2.499 / 1.619 / 1.120 ns, skew 0.472 / 0.312 /
0.215 ns, 0 of 19 trunk pieces narrow), check-views (the LEF, Liberty at
three corners, and the SDC of each mode at slow and fast), the base layer
check (20 layers below the metal stack and 10 of the frozen layers agree),
scan shift, the four-state simulation, the BIST simulation and the forced
fault, and at last power_em.py::

    SDC PASS func slow: 33984 endpoints of equal setup and hold slack, and equal clocks (4) and case values (2)
    SDC PASS shift fast: 25471 endpoints of equal setup and hold slack, and equal clocks (2) and case values (5)
    BASE LAYERS PASS 20 layers below the metal stack and 10 of the frozen TopMetal1, TopMetal2, TopVia1, TopVia2 agree
    PASS IR drop under 2% and current density under 60% of the LEF limit at 1.25 times each load

The whole run of the trunk ECO's configuration
(``signoff run signoff/sfb_chip_trunk_eco.toml --record -j 8``, func, shift
and bist at slow, typical and fast, DRC with the kit's extra rules)::

    PASS  slack        60 of 60 items passed, 430 s
    PASS  frozen       12 of 12 items passed, 513 s
    OPEN  routing      5 of 6 items passed, 935 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 761.000 105.000 um, ... [open: tool: ...]
    PASS  lvs          24 of 24 items passed, 2376 s
    PASS  drc          3 of 3 items passed, 5893 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN sfb_chip_trunk_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Its recorded figures are run 24's: setup +0.18331 ns, hold +0.049926 ns,
151.43 mW at the BIST load, wire length 3.0563e+06 um, and its record left
runs/signoff.csv unchanged. Coverage is 99.39% of lines and 98.77% of
branches, against run 24's 99.27% and 98.62%: the bench, which gained the
grade's runs after release 1.2, reaches two more lines and one more branch
of the same 1,648 and 651. power_em.py gives the figures that the mended
script gave on run 24's reports: 0.92% on VDD and 1.00% on VSS at 1.25
times the BIST load, current density at worst 74.7% of the allowance
(Metal1 VSS beside the south VSS pad), and each core supply pad's share as
in the README.

The release run, ``signoff run signoff/sfb_chip_trunk_eco.toml --release
--out build/signoff/release -j 6`` in the same clone, read the record that
the whole run had written and ran from 02:49 to 03:31::

    PASS  frozen       12 of 12 items passed, 372 s
    PASS  slack        60 of 60 items passed, 392 s
    FAIL  routing      5 of 6 items passed, 906 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 761.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 2391 s
    PASS  drc          3 of 3 items passed, 2507 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sfb_chip_trunk_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Under the release bars an open item fails, so the top_layer tool row fails
it, as in runs 21, 23 and 24.

2 Run 33, the grade
===================

The grade's flow ran from 23:14 and wrote the views by 00:42, and ``make
signoff GRADE=150 THREADS=6`` exited 0 after 11,679 s (3 h 15 min). Its
synthesis, placement and clock tree databases equal run 30's byte for byte,
and its routed, ECO, timing and final databases equal run 31's, which was
the first route with the Metal2 keep-out below the ``clk_core`` pad's pin
(run record 029, section 6)::

    $ cmp 1_synth.v g150/1_synth.v && cmp 5_place.odb g150/5_place.odb && cmp 6_cts.odb g150/6_cts.odb
    $ for f in 7_route.odb 8_eco.odb 8_timed.odb 8_final.odb 8_final.v; do cmp $f g150k/$f; done
    $

Run 33's GDS agrees with run 31's record for record (11,535,267 records,
dates set aside), and the hand-off GDS is its 8_final.gds byte for byte.
The trunk stage left 8_final.odb equal to 8_timed.odb, as ``make signoff
GRADE=150`` holds. So the flow's figures are run 31's: the same three ECO
rounds, +0.107 ns at the timing stage, and no narrow trunk piece.

Beside the whole run, the traffic load's power run (``test=workload,
seed=1,spw_bit_ns=20``, every port at 50 Mbit/s) passed power 5 of 5 and
IR 2 of 2 at 119.82 mW, and every own check passed: the selftest (54 of
54), utilization (51.32%, 54,017 cells, square), the clock tree at three
corners, check-views, the trunk's database comparison, scan shift through
the six chains, the four-state simulation, the BIST simulation of the
final netlist at 6.666 ns and its forced fault, and power_em.py::

    PASS utilization 51.32%, target 52% within 1 point
    PASS clk_core insertion 2.511 ns, limit 3.500 ns
    PASS clk_core skew 0.488 ns, limit 0.600 ns
    PASS clk_core trunk: 0 of 17 segments under 2 times the minimum width
    LEF PASS 62 signal pins on their bond pads, the die 2630.88 by 2630.88 um
    LIBERTY PASS fast: 62 pins, every arc within 0.001 ns of the flat timing
    SDC PASS bist slow: 33932 endpoints of equal setup and hold slack, and equal clocks (4) and case values (2)
    PASS 6 chains shift 64 bits from scan_in to scan_out after their traced lengths
    PASS no output of sfb_chip is unknown from 64 to 320 clk_core cycles after a 100 ns reset
    PASS March C- on all 9 macros, no read error, bist_done 1 and bist_fail 0 at the pins
    PASS the fault on u_rxbuf2 raised its own flag and bist_fail, and no other macro failed
    PASS IR drop under 2% and current density under 60% of the LEF limit at 1.25 times each load

The clock tree at typ and fast: insertion 1.622 and 1.122 ns, skew 0.313
and 0.214 ns. The whole run of the grade's configuration (``signoff run
signoff/sfb_chip_150.toml --record -j 6``, func, shift and bist at slow,
typical and fast, DRC with the kit's extra rules)::

    PASS  equiv        6 of 6 items passed, 125 s
    PASS  bench        17 of 17 items passed, 410 s
    PASS  electrical   28 of 28 items passed, 411 s
    PASS  slack        60 of 60 items passed, 465 s
    PASS  coverage     3 of 3 items passed, 634 s
    PASS  power        5 of 5 items passed, 830 s
    OPEN  routing      5 of 6 items passed, 939 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 768.000 105.000 um, ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  gatesim      24 of 24 items passed, 1266 s
    PASS  lvs          24 of 24 items passed, 2779 s
    PASS  mutants      2 of 2 items passed, 3062 s
    PASS  rtl          6 of 6 items passed, 3071 s
    PASS  drc          3 of 3 items passed, 6216 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=45796 die_area_um2=6.9215e+06 ... power_mw=168.16
    period_ns=6.666 setup_slack_ns=0.1071 hold_slack_ns=0.065764 ...
    SIGNOFF OPEN sfb_chip_150 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

This is the grade's first whole run with no failure: run 30's failed on
the four Metal2 shorts and a stale pending row. The routing check is open
only under the top_layer tool row, which the run shows again with signoff
1.6d. Every other check passed. The record changed five of the grade's
rows in runs/signoff.csv from run 30's figures to run 33's (cell area
999,245 um2, setup +0.107102 ns, hold +0.065764 ns, 168.159 mW, wire
length 3.11437e+06 um).

power_em.py on the two runs, at 1.25 times the BIST load (168.16 mW, the
peak; traffic 119.83 mW): IR drop 1.05% on VDD and 1.18% on VSS, and
current density at worst 98.2% of the allowance (0.590 mA/um against
0.600 mA/um on the Metal1 VSS rail beside the south VSS pad), as in run 30.
Each core net carries 162.6 mA, the south pads 28.9% (VDD) and 27.8% (VSS)
of it.

The picture shows run 33's routed GDS.

.. image:: sfb_chip_150_routed.png
   :width: 400

The release run, ``signoff run signoff/sfb_chip_150.toml --release --out
build/signoff/release -j 8`` in the grade's clone, read the whole run's
record and ran from 02:49 to 03:24::

    PASS  slack        60 of 60 items passed, 321 s
    FAIL  routing      5 of 6 items passed, 762 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 768.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1914 s
    PASS  lvs          24 of 24 items passed, 2100 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sfb_chip_150 (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

It fails on the top_layer tool row alone, as the 133 MHz part's release run
does. Its DRC leaves out the kit's extra rules, as a release of over 10,000
cells does; the whole run's DRC held them.

3 Release commit
================

Release 2.0 is commit 6d2a2a1, which adds this record, the run table's
rows 32 and 33, run 33's figures in runs/signoff.csv, its routed picture, the
pending rows naming runs 32 and 33, and the README and integration notes'
figures. Its design inputs equal the runs' commit::

    $ git diff --stat 86c3aa2 6d2a2a1 -- rtl constraints flow scripts designs 'signoff/*.toml' Makefile design.json tb tests .ci
    $

so every pending row is true at the release commit: each of the three
top_layer rows names runs that show it, and no other row is listed. Run
32's whole and release runs judge the trunk ECO's configuration. The
design's own row, ``sfb_chip:routing:top_layer``, was shown on run 32's
layout after the release commit by ``signoff run signoff/sfb_chip.toml
--only routing --out build/signoff/routing_sfb_chip -j 4``::

    OPEN  routing      5 of 6 items passed, 327 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 761.000 105.000 um, ... [open: tool: ...]
    SIGNOFF PARTIAL sfb_chip (not signed off): 0 passed; open: routing; not run: ...

4 Not run or open
=================

- Neither part is signed off. Each whole run and each release run is
  open, or under the release bars failed, on the routing check's
  top_layer item alone, under its 'tool:' row: the command counts the 62
  bond pads on TopMetal2 as nets above Metal5, while no routed signal lies
  above Metal5. scripts/check_floorplan.tcl stands in, in ``make ci``.
- The grade's current density at 1.25 times the BIST load is 98.2% of its
  allowance, under 2% from the limit.
- The grade has no frozen check, since its trunk stage changes nothing;
  ``make signoff GRADE=150`` holds the two databases equal with ``cmp``.
- The two builds shared the machine: 14 threads of 15 cores while both
  flows ran. Each whole run's DRC ran on one core (5,893 s in run 32,
  6,216 s in run 33) and set its length. The release runs then ran side
  by side at 8 and 6 threads.
