=====================================================================
Runs 22 and 23: trunk stage and release 1.1
=====================================================================

Release 1.1 is release 1.0 with a metal-only change to the ``clk_core``
trunk, Liberty views that carry the forwarded clock, and an ECO report
parser that stops on a damaged check state. The RTL, the constraints and
every flow stage up to the timing stage are release 1.0's. Run 22 tried the
new trunk stage on release 1.0's final database (run 21's build of commit
94a9898). Run 23 is release 1.1, built by ``make signoff THREADS=8`` and
judged by ``signoff run signoff/sfb_chip.toml --release``.

1 Cause
=======

Release 1.0 left one piece of the trunk at the minimum width. The net from
the third trunk buffer (clk_core_trunk224290, ``sg13g2_buf_16``, flipped
at 924.48, 1651.86 um) to the fourth left the output pin on Metal2::

    Net                   Layer   Width um  Length um  Note
    clk_core_trunk324290  Metal2  0.200     0.48       pin stub
    clk_core_trunk324290  Metal2  0.200     2.52       narrow
    clk_core_trunk324290  Metal2  0.400     2.10
    clk_core_trunk324290  Metal4  0.400     14.70

The router had reached the pin at 928.32, 1653.54 um and run south on
Metal2 below the cell before it climbed to Metal4 at 928.80, 1648.92 um.
The shapes above the cell show why. A leaf net of the register tree
(clknet_7_82__leaf_core_clk_core_regs) runs on Metal4 at x = 928.80 um from
y = 1649.66 um north over the cell, on the track that the trunk's own
Metal4 leg had used, and Metal3 tracks across the cell carry three signal
nets. The VSS strap's via column (920.72 to 923.92 um) lands on Metal2 to
Metal5 west of the cell, 1.3 um from the pin's nearest finger. Five routes
with the trunk routed first, alone or after the rest, all narrowed the wire
at this pin (runs/017_clock_channels.rst, section 4).

2 Fix
=====

The trunk stage (flow/sfb_chip/trunk.py) runs after the timing stage, on
8_timed.odb, and writes 8_final.odb. It walks the trunk from the pad as the
trunk check does and judges every segment. For each narrow piece it takes the
pin access that holds it, the chain of wire and vias from the pin to the
first point on Metal5, and draws that access again as fixed wiring: a stack
of Via1, Via2 and Via3 on one of the pin's upright Metal1 fingers, with the
kit's stacked vias that meet the minimum area on Metal2 and Metal3, and one
Metal4 leg at the trunk rule's width (0.4 um) to the Metal5 run, which is cut
back to the leg. A place is taken only if the new shapes keep the trunk
rule's 0.42 um beside the leg and the run, and 0.24 um (0.18 um on Metal1),
the LEF's spacing beside wide metal, at the via pads, from every other net's wire and via, every supply strap and strap
via, and every pin and obstruction of the cells around, and only if the via's
Metal1 lies inside the pin. No router runs afterwards, so no other net
changes. The strap's via column did not need to move, because a clear
finger stands 6.6 um east of it.

In run 23 the stage read a timing stage output byte for byte equal to
release 1.0's 8_final.odb and wrote a database byte for byte equal to run
22's (section 3).

3 Run 22: the stage on release 1.0's database
=============================================

Run 22 ran the stage on release 1.0's final database (run 21's 8_final.odb
read as 8_timed.odb), in a scratch build folder, at commit 21d53d8. The
stage's report (build/sfb_chip/reports/trunk.txt)::

    clk_core_trunk024287: 10 edges walked from u_pad_clk_core.u_cell/p2c, 0 narrow
    clk_core_trunk124288: 10 edges walked from clk_core_trunk024288/X, 0 narrow
    clk_core_trunk224289: 16 edges walked from clk_core_trunk124289/X, 0 narrow
    clk_core_trunk324290: 19 edges walked from clk_core_trunk224290/X, 1 narrow
      narrow Metal2 piece at clk_core_trunk224290/X: 0.200 um wide, 2.52 um long, (928.800 1653.540) to (928.800 1651.020)
      1298 shapes of other nets, pins and obstructions within 5 um
      via stack Via1_YX_s Via2_XY_s Via3_YX at (930.480 1653.830), Metal4 leg 19.61 um to the Metal5 run at (930.480 1634.220), the trunk rule's spacing
      new access: 5 edges, none narrow
    core_clk_core: 3 edges walked from clk_core_trunk324291/X, 0 narrow
    nets rewritten: 1, no router run, no other net touched

