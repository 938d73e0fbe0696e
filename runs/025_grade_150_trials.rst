=======================================================================
Runs 25 to 27: the 150 MHz grade through placement and two route trials
=======================================================================

Run 25 is the grade's first synthesis and placement, ``make place GRADE=150
THREADS=4`` with the flow of commit ddf02c5 but for its setup repair at
legalization, followed by the legalization stage again with that repair.
Run 26 is route trial 1: the clock tree and route stages at commit ddf02c5
on run 25's placement, judged by ``signoff run signoff/sfb_chip_150.toml
--only slack --out build/slack_150 -j 4`` on the routed database. Run 27 is route trial 2: the route stage again at commit
8106c35, with the fitted layer capacitances, on the same tree. Every stage
ran as ``make`` would run it, at 4 threads, with the grade's design
description (``SFB_CORE_PERIOD_PS`` 6666, from the RTL of commit 719b98f).
The trials stop at the route stage. No ECO, timing or trunk stage ran, so
the routed databases were judged through a scratch folder whose 8_final.odb
is a link to 7_route.odb.

The 133 MHz part must not change. Built at this head without a grade and
at commit 9ebff17 of the main line, each with ``make place THREADS=2`` from
an empty folder, it gave byte for byte the same 1_synth.v, 2_floorplan.odb,
2_1_scan_cells.odb, 3_pdn.odb, 4_gplace.odb, 4_1_scan_chains.odb and
5_place.odb (placed setup -0.141 ns at 7.5 ns in both). Its constraints,
written back by OpenSTA's write_sdc on that floorplan in func, bist and
shift, and report_checks on the SPI, reset, SpaceWire, scan and crossing
bounds, were also the same before and after the change to the period
variable.

1 Size and outline
==================

The grade synthesizes to 45,626 instances (5,318 ABC buffers, 80 pads and
9 macros among them), against 45,510 for the 133 MHz part built from the
same head: only the constants of the period differ, and ABC's delay target
follows the period (6,166 ps against 7,000 ps). The core is 63 steps of
30.24 um (1,905.12 um), and the die 2,630.88 um (plan, section 11.4). The
picture was drawn from run 25's placement and has since been redrawn from run
30's, with the grade's frozen RTL (runs/029_grade_150_closure.rst).

.. image:: sfb_chip_150_placed.png
   :width: 400

=========================================  =======  ==========  ===========
Stage                                      Cells    Cell area   Utilization
=========================================  =======  ==========  ===========
Floorplan, ABC buffers removed             43,516   0.721 mm2   43.7%
Placed, before setup repair                50,686   0.902 mm2   48.6%
Placed, with setup repair                  50,697   0.902 mm2   48.6%
Clock tree and its repair                  53,128   0.985 mm2   50.9%
Routed, trial 1                            53,537   0.992 mm2   51.1%
Routed, trial 2                            53,589   0.993 mm2   51.2%
=========================================  =======  ==========  ===========

2 Placement
===========

The placement estimate carries sign-off's 1.12 times capacitance at the slow
corner, scan flip-flops, the clock gates, the derates and the 0.2 ns
uncertainty, with ideal clocks. Without setup repair the placed design
missed by 1.081 ns (TNS -38.9 ns, 132 endpoints)::

    -1.081  u_core.g_port[2].u_spw_port.u_rx.quiet[3]$_DFFE_PN0P_/Q  scan_out[2]
    -0.805  u_core.u_link_layer.u_rxbuf2.wr_slot[1]$_DFFE_PN0P_/Q    u_core.u_link_layer.u_rxbuf2.desc[29]$_DFFE_PN0P_/D
    -0.343  u_core.u_link_layer.u_lane_ctrl.state[1]$_DFFE_PN0P_/Q   u_core.u_lane.u_tx_cdc.mem[4][21]$_DFFE_PP_/D

Each miss was a small driver on a long placed wire. The descriptor write of
u_rxbuf2 passes a ``sg13g2_nor4_2`` into 81 fF (1.10 ns slew) and a
``sg13g2_nor2b_1`` into 121 fF (1.32 ns), on its way from the buffer's slot
state through link_rx's commit and back. The last register of chain 2 drove
199 fF of wire into the 4 mA pad, whose delay then grew to 6.6 ns. The flow
repaired setup first after the tree, so at 150 MHz the legalization stage now
repairs it on the placement estimate. That took 17 resizes and 11 buffers,
and left the placed design at -0.359 ns (TNS -0.62 ns), both misses on the
static bound of a scan output. The table gives the worst slack of each class
of path at the slow corner.

