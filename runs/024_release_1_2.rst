=====================================================================
Run 24: release 1.2, the trunk ECO in its own configuration
=====================================================================

Release 1.2 is release 1.1's layout judged in the form that an ECO needs.
Release 1.1 was judged by the design's configuration alone, where the
command's frozen check does not apply, and its metal-only proof rested on
two of the project's scripts. Run 24 built the design from an empty build
folder by one ``make signoff THREADS=8`` at commit 9ebff17, and
``signoff run signoff/sfb_chip_trunk_eco.toml --release`` judged it on the
record that the whole run wrote. The RTL, the constraints and every flow
stage are release 1.1's.

1 The ECO's configuration
=========================

``signoff/sfb_chip_trunk_eco.toml`` includes the design's configuration,
``signoff/sfb_chip.toml``, and adds a ``[frozen]`` table and the ECO's
targets. Both rest on ``signoff/sfb_chip.project.toml``, which holds the
modes, corners, macros, port budgets, crossings, scan and allowed
structures, so nothing is written twice. The frozen table starts from the
timing stage's database, ``8_timed.odb``, and keeps the ports, the netlist,
the clock tree, the placement, the base layers, the pin shapes, the pin
order and the outline. Its layers are TopMetal1, TopMetal2, TopVia1 and
TopVia2.

The layer list was read from the layout. With every metal and via layer
named, the frozen check on run 23's build (``--only frozen``, a scratch
configuration) fails each of Metal1 to Metal5 and Via1 to Via4 on the one
net that the trunk stage rewrites, and passes the four top layers::

    fail layer/Metal1: 1 changes: clk_core_trunk324290 (Via1_YX_s new at 930.48 1653.83)
    fail layer/Metal4: 1 changes: clk_core_trunk324290 (Via3_YX new at 930.48 1653.83)
    fail layer/Metal5: 1 changes: clk_core_trunk324290 (Via4_YX new at 930.48 1634.22)
    fail layer/Via4: 1 changes: clk_core_trunk324290 (Via4_YX new at 930.48 1634.22)
    pass layer/TopMetal1: 0 changes
    pass layer/TopVia2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

The ECO's targets are goals on the frozen figures: no cell added, removed,
moved or resized, and at most one net rerouted, the one that the stage
rewrites on this database.

The routing check's tool row is listed for the new configuration too
(``sfb_chip_trunk_eco:routing:top_layer``). On run 23's build, ``--only
routing`` with the new configuration ended open under that row.

2 Own checks
============

The frozen check compares what ``scripts/check_cells.py`` compared, every
instance with its master, place, orientation and status, and every pin's
net, so that script, its eight selftest cases and ``make check-metal-only``
are gone. The frozen check reads the two databases, and the fill exists only
in the GDS, since ``fill.py`` draws it after the stream. The GDS comparison
therefore stays, in a new form. ``make check-base-layers`` streams and fills
``8_timed.odb`` as the final database is, in the same build, and
``scripts/check_base_layers.py`` compares ``8_final.gds`` with it on every
layer below the metal stack and on the configuration's frozen metal layers,
fill and texts included. It reads the frozen layers from the configuration.
Five new selftest cases show it failing on TopMetal1 fill that only the
final GDS holds, on a configuration that freezes a layer outside the metal
stack, on one without a ``[frozen]`` table and on a missing configuration,
and passing on a good pair.

The view session's edit of the forwarded clock's model moved into
``flow/sfb_chip/forwarded_model.tcl``, and the views case of the selftest
uses it for a new case, ``forwarded_case.v``, a padded register whose clock
leaves through an output pad under a generated clock. Its model written as
the chip's views are passes ``check_views_lib.tcl``, and the writer's own
model fails it::

    passed as expected  lib_forwarded_good: LIBERTY PASS typ: 4 pins, every arc within 0.001 ns of the flat timing
    failed as expected  lib_forwarded_arc_missing: FAIL clk_fwd has no rising_edge arc from clk in the model, which the flat timing has (rise 1.7707 ns)

The selftest holds 41 cases (42 before, less eight, plus seven), and all
were met in run 24.