It removed nine paths of the old access (three Metal2 pieces, the Metal4 leg,
four vias and a Metal3 patch) and cut the Metal5 run back by 1.68 um. Before
a wire is rewritten, the stage encodes the wire it has read once more and
requires the same raw wire, so every kept path, patch and extension is
written again as the router left it.

The stage's first version placed the stack 0.25 um further south, with the
kit's Via1_XY_s, whose Metal1 stands 0.015 um beyond the pin's finger. Run
22 judged that version first, and the kit's deck on the clip flagged two
M1.b notches there, beside the pin's own bar. The stage therefore takes a
place only where the via's Metal1 lies inside the pin, and then picks the
Via1_YX_s stack above, which is the version committed and the one run 23
holds. The checks made on run 22, with the version each judged:

====================================================  ===========  ==========================================
Check                                                 Version      Result
====================================================  ===========  ==========================================
Trunk check (clock_tree.tcl, run 21's slow SPEF)      first        0 of 19 segments narrow, PASS
``signoff run --only routing,antenna``                first        routing 5 of 6 items, top_layer (tool row)
                                                                   open alone, no router violation; antenna
                                                                   pass
Kit's main deck, back end, 60 um clip round the cell  first        108 markers, two M1.b at the via
Kit's main deck, back end, 60 um clip round the cell  committed    106 markers, all at the clip's edge and
                                                                   equal one for one to release 1.0's clip
scripts/check_base_layers.py, GDS before fill         committed    16 base layers agree
scripts/check_cells.py                                committed    216,946 instances, 621,686 pins agree
Stage run again on its own output                     committed    0 narrow, 0 nets rewritten
Stage with 5 um asked of every metal                  committed    stops: no via stack clears the shapes
====================================================  ===========  ==========================================

Run 23's own trunk check and its sign-off routing and antenna checks judged
the committed version (section 4).

4 Run 23: release 1.1
=====================

Run 23 was made in a clean clone of the repository beside it, with a build
folder that was empty at the start, in two parts. ``make timing THREADS=8``
at commit c800764 (the parser fix and the timing stage's new output name)
built synthesis to the timing stage from 05:18 to 06:54. The clone was then
checked out at commit 214bca8, which adds the trunk stage, the views change
and the metal-only checks, and ``make signoff THREADS=8`` went on from 06:54.
Between the two commits no input of any stage up to the timing stage
changes (``git diff c800764 214bca8`` touches only the Makefile,
flow/sfb_chip/trunk.py, flow/sfb_chip/views.tcl, scripts/ and
signoff/pending), so the content stamps left those stages built, and make
ran the trunk stage, the GDS, the views, the whole sign-off run, the
traffic run and every own check. A single ``make signoff`` at 214bca8 from
an empty folder was not made, because it would not have ended with its
release run within the time left. Every flow figure repeated run 21's: the
same four ECO rounds (setup -2.297, +0.395, +0.236 and -0.460 ns), the timing
stage at +0.183 ns, and a timing stage database byte for byte run 21's
8_final.odb.

The recorded figures were written first by ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
beside the whole run, and the release run (``signoff run
signoff/sfb_chip.toml --release --out build/signoff/release -j 4``) was
judged on that record from 07:20, while the whole run was still in its
DRC. The whole run wrote runs/signoff.csv again at its end, byte for byte the
record that the release run had read (``cmp`` of the two). Against run 21's record only the two slacks moved, by 1 and 2 fs::

    figure            run 21      run 23
    setup_slack_ns    0.183308    0.183307
    hold_slack_ns     0.049928    0.049926
    wire_length_um    3.05632e+06 3.05632e+06 (3,056,323.0 um, 1.9 um less)

The release run ended at 08:07::

    FAIL  routing      5 of 6 items passed, 961 s
    PASS  lvs          24 of 24 items passed, 2212 s
    PASS  drc          3 of 3 items passed, 2620 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sfb_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails, so routing's top_layer tool
row (the 62 bond pads on TopMetal2) fails it, as in run 21. Its DRC leaves
out the kit's extra rules, as a release of over 10,000 cells does.

``make signoff`` ended at 08:39 and exited zero, its first clean exit: the
whole run, the traffic run, power_em.py and every own check passed or, for
the whole run, ended SIGNOFF OPEN. The whole run (func, shift and bist at
slow, typical and fast, ``--record -j 8``, DRC with the kit's extra rules)::

    PASS  slack        60 of 60 items passed, 241 s
    PASS  clocks       27 of 27 items passed, 444 s
    OPEN  routing      5 of 6 items passed, 563 s
    PASS  ir           2 of 2 items passed, 750 s
    PASS  lvs          24 of 24 items passed, 2198 s
    PASS  drc          3 of 3 items passed, 5670 s
    SIGNOFF OPEN sfb_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Once the whole run had ended, the release run was made again on the record
that it had written (``--out build/signoff/release2 -j 8``, 08:43 to 09:27),
with the same verdict::

    PASS  drc          3 of 3 items passed, 2202 s
    PASS  lvs          24 of 24 items passed, 2601 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sfb_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The table compares the whole run's figures with run 21's.

==============================================  ==================  ==================
Figure                                          Run 21              Run 23
==============================================  ==================  ==================
Whole run                                       SIGNOFF OPEN, 28    SIGNOFF OPEN, 28
Release run                                     FAIL on routing     FAIL on routing
``make signoff``                                exit 2 (trunk)      exit 0
Setup, worst mode and corner                    +0.183308 ns        +0.183307 ns
Hold, worst mode and corner                     +0.049928 ns        +0.049926 ns
Wire length                                     3,056,324.9 um      3,056,323.0 um
Vias                                            391,830             391,830
Router violations                               0                   0
Peak power, BIST load                           151.432 mW          151.432 mW
IR drop, BIST load, VDD and VSS                 0.74%, 0.80%        0.74%, 0.80%
Current density at 1.25 times, worst            74.7%               74.7%
DRC (with extra rules), LVS                     3 of 3, 24 of 24    3 of 3, 24 of 24
Coverage, lines and branches                    99.15%, 98.46%      99.27%, 98.62%
Mutants, all and control                        28 of 30, 19 of 20  29 of 30, 19 of 20
Trunk pieces at twice the minimum width         20 of 21            19 of 19
Liberty views against flat timing               fail, 3 corners     pass, 3 corners
==============================================  ==================  ==================

Coverage and mutants moved with the bench, whose bist run holds a read data
bit stuck since release 1.0 (runs/021_clean_release.rst, section 9), and not
with the layout.

The trunk table of clock_tree.tcl is the same at the three corners, since
it reads the database alone. Before (run 21) and after (run 23), the net
that changed:

====================  ======  ========  =====  ===========  ===========
Net                   Layer   Width um  Ratio  Run 21 um    Run 23 um
====================  ======  ========  =====  ===========  ===========
clk_core_trunk324290  Metal2  0.200     1.00   0.48 stub    removed
clk_core_trunk324290  Metal2  0.200     1.00   2.52 narrow  removed
clk_core_trunk324290  Metal2  0.400     2.00   2.10         removed
clk_core_trunk324290  Metal4  0.400     2.00   14.70        19.61
clk_core_trunk324290  Metal5  0.400     2.00   336.00       334.32
clk_core_trunk324290  Metal4  0.400     2.00   336.42       336.42
clk_core_trunk324290  Metal5  0.400     2.00   41.00        41.00
clk_core_trunk324290  Metal5  0.400     2.00   0.84         0.84
clk_core_trunk324290  Metal5  0.400     2.00   5.08         5.08
====================  ======  ========  =====  ===========  ===========

The other 14 pieces, on the pad's net and the first two trunk nets, are
unchanged. The check's verdict lines at each corner:

======  ==============  ==============  =======================
Corner  Insertion       Skew            Trunk, narrow pieces
======  ==============  ==============  =======================
slow    2.499 ns        0.472 ns        1 of 21, then 0 of 19
typ     1.619 ns        0.312 ns        1 of 21, then 0 of 19
fast    1.120 ns        0.215 ns        1 of 21, then 0 of 19
======  ==============  ==============  =======================

Insertion and skew agree with run 21's to the picosecond, and setup
(+0.183 ns) and hold (+0.050 ns) pass in func, shift and bist at every
corner. The power grid did not change, and power_em.py, which make signoff
ran again, gives the same IR drop, current density and pad tables as in run 21 line for
line (0.92% and 1.00% at 1.25 times the BIST load, Metal1 VSS at 74.7% of
its limit, the south VSS pad at 29.5% of its net's current).

5 Metal-only
============

``make check-metal-only``'s two scripts compared run 23 with run 21, the
build of release 1.0 (commit 94a9898), as its recipe runs them.
scripts/check_base_layers.py took the XOR of the two GDS files, seal ring
and fill included, on every layer that the kit's layer map does not give to
Metal1 to TopMetal2 and their vias (37 layer and datatype pairs of the metal
stack left out)::

    Layer    Name                     Shapes ref       Shapes  Texts ref      Texts      XOR um2  State
    1/0      Activ.drawing               3241515      3241515          0          0       0.0000  same
    1/22     Activ.filler                  21446        21446          0          0       0.0000  same
    5/0      GatPoly.drawing             2225116      2225116          0          0       0.0000  same
    5/22     GatPoly.filler                21446        21446          0          0       0.0000  same
    6/0      Cont.drawing               15092310     15092310          0          0       0.0000  same
    14/0     pSD.drawing                  775503       775503          0          0       0.0000  same
    31/0     NWell.drawing                464188       464188          0          0       0.0000  same
    39/0     EdgeSeal.drawing                 24           24          0          0       0.0000  same
    63/0     TEXT.drawing                      0            0    2275019    2275019       0.0000  same
    ...
    BASE LAYERS PASS 20 layers below the metal stack agree

scripts/check_cells.py compared the two final databases, every instance
with its master, place, orientation and placement status, and the net of
every instance pin::

    Instances                    216946       216946
    Instance pins                621686       621686
    CELLS PASS 216946 instances and 621686 pins agree

A by-hand XOR of the metal and via layers (a short KLayout script, not part
of the repository) puts every difference of the two GDS files between
x = 920.4 and 949.4 um and y = 1632.9 and 1695.5 um. That is the new access
and the old one, and the Metal4 and Metal5 fill that fill.py drew again
around them (63.7 and 40.8 um2). The power grid, TopMetal1 and TopMetal2
are unchanged. Release 1.1 is metal-only.

6 Views
=======

The view session now deletes the generated clock on ``tx_clk_fwd`` before
the model is written, so that ``clk_tx`` reaches the pin, and removes the
opposite-edge tables that the writer adds to both ``tx_clk_fwd`` arcs
(doc/integration.rst, section 10.4). ``make check-views`` in run 23::

    LEF PASS 62 signal pins on their bond pads, the die 2600.64 by 2600.64 um
    LIBERTY PASS slow: 62 pins, every arc within 0.001 ns of the flat timing
    LIBERTY PASS typ: 62 pins, every arc within 0.001 ns of the flat timing
    LIBERTY PASS fast: 62 pins, every arc within 0.001 ns of the flat timing

Each corner holds 63 setup, 20 hold and 56 clock-to-output figures, two
more clock-to-output figures than release 1.0's views (the two edges of
``clk_tx`` to ``tx_clk_fwd``). The views' netlist (handoff/sfb_chip.v) is
byte for byte the 8_final.v that is written with the GDS.

7 ECO report parser
===================

The ECO's parser of its slew and hold reports read only the lines that end
in a check state, so a line whose state word itself was damaged was passed
over. It now reads each table of a report from its dashed rule to the blank
line, and every line there must parse with its state, VIOLATED or MET. It
was run by hand on run 21's round 0 slew report and round 3 hold report, as
written and with one line changed, against the parser of release 1.0::

    report                            release 1.0        release 1.1
    eco0_slow_pins.txt as written     650 endpoints      650 endpoints
    eco3_hold_pins.txt as written     11 endpoints       11 endpoints
    line 5 state '(VIOLATD)'          649 endpoints      stops: unparsed line
    line 5 state removed              649 endpoints      stops: unparsed line

Both parsers read the same endpoints from every slew and hold report of run
21's four ECO rounds.

8 Release commit
================

Release 1.1 is commit 624b5c0, which adds run 23's figures to the README,
signoff/pending, runs/ and doc/. Its design inputs equal the run's commit::

    $ git diff --stat 214bca8 624b5c0 -- rtl constraints flow scripts 'signoff/*.toml' Makefile design.json
    $

so every pending row is true at the release commit.

9 Not run or left open
======================

- The design is not signed off. routing:top_layer stays a 'tool:' row. The
  command, retried with signoff 1.6d in run 23, still counts the 62 bond
  pads on TopMetal2 as ports above Metal5.
- A single ``make signoff`` at 214bca8 from an empty build folder was not
  made. The stages before the trunk stage were built at c800764, whose
  inputs to them equal 214bca8's (section 4).
- The release run's DRC leaves out the kit's extra rules, as a release of
  over 10,000 cells does. The whole run's DRC ran them.
- The models were timed under a pass-through top only on views written
  from run 21's database (doc/integration.rst, section 10.4). Run 23's
  models hold the same forwarded-clock and lane arcs.
- The metal layers' XOR of section 5 was made by a script outside the
  repository. The stage's own placement rules (trunk rule's spacing, pin
  cover) stand in for a router check of its first version, and run 23's
  routing check judged the committed one.
- check-views has no selftest case with a forwarded clock, and views.tcl
  edits the Liberty text to remove the writer's opposite-edge tables.
