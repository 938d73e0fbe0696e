===========================================================
Run 19: release 1.0, the whole sign-off of the final layout
===========================================================

Run 19 is the layout of release 1.0 at commit 94a9898, built by ``make gds
views THREADS=8`` in a clean clone with an empty build folder and judged by
``make signoff THREADS=8`` and ``signoff run signoff/sfb_chip.toml
--release`` in that clone.

1 How the run was made
======================

The build started at commit 5f1ee18 and was carried forward within the same
clone, each stage rerun by its content stamp where its inputs changed.

- Synthesis to the clock tree ran at 5f1ee18, with the clock channels of
  run 18.
- The route stage first held a pass that routed the trunk alone. It stopped
  with DRT-0218, the pass was taken out again (2e8a4f7), and the route
  stage ran as at run 16.
- The ECO ended its last round at -0.460 ns (section 2). The timing stage
  that followed was added at 571d28a and 94a9898. The ECO stage's recipe
  now moves its database to 8_eco.odb, and that move was made by hand on
  the ECO's output rather than by running the ECO again.
- GDS, views and both sign-off runs ran at 94a9898.

A clean ``make`` at 94a9898 runs the same scripts in the same order. It was
not made in one piece here.

The clone first lay outside the work folder, where the lock check found no
locked copy to compare with (``N/A lock``). Both sign-off runs were stopped
within two minutes and started again from a clone beside the project.

2 ECO and timing stage
======================

The ECO's rounds on the routed database, each timed on its own extraction at
both corners with sign-off's corner capacitance::

    round 0: setup -2.297 ns, 0 open nets, 166 slow drivers, 45 slow SRAM inputs, 2 hold misses
    round 1: setup 0.395 ns, 1 open nets, 2 slow drivers, 7 slow SRAM inputs, 14 hold misses
    round 2: setup 0.236 ns, 0 open nets, 0 slow drivers, 6 slow SRAM inputs, 3 hold misses
    round 3: setup -0.460 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses

Round 2 routed 134 nets again, and round 3, the last, found the link_tx queue
word select 0.46 ns short, which no later round repaired. Two one-drive
fanout buffers drove its long nets::

    fanout25682/X (sg13g2_buf_1)   fanout 2  0.154 pF  slew 0.969  +0.833
    fanout25715/X (sg13g2_buf_1)   fanout 9  0.211 pF  slew 1.332  +1.235

Their slews stayed under the ECO's 1.5 ns bar for slow drivers. The new
timing stage times the ECO's database on its own extraction and sizes gates
on failing paths. In run 19 it sized the two buffers up and routed three
nets again::

    8_timing0: setup -0.460 ns, 0 nets in pieces
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    8_timing1: setup 0.183 ns, 1 nets in pieces
    8_timing2: setup 0.183 ns, 0 nets in pieces

The net left in pieces was again the trunk net into the fourth trunk buffer
(clk_core_trunk224290/X to clk_core_trunk324291/A). As in every ECO round
that routes again, the router had broken it, and routing it again mended it.

3 Clock tree
============

scripts/clock_tree.tcl read the final database with the hand-off SPEF of
each corner, one corner a session. Every sink is a register or an SRAM clock
pin clocked by clk_core.

============  =============  ==========  ===============================
Corner        Insertion      Skew        Earliest and latest sink
============  =============  ==========  ===============================
slow          2.499 ns       0.472 ns    2.027 ns, 2.499 ns
typ           1.619 ns       0.312 ns    1.308 ns, 1.619 ns
fast          1.120 ns       0.215 ns    0.904 ns, 1.120 ns
============  =============  ==========  ===============================

The table gives the arrival by region at the slow corner, against run 16.
A stack's region is its bounding box grown by 160 um.

===========================  =====  ================  ================
Region                       Sinks  Run 16 (ns)       Run 19 (ns)
===========================  =====  ================  ================
Receive buffer stack         1,948  2.258 to 2.836    2.027 to 2.340
Transmit buffer stack        1,480  2.251 to 2.576    2.132 to 2.413
Retry buffer                   646  2.269 to 2.610    2.268 to 2.379
SRAM clock pins                 17  2.193 to 2.554    2.180 to 2.499
Lane logic                     623  2.239 to 2.406    2.198 to 2.334
SpaceWire ports and switch   2,947  2.209 to 2.447    2.193 to 2.317
Rest                           183  2.244 to 2.310    2.196 to 2.300
===========================  =====  ================  ================

The registers alone now spread over 0.386 ns. The latest sink is
u_txbuf2's B_CLK (2.499 ns), behind its read clock gate, whose tap the
timing rounds left 0.1 ns late, and the earliest are the channel west of the
receive stack (2.027 ns). The clock tree stage gave 144 registers that the
builder had hung on branch buffers a leaf of their own, and two of them
(u_txbuf1 and u_txbuf2 read data, 2.413 ns) are the latest registers.