3 Run 24
========

Run 24 was made in a clean clone of commit 9ebff17 with an empty build
folder. ``make signoff THREADS=8`` started at 11:07 and built synthesis to
the timing stage by 12:56, the trunk stage, the GDS and the views by 13:08.
Beside the whole run it made the traffic run, check-views, the start's GDS
and the base layer check, and every other own script. The whole run
(func, shift and bist at slow, typical and fast, ``--record -j 8``, DRC with
the kit's extra rules)::

    PASS  slack        60 of 60 items passed, 373 s
    PASS  frozen       12 of 12 items passed, 502 s
    PASS  clocks       27 of 27 items passed, 577 s
    OPEN  routing      5 of 6 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  lvs          24 of 24 items passed, 2756 s
    PASS  drc          3 of 3 items passed, 6482 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1 ...
    SIGNOFF OPEN sfb_chip_trunk_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The frozen check passed every item: ports, netlist, clock tree, placement,
base layers, pins, pin order, outline and the four frozen layers, each with
0 changes. The goals check held the three goals of the limits and the five
of the ECO. The run wrote the configuration's 19 figures to
runs/signoff.csv beside the design's, with the same values as run 23's.
Beside it, the traffic run passed power and IR, and every own check
passed: the selftest (41 of 41), utilization, the clock tree at three
corners, check-views at three corners, the base layers, scan shift, the
four-state simulation and the BIST simulations with and without a fault::

    PASS all 41 cases were met
    PASS clk_core trunk: 0 of 19 segments under 2 times the minimum width
    LIBERTY PASS slow: 62 pins, every arc within 0.001 ns of the flat timing
    BASE LAYERS PASS 20 layers below the metal stack and 10 of the frozen TopMetal1, TopMetal2, TopVia1, TopVia2 agree

``make signoff`` then stopped in its last step, ``power_em.py``, and exited
2::

    == power_em
    FAIL build/signoff/sfb_chip_trunk_eco/report.json: the inputs name 2 databases, not one
    FAILED: power_em

The script required the whole run to read exactly one database, so that it
could hold the traffic run to the same one. The ECO's whole run also reads
its frozen start, 8_timed.odb. The check of the configuration change on run
23's build ran the frozen and routing checks and the own scripts, but not
power_em.py, so this was found only here. The script was mended after the
release commit (section 6): the layout is now the one database that both
runs read, and two runs that share none still stop it. Run on run 24's two
reports, the mended script gives every line of run 23's output but the
name of the whole run's folder, from the IR drop at 1.25 times the BIST load
(0.92% on VDD, 1.00% on VSS) to the current density (Metal1 VSS at 74.7% of
the 60% allowance) and every pad's share. Given run 24's whole run and
release 1.0's traffic run, which read another final database, it stops::

    FAIL the runs share no single database: build/signoff/sfb_chip_trunk_eco reads build/sfb_chip/8_final.odb (05aeff05ed67), build/sfb_chip/8_timed.odb (cb5243be1985); .../signoff_traffic reads build/sfb_chip/8_final.odb (cb5243be1985)

The release run, ``signoff run signoff/sfb_chip_trunk_eco.toml --release
--out build/signoff/release -j 8`` in the same clone, read the record that
the whole run had written and ran from 15:02 to 15:42::

    PASS  frozen       12 of 12 items passed, 354 s
    FAIL  routing      5 of 6 items passed, 716 s
    PASS  drc          3 of 3 items passed, 1928 s
    PASS  lvs          24 of 24 items passed, 2385 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sfb_chip_trunk_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Under the release bars an open item fails, so routing's top_layer tool row
(the 62 bond pads on TopMetal2) fails it, as in runs 21 and 23. Its DRC
leaves out the kit's extra rules, as a release of over 10,000 cells does.

4 Layout against release 1.1
============================

Every flow figure repeated run 23's: the same four ECO rounds (setup -2.297,
+0.395, +0.236 and -0.460 ns), the timing stage at +0.183 ns and the trunk
stage's report line for line. Both databases are byte for byte run 23's::

    $ cmp rel12/8_timed.odb release11/8_timed.odb && cmp rel12/8_final.odb release11/8_final.odb
    $