============================  =========  =========  ==========  ==========  ==========
Class (ns)                    Placed     Repaired   Tree        Trial 1     Trial 2
============================  =========  =========  ==========  ==========  ==========
SRAM read data                +0.578     +0.578     +0.317      +0.423      +0.411
SRAM inputs                   +2.129     +2.129     +1.065      +0.794      +0.598
link_tx word select (arrive)  +1.391     +1.391     +1.184      -0.302      -0.169
link_tx queue to lane_tx_cdc  +1.427     +1.427     +1.335      +1.659      +1.673
link_tx queue words           +0.622     +0.824     +0.922      -0.216      +0.345
Transmit head descriptors     -0.124     +0.476     +0.503      -0.408      +0.360
CRC-16, transmit              +0.927     +1.063     +1.022      +1.127      +1.199
CRC-16, receive               +0.628     +0.628     +0.561      +0.964      +0.519
Route table lookup            +2.917     +2.917     +2.798      +2.984      +3.047
ACK and NACK decision         +1.841     +1.841     +1.787      +1.896      +1.903
Receive descriptor writes     -0.805     +0.009     +0.142      +0.147      +0.272
lane_tx_cdc words             -0.343     +0.040     +0.366      +0.963      +0.655
scan_out static bound         -1.081     -0.359     -0.384      +0.166      +0.168
Whole design                  -1.081     -0.359     -0.384      -0.408      -0.169
============================  =========  =========  ==========  ==========  ==========

The placed and tree figures are the flow's estimates. The trial figures are
the route stage's extraction read with the corner scale, which gave sign-off's
worst slack to the picosecond in both trials. The classes are named by their
registers: SRAM read data from the macros' read pins, SRAM inputs to any
macro pin, the link_tx word select into ``arrive_word`` (the 133 MHz part's
last miss, selected by ``frame_vc`` among the four transmit buffers),
``queue_head`` into lane_tx_cdc, writes of ``queue_word``, the transmit
buffers' ``head_desc``, link_tx's ``crc``, link_rx's ``crc_run`` and
``edf_crc_good``, reads of the route table, link_rx's ACK, NACK and CRC error
registers, the receive buffers' ``desc``, and the lane_tx_cdc entries. The
scan_out bound is the static one of func and bist (one core period), which
the 4 mA pad into its 5 pF board load nearly fills: 6.2 ns at the slow corner
with derate for a sharp input edge. It was met after global route repair put
buffers on those nets (+0.17 ns in trial 1). No register-to-register path
missed at placement once repaired, so no RTL change was made before
routing. The routed miss of section 4 calls for one.

3 Route trial 1
===============

The table gives the flow's setup figure at each stage and sign-off's on the
routed database, for both trials. Setup is the worst slack at the slow corner
over func and bist, in ns. The two trials share the placement and the tree.

======================================================  ==============  =========  =========
Stage                                                   Parasitics      Trial 1    Trial 2
======================================================  ==============  =========  =========
Placed, with setup repair                               placement       -0.359     -0.359
Clock tree, after repair                                placement       -0.384     -0.384
Global route, before repair                             global route    -2.15      -2.69
Global route, after electrical repair                   global route    -1.463     -0.990
Global route, after setup repair                        global route    +0.102     +0.045
Routed, nominal extraction (as the 133 MHz part read)   extraction      -0.030     +0.197
Routed, extraction with the corner scale                extraction      -0.408     -0.169
Sign-off slack                                          own extraction  -0.408     -0.169
======================================================  ==============  =========  =========

Sign-off's slack check on trial 1::

    FAIL  slack        58 of 60 items passed, 248 s
            fail setup/func/slow_1p08V_125C: -0.40792 ns (at least 0),
            u_core.u_link_layer.u_link_tx.frame_vc[1]$_DFFE_PN0P_/Q to
            u_core.u_link_layer.u_txbuf3.head_desc[7]$_DFF_PN0_/D; 8 of 26475
            endpoints miss, by 1.506 ns in all
    figures: period_ns=6.666 setup_slack_ns=-0.40792 hold_slack_ns=0.026682

With the corner scale in its reading, the route stage's extracted figure
equals sign-off's to the picosecond (-0.41 ns, the same path), where the
133 MHz part's route stage was 2.25 ns kinder. The gap that is left lies
before detailed routing: the global route estimate said +0.102 ns after its
repair. The worst path shows where. One ``sg13g2_a22oi_1`` in link_tx's
descriptor select drives a long net to a buffer beside u_txbuf3, and the
global route estimate of that net (made as below) and the extraction read::

    global route  1  0.129 pF  slew 1.675  delay 1.325  _38663_/Y (sg13g2_a22oi_1)
    extraction    1  0.217 pF  slew 2.775  delay 2.120  _38663_/Y (sg13g2_a22oi_1)

The net's length was not the error. A repair buffer's net of three pins
(net25898, 1,399 um routed, 1,196 um of it on Metal5) extracted at 284 fF,
0.203 fF/um, where the global route estimate gave 137 fF. The platform's RC script gives
Metal5 0.086 fF/um, and global route puts the long nets on Metal5. A least
squares fit of the extraction over the 2,679 routed nets longer than 200 um
gives Metal2 0.108, Metal3 0.142, Metal4 0.148 and Metal5 0.189 fF/um (rms
residual 15 fF on a mean of 72 fF), against the platform's 0.169, 0.183,
0.166 and 0.086. To judge the estimate on the very netlist and placement
that sign-off judged, the routed database's signal wires were removed in
memory and routed globally as the route stage does:

================================================  =========  ======================
Estimate on trial 1's routed netlist              Setup      Net capacitance over
                                                             5 fF, extracted over
                                                             estimated
================================================  =========  ======================
Global route, platform layer values                -0.096     0.69 to 1.26
Global route, fitted layer values                  -0.453     0.96 to 1.03
Global route, fitted Metal5 alone                  -1.012
Placement, platform wire value                     -0.394
Sign-off                                           -0.408
================================================  =========  ======================

Raising Metal5 alone overshoots, because the platform's other layers are
above the extraction. The grade's estimates now take all four fitted values
(commit 8106c35). The placement estimate keeps the platform's single wire
value: it lacks the detours round the macro stacks, which its higher
capacitance per micron about offsets on this design.

4 Route trial 2
===============

Run 27 repeated the route stage on the same tree with the fitted values.
Global route now saw the long nets as they are: electrical repair found 166
slew and 93 capacitance violations (171 and 20 in trial 1) and inserted 284
buffers (207), and setup repair ended at +0.045 ns. Sign-off's slack check on
trial 2::

    FAIL  slack        58 of 60 items passed, 330 s
            fail setup/func/slow_1p08V_125C: -0.16909 ns (at least 0),
            u_core.u_link_layer.u_link_tx.frame_vc[0]$_DFFE_PN0P_/Q to
            u_core.u_link_layer.u_link_tx.arrive_word[20]$_DFFE_PN0P_/D; 1 of
            26476 endpoints miss, by 0.1691 ns in all
    figures: period_ns=6.666 setup_slack_ns=-0.16909 hold_slack_ns=0.035018

The flow's figure before detailed routing is now 0.21 ns kinder than
sign-off's, against 0.51 ns in trial 1, and its extracted figure again
equals sign-off's. The routed design misses on one endpoint by 0.17 ns,
against eight by 1.51 ns in all. Fitted again on trial 2's extraction (2,754
nets), the layer capacitances come to 0.103, 0.144, 0.150 and 0.190 fF/um,
within 4% of the values in use.

The one miss is the link_tx word select: ``frame_vc`` chooses
``arrive_word`` among the four transmit buffers' read data, 32 bits wide,
and the buffers' capture registers stand at the macros in the east stack.
It had 1.18 ns at the tree and lost 1.5 ns in routing, in the wires from
the select to the multiplexers and from the stack. The plan's answer to it
is a change in the RTL rather than one-drive buffers, and it is proposed,
not made (section 6).

5 Bench and RTL of the grade
============================

With the testbench merged, ``signoff run signoff/sfb_chip_150.toml --only
lock,design,bench`` passes 17 of 17 bench items at 6.666 ns, with the
grade's workload and rates runs at 20 ns bits (spw_data_pct 95.16). The
testbench's nanosecond checks and their failures on the 133 MHz constants
run at 6.666 ns are listed in tb/README.rst.

The RTL without the define is release 1.2's. At the head that merges the
grade, ``signoff run signoff/sfb_chip.toml -D build=<run 24's build> --only
rtl`` on release 1.2's layout passed::

    PASS  rtl          6 of 6 items passed, 352 s
            pass outputs: 22 of 22 outputs proved equal to the RTL
            pass registers: 8826 of 8826 registers' next states proved equal to the RTL
            pass clocks: 8695 of 8695 registers' clocks and edges proved equal to the RTL
            pass resets: 8695 of 8695 registers' resets and sets proved equal to the RTL
            pass macros: 2746 of 2746 macro inputs proved equal to the RTL

6 Not run or open
=================

- Neither trial went through the ECO, timing and trunk stages, the GDS or
  any sign-off check but slack. Hold at the fast corner was not judged
  beyond the slack check's figure; the flow's own tx_sym hold figure
  (-1.9 to -2.1 ns) is the known reading of the forwarded clock with two
  corners in one session.
- The fitted capacitances come from one routed database of this design. They
  are checked against trial 2's extraction (section 4), and a changed
  floorplan or layer plan needs a new fit.
- The placement, the tree and trial 1 were made with the platform's layer
  values. The layer values are read only by global route estimates, so the
  committed flow rebuilds the same placement and tree, but that was not
  shown by a clean build.
- The static scan_out bound (one core period in func and bist) leaves the
  4 mA pad into 5 pF about 0.1 ns at the slow corner. It is met only
  because repair buffers the wire into the pad, and it misses at placement.
- Setup misses by 0.169 ns on one endpoint after trial 2's route stage, with
  no post-route repair run. Proposed RTL change behind the grade's define,
  in rtl/link_tx.sv (module link_tx): a one-hot read source select
  registered beside the word multiplexer, four copies of eight bits each,
  loaded from ``frame_vc`` and ``replaying`` with ``read_q2``, so that
  ``arrive_word`` takes ``rd_data`` and ``mem_rdata`` through an AND-OR
  whose selects are one register away. ``frame_vc`` holds through a frame,
  so no cycle is added, and without the define the RTL stays as it is.
- Coverage and mutants were run on the 133 MHz configuration only.