The trunk table, from the pad to the first branch:

====================  ======  ========  ========  =====  ========  =========
Net                   Layer   Width um  Min um    Ratio  Length    Note
====================  ======  ========  ========  =====  ========  =========
clk_core_trunk024287  Metal3  0.400     0.200     2.00   0.81      pin stub
clk_core_trunk024287  Metal2  0.400     0.200     2.00   0.84
clk_core_trunk024287  Metal2  0.400     0.200     2.00   35.70
clk_core_trunk024287  Metal3  0.400     0.200     2.00   11.04
clk_core_trunk024287  Metal2  0.400     0.200     2.00   8.82
clk_core_trunk024287  Metal2  0.400     0.200     2.00   2.10
clk_core_trunk124288  Metal4  0.400     0.200     2.00   287.70
clk_core_trunk124288  Metal5  0.400     0.200     2.00   286.08
clk_core_trunk224289  Metal5  0.400     0.200     2.00   40.76
clk_core_trunk224289  Metal5  0.400     0.200     2.00   1.26
clk_core_trunk224289  Metal5  0.400     0.200     2.00   25.96
clk_core_trunk224289  Metal4  0.400     0.200     2.00   275.94
clk_core_trunk224289  Metal5  0.400     0.200     2.00   218.88
clk_core_trunk224289  Metal4  0.400     0.200     2.00   14.28
clk_core_trunk324290  Metal2  0.200     0.200     1.00   0.48      pin stub
clk_core_trunk324290  Metal2  0.200     0.200     1.00   2.52      narrow
clk_core_trunk324290  Metal2  0.400     0.200     2.00   2.10
clk_core_trunk324290  Metal4  0.400     0.200     2.00   14.70
clk_core_trunk324290  Metal5  0.400     0.200     2.00   336.00
clk_core_trunk324290  Metal4  0.400     0.200     2.00   336.42
clk_core_trunk324290  Metal5  0.400     0.200     2.00   41.00
clk_core_trunk324290  Metal5  0.400     0.200     2.00   0.84
clk_core_trunk324290  Metal5  0.400     0.200     2.00   5.08
====================  ======  ========  ========  =====  ========  =========

The one narrow piece is the one that run 16 had, at clk_core_trunk2's
output (runs/017_clock_channels.rst, section 4).

4 Whole sign-off run
====================

``make signoff THREADS=8`` ran the whole sign-off run (func, shift and bist
at the slow, typical and fast corners, ``--record -j 8``) beside the traffic
load's power and IR run and the own checks. The table gives the checks of the
whole run.

=============  ==============  ===============================================
Check          Result          Figures
=============  ==============  ===============================================
lock, design   pass            2 of 2, 14 of 14
size           pass            53,348 placed cells, 52.79% utilization
structure      pass            7 of 7
placement      pass            3 of 3
bench          pass            17 of 17, lane_clocks_per_word 4, spw_data_pct
                               95.05, ACK 213 ns, replay 216.6 ns
coverage       pass            99.15% lines, 98.46% branches
mutants        pass            28 of 30, 19 of 20 in control logic
rtl            pass            6 of 6
equiv          pass            6 of 6, proved with scan_en at 0
gatesim        pass            24 of 24
crossings      pass            16 of 16
parasitics     pass            3 of 3
electrical     pass            28 of 28
slack          pass            60 of 60, setup +0.183 ns, hold +0.050 ns
corners        pass            15 of 15
clocks         pass            27 of 27
sdc            pass            31 of 31
constrained    pass            26 of 26
exceptions     pass            3 of 3
macros         pass            11 of 11
grid           pass            11 of 11
antenna        pass            1 of 1
routing        open            5 of 6, top_layer under its tool row
power          pass            151.4 mW at the BIST load
ir             pass            0.80% (9.56 mV) on VSS
lvs            pass            24 of 24
drc            no verdict      the machine stopped during this check
record         no verdict      not reached
=============  ==============  ===============================================

The whole run had no verdict line: the machine running it was shut down
while its DRC was still running, about 2 h 10 min after the run began, and
the build folder was lost with it. runs/signoff.csv was not written, and
neither was the power_em.py table of this make run; the figures of section
6 are power_em.py's on the first release run's power and IR reports and the
traffic run. Run 21 (runs/021_clean_release.rst) is the same release
commit built again from an empty build folder in one piece.

The slack by mode and corner, worst of setup and hold over every path group:

======  =====================  =====================  =====================
Mode    slow setup / hold      typ setup / hold       fast setup / hold
======  =====================  =====================  =====================
func    +0.183 / +0.106        +2.085 / +0.103        +2.409 / +0.050
shift   +1.574 / +0.106        +2.085 / +0.103        +2.409 / +0.050
bist    +0.183 / +0.106        +2.085 / +0.103        +2.409 / +0.050
======  =====================  =====================  =====================

5 Release run
=============

``signoff run signoff/sfb_chip.toml --release`` applies the release bars,
under which an open item fails, and compares the run's figures with
runs/signoff.csv. The first release run (18:09 to 19:06) ended before the
whole run of section 4 had written its record, so it compared with run 14's
figures::

    FAIL  record       18 of 21 items passed, 0 s
            fail excepted_endpoints: 48232, recorded as 48240 (within 0.02)
            fail hold_slack_ns: 0.049928, recorded as -0.16256 (within 0.15)
            fail setup_slack_ns: 0.18331, recorded as 0.014098 (within 0.15)
    SIGNOFF FAIL sfb_chip (not signed off): 28 passed; failed: routing, record; not applicable: frozen, rebuilt, levels, faults

A second release run was started at 19:10 on the same files.

The second one (19:10 to 20:00) met the same state, since the whole run was
still in its DRC, and ended the same way. Every other check passed,
DRC (3 of 3) and LVS (24 of 24) among them::

    FAIL  routing      5 of 6 items passed, 1212 s
            fail top_layer: 62 nets above Metal5: bist_done on TopMetal2 at 761.000 105.000 um, ...
    FAIL  record       18 of 21 items passed, 0 s
    SIGNOFF FAIL sfb_chip (not signed off): 28 passed; failed: routing, record; not applicable: frozen, rebuilt, levels, faults

Under the release bars the tool row of routing fails as an open item. The
record check compares with runs/signoff.csv, which the whole run writes only
when it ends; no release run was made after that.

6 Power, IR drop and current density
====================================

power_em.py read the first release run's BIST load (section 5) and the
traffic run, both on the final database. The BIST load is the higher.

=======================  ======================  ==========  ========  ========
Load                     Window                  Total       Pads      Core
=======================  ======================  ==========  ========  ========
BIST on all nine macros  49.70 to 88.24 us       151.4 mW    12.1 mW   139.4 mW
Traffic under replay     333.15 to 373.15 us     109.4 mW    18.4 mW   91.1 mW
=======================  ======================  ==========  ========  ========

At 1.25 times the BIST load the chip draws 189.3 mW, 174.2 mW of it on the
core supplies. The drop at 1.25 times is the sign-off drop scaled by 1.25,
since the static solve is a linear resistive network with its sources held
at fixed voltages and its sink currents set from each instance's power.

=====  ===========  ===========  =======================================
Net    Drop         At 1.25 x    Worst cell
=====  ===========  ===========  =======================================
VDD    8.85 mV      11.06 mV     clk_gate_feed1024451, (1581.6, 918.1)
       (0.74%)      (0.92%)
VSS    9.56 mV      11.95 mV     clk_gate_feed924450, (1588.8, 915.1)
       (0.80%)      (1.00%)
=====  ===========  ===========  =======================================

The worst current density of each layer at 1.25 times the BIST load, in per
cent of 60% of the technology LEF's DC limit:

==========  ====  ===============  ======  ====================
Layer       Net   Worst            Used    Place (um)
==========  ====  ===============  ======  ====================
Metal1      VSS   0.448 mA/um      74.7%   (1042.7, 400.7)
Via1 to 4   VSS   0.035 mA/cut     14.6%   (1043.3, 370.4)
Metal2      VDD   0.000 mA/um      0.0%    (467.0, 2476.0)
Metal3      VSS   0.026 mA/um      2.2%    (1034.0, 289.0)
Metal4      VSS   0.213 mA/um      17.7%   (1039.7, 488.8)
Metal5      VSS   0.252 mA/um      21.0%   (1041.7, 426.5)
TopVia1     VSS   0.325 mA/cut     38.7%   (1043.3, 426.9)
TopMetal1   VSS   3.260 mA/um      36.2%   (1043.3, 364.7)
TopVia2     VSS   1.676 mA/cut     27.9%   (378.0, 1345.7)
TopMetal2   VSS   2.315 mA/um      24.1%   (366.4, 1345.7)
==========  ====  ===============  ======  ====================

Run 17 had found a Metal1 VDD rail at 110.2% among five clock buffers at
(831.5, 1107.5) um. Run 19's tree no longer clusters them there, and the
worst place is now the Metal1 beside the south VSS pad's feed, as in run 13
(81.8%). At the named places the worst figures are 62.1% (Metal1) at the
south VSS pad, 33.3% at the south VDD pad, 21.5% and 19.1% (TopMetal2) at the
east VDD and VSS pads, and at most 12.3% at the ring corners (Metal1 at the
northwest corner). Metal1 cell-pin pieces reach 72.1% and are listed but not
judged.