The final netlist, 8_final.v, is byte for byte run 23's too. ``cmp`` of the
two GDS files stops at byte 18, in the modification date of the library
header. With the dates of every BGNLIB and BGNSTR record set to zero, the
two files agree record for record (11,293,917 records). The comparison
was made with this short script, which is not part of the repository::

    import sys
    def records(path):
        data = open(path, "rb").read()
        index, kept = 0, []
        while index < len(data):
            size = int.from_bytes(data[index:index + 2], "big")
            if size == 0:
                break
            record = data[index:index + size]
            if record[2] in (0x01, 0x05):
                record = record[:4] + bytes(size - 4)
            kept.append(record)
            index += size
        return kept
    first, second = records(sys.argv[1]), records(sys.argv[2])
    print(len(first), len(second), sum(a != b for a, b in zip(first, second)))

The table compares run 24 with run 23.

==============================================  ==================  ==================
Figure                                          Run 23              Run 24
==============================================  ==================  ==================
Configuration of the whole run                  sfb_chip            sfb_chip_trunk_eco
Whole run                                       SIGNOFF OPEN, 28    SIGNOFF OPEN, 29
Frozen check                                    not applicable      12 of 12
Goals                                           3 of 3              8 of 8
Release run                                     FAIL on routing     FAIL on routing
``make signoff``                                exit 0              exit 2 (power_em)
Setup, worst mode and corner                    +0.183307 ns        +0.183307 ns
Hold, worst mode and corner                     +0.049926 ns        +0.049926 ns
Wire length                                     3,056,323.0 um      3,056,323.0 um
Vias                                            391,830             391,830
Peak power, BIST load                           151.432 mW          151.432 mW
IR drop, BIST load, VDD and VSS                 0.74%, 0.80%        0.74%, 0.80%
DRC (with extra rules), LVS                     3 of 3, 24 of 24    3 of 3, 24 of 24
Coverage, lines and branches                    99.27%, 98.62%      99.27%, 98.62%
Mutants, all and control                        29 of 30, 19 of 20  29 of 30, 19 of 20
Selftest cases                                  42 of 42            41 of 41
==============================================  ==================  ==================

The hand-off views are byte for byte run 23's too: the three Liberty
models, the LEF and the netlist. Only the SPEF files differ, in their date
line.

5 Release commit
================

Release 1.2 is commit 4b8a121, which adds run 24's figures to the README,
signoff/pending, runs/ and doc/. Its design inputs equal the run's commit::

    $ git diff --stat 9ebff17 4b8a121 -- rtl constraints flow scripts 'signoff/*.toml' Makefile design.json
    $

so every pending row is true at the release commit. ``sfb_chip:routing:top_layer``
stands for the design's configuration, which judges the same layout and
whose checks the ECO's whole run holds, and
``sfb_chip_trunk_eco:routing:top_layer`` for the ECO's.

6 Not run or left open
======================

- The design is not signed off. routing:top_layer stays open as a tool
  row for both configurations.
- ``make signoff`` at the run's commit exited 2, because power_em.py
  stopped on the ECO's report (section 3). The script was mended in the
  commit after the release, so release 1.2's own commit still holds the
  script that stops, and its IR drop at 1.25 times the load, current
  density and pad figures come from the mended script run by hand on run
  24's two reports. The new branch of the script has no selftest case; it
  was seen to stop on two runs of different layouts, as above.
- The whole run of the design's configuration, signoff/sfb_chip.toml, was
  not made on run 24. Every check of it is in the ECO's whole run, and run
  23 made it on the same layout.
- The frozen check names only the layers that the trunk stage leaves alone.
  On Metal1 to Metal5 and Via1 to Via4 the ECO is bounded by the
  nets_rerouted target, which counts nets, not shapes.
- The GDS comparison with masked dates was made by a script outside the
  repository, given in section 4.
- Run 24's DRC took 6,482 s, against 5,670 s in run 23, with other runs
  sharing the machine.