The table gives each core supply pad's current and share at 1.25 times the
BIST load.

=============  =====  ====  ==========  =====
Pad            Side   Net   Current     Share
=============  =====  ====  ==========  =====
u_pad_vdd_s    south  VDD   40.98 mA    28.2%
u_pad_vdd_w    west   VDD   32.33 mA    22.3%
u_pad_vdd_e    east   VDD   31.53 mA    21.7%
u_pad_vdd_n1   north  VDD   23.06 mA    15.9%
u_pad_vdd_n0   north  VDD   17.28 mA    11.9%
u_pad_vss_s    south  VSS   42.81 mA    29.5%
u_pad_vss_w    west   VSS   32.33 mA    22.3%
u_pad_vss_e    east   VSS   27.84 mA    19.2%
u_pad_vss_n1   north  VSS   22.96 mA    15.8%
u_pad_vss_n0   north  VSS   19.24 mA    13.3%
=============  =====  ====  ==========  =====

7 Memory BIST on the final netlist
==================================

scripts/bist_gatesim.sh ran the memory BIST of build/sfb_chip/8_final.v
(Icarus, the kit's cell and SRAM models, no delays), entered at the pins
with ``bist_en``. Every macro ran March C- (six elements on solid data, then
six on a checkerboard, each over 256 addresses).

===========  =========  ==============  ======  =====  ===========  ======
Macro        Cell       BIST_EN cycles  Writes  Reads  Read errors  Result
===========  =========  ==============  ======  =====  ===========  ======
u_txbuf0     2P 256x32  5124            2560    2560   0            pass
u_txbuf1     2P 256x32  5124            2560    2560   0            pass
u_txbuf2     2P 256x32  5124            2560    2560   0            pass
u_txbuf3     2P 256x32  5124            2560    2560   0            pass
u_rxbuf0     2P 256x32  5124            2560    2560   0            pass
u_rxbuf1     2P 256x32  5124            2560    2560   0            pass
u_rxbuf2     2P 256x32  5124            2560    2560   0            pass
u_rxbuf3     2P 256x32  5124            2560    2560   0            pass
u_retrybuf   1P 256x64  5124            2560    2560   0            pass
===========  =========  ==============  ======  =====  ===========  ======

At the pins bist_done rose 5,132 ``clk_core`` cycles after the ``bist_en``
edge, with bist_fail low. With bit 0 of u_rxbuf2's read data forced to 1,
u_rxbuf2 counted 1,408 read errors, its collar flag rose at cycle 266 and
bist_fail rose at the pins, while the other eight macros passed::

    PASS the fault on u_rxbuf2 raised its own flag and bist_fail, and no other macro failed

8 Own checks
============

=============  ======  =====================================================
Check          Result  Figures
=============  ======  =====================================================
selftest       pass    13 of 13 bad cases caught
utilization    pass    52.79%, sides equal
clock_tree     fail    skew and insertion pass at all corners; trunk 20 of
                       21 pieces (one narrow piece, section 3)
scan_shift     pass    six chains shift 64 bits after their traced lengths
xprop_sim      pass    no output unknown 64 to 320 cycles after reset
bist_gatesim   pass    nine macros, section 7
bist_fault     pass    u_rxbuf2's fault caught, section 7
power_em       pass    on the first release run's BIST load and the traffic
                       run (section 6)
=============  ======  =====================================================

9 Before and after
==================

====================================  =================  =================
Figure                                Run 16             Run 19
====================================  =================  =================
Setup, every mode and corner          +0.113 ns          +0.183 ns
Hold, every mode and corner           +0.060 ns          +0.050 ns
clk_core skew, slow                   0.643 ns           0.472 ns
clk_core insertion, slow              2.836 ns           2.499 ns
Trunk pieces under twice the minimum  1 of 19            1 of 21
Routed cells                          53,357             53,348
Peak power (BIST load)                151.8 mW           151.4 mW
IR drop, VSS                          0.83%              0.80%
Worst current density at 1.25 x       110.2% (run 17)    74.7%
DRC                                   clean (run 17)     clean (release runs)
====================================  =================  =================

10 Not checked
==============

- The ECO stage's output was moved to 8_eco.odb by hand (section 1), and the
  whole build was not made again in one piece from the release commit.
- The LEF and Liberty views were built but not read back or compared with
  the GDS and with sign-off's timing.
- The bench has no test for mutant 24 (tb/README.rst).
- The trunk piece of section 3 is open in the release layout.
