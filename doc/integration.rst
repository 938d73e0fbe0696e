=====================================================
sfb_chip integration notes
=====================================================

1 Chip
======

sfb_chip bridges four SpaceWire links onto one SpaceFibre lane to an external
SerDes. It is one flat IHP SG13G2 die, 2,600.64 um square, with a core of
1,874.88 um square that holds 53,348 cells and nine SRAM macros (run 23),
inside a ring of 80 pads. Its pins, formats, protocol, resets and registers
are given in the *sfb_chip interface specification*, and its floorplan and
budgets in the *sfb_chip design plan*. These notes give what the board, the
package and the chip integration need beyond them, and the views that the
repository hands off.

The design is not signed off (section 11). Each figure below names the run
that made it, and the runs are listed in the run table of runs/.

These notes are for the 133 MHz part. The 150 MHz grade sfb_chip_150 has the
same pins and pad slots, and the figures that follow its core clock are given
for both grades in the *sfb_chip interface specification*, section 2.2.
Section 12 gives what differs for the grade, from its release 2.0 layout
(run 33). No other figure below is the grade's.

2 Pad ring
==========

2.1 Geometry
------------

The pad ring sits 140 um inside the die edge, between 180 um corner cells.
Each side holds 20 pads, 80 um wide and 180 um deep, in equal slots of
98.03 um, with an I/O filler between neighbours. Each pad has a 70 um square
bond pad, with its pin on TopMetal2, just outside it, about 70 um to 140 um
from the die edge and centred on its slot. The kit's seal ring lies between
the bond pads and the die edge.

Slots are numbered from 0. North and south slots run from west to east, and
east and west slots from south to north. The centre of slot n therefore lies
320 + 98.032 (n + 0.5) um from the west die edge on the north and south
sides, and from the south die edge on the east and west sides. The LEF view
(section 10.3) gives the exact bond pad shape of every signal pin.

2.2 Pad order
-------------

The order follows the rules of the *sfb_chip design plan*, section 7.2.
``clk_core`` takes the slot next to the northwest corner, the lane pads start
at the southeast corner with the east and south core supply pads just beyond
them, and the east I/O supply pads sit among the 16 mA lane outputs. The
table gives the pad in every slot, as flow/sfb_chip/floorplan.tcl places them
and as the floorplan of run 23 recorded them (reports/pad_order.txt of its
build).

====  ===============  ===============  ===============  ===============
Slot  North (W to E)   East (S to N)    South (W to E)   West (S to N)
====  ===============  ===============  ===============  ===============
0     clk_core         tx_sym[0]        scan_out[5]      spw0_din
1     VDD              tx_sym[1]        scan_in[5]       spw0_sin
2     VSS              tx_sym[2]        IOVSS            spw0_dout
3     rst_n            IOVDD            bist_fail        spw0_sout
4     spi_sck          tx_sym[3]        bist_done        IOVDD
5     spi_cs_n         tx_sym[4]        IOVDD            spw1_din
6     spi_mosi         tx_clk_fwd       bist_en          spw1_sin
7     spi_miso         clk_tx           VSS              spw1_dout
8     IOVDD            tx_sym[5]        VDD              spw1_sout
9     IOVSS            tx_sym[6]        rx_sym[9]        VDD
10    spw3_din         IOVSS            rx_sym[8]        VSS
11    spw3_sin         tx_sym[7]        rx_sym[7]        spw2_din
12    spw3_dout        tx_sym[8]        rx_sym[6]        spw2_sin
13    spw3_sout        tx_sym[9]        rx_sym[5]        spw2_dout
14    VDD              VDD              clk_rx           spw2_sout
15    VSS              VSS              rx_sym[4]        IOVSS
16    test_mode        scan_in[3]       rx_sym[3]        scan_in[1]
17    scan_en          scan_out[3]      rx_sym[2]        scan_out[1]
18    scan_in[0]       scan_in[4]       rx_sym[1]        scan_in[2]
19    scan_out[0]      scan_out[4]      rx_sym[0]        scan_out[2]
====  ===============  ===============  ===============  ===============

The pad cells are the kit's. The table lists which cell each pin uses.

==================================================  ==========================================
Pads                                                Cell
==================================================  ==========================================
All 34 inputs, clocks included                      ``sg13g2_IOPadIn``
``tx_sym``, ``tx_clk_fwd``, ``spwN_dout``,          ``sg13g2_IOPadOut16mA``
``spwN_sout`` (19)
``spi_miso``, ``bist_done``, ``bist_fail``,         ``sg13g2_IOPadOut4mA``
``scan_out`` (9)
Core supply (10)                                    ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
I/O supply (8)                                      ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
==================================================  ==========================================

3 Supplies
==========

The chip has a core supply and an I/O supply. The table lists their pads by
slot.

=========  ========  ====  =============================================
Net        Nominal   Pads  Slots
=========  ========  ====  =============================================
VDD        1.2 V     5     North 1 and 14, east 14, south 8, west 9
VSS        0 V       5     North 2 and 15, east 15, south 7, west 10
IOVDD      3.3 V     4     North 8, east 3, south 5, west 4
IOVSS      0 V       4     North 9, east 10, south 2, west 15
=========  ========  ====  =============================================

Timing is signed off from 1.08 V to 1.32 V on VDD and from 3.0 V to 3.6 V on
IOVDD, at junction temperatures from -40 C to 125 C. The kit's only fast SRAM
view is at -55 C, and it stands in for -40 C.

Each core supply pad is joined by straps to a core ring on TopMetal1 and
TopMetal2, 10 um wide per net and 5 um apart, which feeds the core grid. The I/O supplies
feed only the pad ring, through its abutted buses. Every supply pad must be
bonded, because the IR drop figures of section 9 rest on all five core pairs.
The drop in the package and the bond wires is not part of those figures.

4 Clocks and resets
===================

4.1 Clocks
----------

The chip has three clock inputs and one forwarded clock. The table gives
their periods and uncertainties as the constraints state them.

==============  =========  ===============================  ==========  ===========  ======================
Pin             Slot       Source                           Period      Setup        In ``shift``
                                                                        uncertainty
==============  =========  ===============================  ==========  ===========  ======================
``clk_core``    North 0    Board, free running              7.5 ns      0.2 ns       50 ns (20 MHz)
``clk_tx``      East 7     SerDes transmit clock            10 ns       0.3 ns       Held low
``clk_rx``      South 14   SerDes receive clock, with       10 ns       0.3 ns       Held low
                           ``rx_sym``
``tx_clk_fwd``  East 6     ``clk_tx``, driven out beside    10 ns       0.3 ns       Carries ``clk_core``
                           ``tx_sym``
==============  =========  ===============================  ==========  ===========  ======================

Hold uncertainty is 50 ps on every clock. Period jitter at a clock pin must
stay within its setup uncertainty. The three input clocks are asynchronous to
each other and need no phase relation. Every flip-flop uses the rising edge.
The SRAM clock needs the widest phase of any cell, 0.4 ns, far below any usual
duty cycle.

``tx_clk_fwd`` leaves from the ``clk_tx`` tree level that clocks the ten
``tx_sym`` output registers, through the same 16 mA pad type, so data and
clock delays track. The constraints define it as a clock generated from
``clk_tx`` on the output port. In test mode the lane trees run on
``clk_core`` through the test clock multiplexers, and ``tx_clk_fwd`` then
carries ``clk_core``.

The ``clk_core`` trunk runs from the pad in the northwest corner to the tree
root toward the southeast. Its insertion delay at the slow corner is 2.499 ns
and its skew 0.472 ns, against limits of 3.5 ns and 0.6 ns (run 23, with the
slow corner's capacitance scale). At the typical corner they are 1.619 ns and
0.312 ns, and at the fast corner 1.120 ns and 0.215 ns.

4.2 Reset sequence
------------------

``rst_n`` clears every register asynchronously, so no clock needs to run while
it is low. At power-up the board proceeds as follows:

1. Hold ``rst_n`` low while the supplies come up and for at least 100 ns
   after they are stable, with ``test_mode``, ``scan_en`` and ``bist_en`` low.
2. Release ``rst_n``. The configuration logic (SPI target, registers and
   route table) and the core datapath leave reset two ``clk_core`` cycles
   later, through their own reset synchronizers. The lane transmit and
   receive domains leave reset two cycles of ``clk_tx`` and ``clk_rx`` later,
   so they stay in reset until the SerDes clocks run, and ``tx_sym`` holds
   K28.5 at negative disparity until then.
3. An SPI access may start as soon as ``rst_n`` is high. Every route table
   entry is invalid after ``rst_n``, so packets are discarded and counted in
   ``SPW_DROPPED`` until the host writes ``ROUTE``.
4. The SpaceWire links start by themselves at 10.26 Mbit/s, since
   ``SPW_CFG.enable`` resets to 1. The lane link waits 1,024 ``clk_core``
   cycles and for receiver alignment, then restarts with the INIT handshake
   (*sfb_chip interface specification*, section 7.4).

A ``bist_en`` level that is already high when ``rst_n`` rises does not start
BIST.

4.3 Reset lengths
-----------------

The resets and their minimum lengths are those of the *sfb_chip interface
specification*, section 8.1, which also gives what each does to traffic. The
table repeats them for the board.

=================  =========================================  ====================================
Reset              Source                                     Minimum length
=================  =========================================  ====================================
Chip               ``rst_n`` low                              100 ns
Core datapath      ``CTRL.core_reset``, memory BIST           32 ``clk_core`` cycles, made inside
Lane transmit      ``CTRL.lane_tx_reset``                     32 ``clk_core`` cycles, made inside
Lane receive       ``CTRL.lane_rx_reset``                     32 ``clk_core`` cycles, made inside
=================  =========================================  ====================================

The soft resets are single writes that the chip stretches to 32 cycles, so
the board has nothing to time for them. In test mode the soft resets are
blocked, the reset synchronizers are bypassed and ``rst_n`` resets every
register directly.

5 Board loads
=============

The timing is signed off with the board loads and drivers below, which
constraints/board.sdc and the ``[[timing.port]]`` entries of
signoff/sfb_chip.toml both state. An input's driver is a board output with
the drive of the named kit pad. The 5 pF loads exceed the output pads' own
Liberty limits (2.1 pF for the 16 mA pad and 0.66 pF for the 4 mA pad at the
slow corner), so those pads are held to their Liberty tables instead, which
reach 15 pF and 10 pF.

========================================================  ==================  ==============================
Pins                                                      Load or driver      Pad
========================================================  ==================  ==============================
``tx_sym[9:0]``, ``tx_clk_fwd``                           1 pF                ``sg13g2_IOPadOut16mA``
``spwN_dout``, ``spwN_sout`` (N = 0 to 3)                 5 pF                ``sg13g2_IOPadOut16mA``
``spi_miso``, ``bist_done``, ``bist_fail``, ``scan_out``  5 pF                ``sg13g2_IOPadOut4mA``
``clk_core``, ``clk_tx``, ``clk_rx``, ``rx_sym``          16 mA driver        ``sg13g2_IOPadIn``
Other inputs                                              4 mA driver         ``sg13g2_IOPadIn``
========================================================  ==================  ==============================

The loads on ``tx_sym`` and ``tx_clk_fwd`` must match within 0.5 pF. At the
fast corner each picofarad of difference moves their relative delay by about
0.1 ns, against a hold slack of 0.300 ns there (run 23, section 6).

6 Port timing
=============

The table gives the budget of every port at the chip's pins, as the mode files
in constraints/ state it, and the worst slack that sign-off measured on it in
run 23 over the slow, typical and fast corners. The locked limits hold the lane
and scan budgets to the specification, and the sign-off configuration holds
the output budgets of the SpaceWire, SPI and BIST pins.

=================================  ===========  ==============================================  ==========================
Ports                              Modes        Budget at the pins                              Worst slack, run 23
=================================  ===========  ==============================================  ==========================
``rx_sym[9:0]``                    func, bist   Change 1.0 ns to 5.0 ns after the rising edge   Setup 4.268 ns,
                                                of ``clk_rx``                                   hold 0.300 ns
``tx_sym[9:0]``                    func, bist   Change no earlier than the rising edge of       Setup 2.561 ns,
                                                ``tx_clk_fwd``, settled 4.5 ns before the next  hold 0.300 ns
``spwN_dout``, ``spwN_sout``       func, bist   Change 2.0 ns to 9.5 ns after the rising edge   Setup 2.181 ns,
                                                of ``clk_core``                                 hold 0.142 ns
``spi_miso``, ``bist_done``,       func, bist   Change 3.0 ns to 10.5 ns after the rising edge  Setup 1.115 ns,
``bist_fail``                                   of ``clk_core``                                 hold 0.120 ns
``spwN_din``, ``spwN_sin``         all          3.0 ns to the first synchronizer stage, no      1.574 ns
                                                hold check
``spi_sck``, ``spi_cs_n``,         all          7.5 ns to the first synchronizer stage, no      5.823 ns
``spi_mosi``                                    hold check
``rst_n``                          func, bist   7.5 ns from the pin, no hold check              Recovery 5.467 ns
``rst_n``                          shift        20 ns from the pin, no hold check               Recovery 14.005 ns
``scan_en``, ``scan_in[5:0]``      func, bist   7.5 ns, held still by the tester, no hold       2.090 ns
                                                check
``scan_out[5:0]``                  func, bist   7.5 ns from the last register, no hold check    0.770 ns
``scan_in[5:0]``, ``rx_sym``       shift        Driven 20 ns after the rising edge of           Setup 29.809 ns,
                                                ``clk_core``                                    hold 18.272 ns
``scan_out[5:0]``, ``tx_sym``      shift        Sampled 20 ns before the next rising edge of    Setup 20.822 ns,
                                                ``clk_core``, changed no earlier than the edge  hold 2.186 ns
``test_mode``, ``bist_en``,        all          Held by case analysis, not timed                None
``clk_tx`` and ``clk_rx`` in
shift
=================================  ===========  ==============================================  ==========================

The SpaceWire and 4 mA output budgets count from the ``clk_core`` pin, so the
clock tree's insertion delay is charged to the chip. The skew among the port
registers of each clock, which sign-off holds under 0.5 ns, was 0.427 ns on
``clk_tx``, 0.236 ns on ``clk_rx`` and 0.064 ns on ``clk_core`` at the slow
corner (run 23).

7 Lane, SpaceWire and SPI
=========================

The lane pins are 3.3 V CMOS and connect straight to the SerDes. ``tx_sym[9]``
and ``rx_sym[9]`` carry the first bit of a symbol on the line. The SerDes
should sample ``tx_sym`` on the rising edge of ``tx_clk_fwd``. The skew of the
board traces between the SerDes and the chip must fit inside the windows of
section 6, with the SerDes's own setup and hold. One lane word of four symbols
passes every four clock cycles in each direction, and IDLE words fill the lane
when there is nothing to send.

The SpaceWire pins are single-ended 3.3 V CMOS. The LVDS drivers and receivers
of each SpaceWire link are on the board. The ports send at 10.26 Mbit/s until
their links run and then at the rate set in ``SPW_CFG`` (up to 44.4 Mbit/s),
and they accept 2 Mbit/s to 44.4 Mbit/s.

The SPI target uses mode 0 up to 10 MHz. Its inputs are sampled on
``clk_core`` through two-stage synchronizers, so ``spi_miso`` follows a
falling edge of ``spi_sck`` by several ``clk_core`` cycles and the 4 mA pad.
The host timing (the 45 ns from a falling ``spi_sck`` edge to ``spi_miso``,
and the 50 ns minimum high and low times of ``spi_sck``) is given in the
*sfb_chip interface specification*, section 9.1. A host that samples
``spi_miso`` on the next rising edge needs a low phase of 45 ns plus its own
setup and board delay.

8 Test
======

8.1 Modes
---------

The chip has three timing modes, each with its own constraint file. Memory
BIST runs in functional operation, and scan test adds a capture step that is
not a mode of the constraints. The table gives the pin values of each.

=======  ===============  =============  =============  ===============  ====================  ==================================
Mode     ``test_mode``    ``scan_en``    ``bist_en``    ``clk_core``     ``clk_tx``,           Constraints
                                                                         ``clk_rx``
=======  ===============  =============  =============  ===============  ====================  ==================================
func     0                0              0              7.5 ns           10 ns from the        constraints/sfb_chip_func.sdc
                                                                         SerDes
bist     0                0              Rising edge,   7.5 ns           As in func            constraints/sfb_chip_bist.sdc
                                         then any
shift    1                1              0              50 ns or longer  Held low              constraints/sfb_chip_shift.sdc
capture  1                0              0              50 ns pulses     Held low              None
=======  ===============  =============  =============  ===============  ====================  ==================================

The constraints hold ``test_mode`` constant in every mode, so no path is timed
across a change of it. It is therefore changed only while ``rst_n`` is low.
``scan_en`` is timed as a static tester pin in func and bist and must be 0 in
operation.

8.2 Scan
--------

Every flip-flop (8,489 in all) is a scan flip-flop in one of six chains,
``scan_in[i]`` to ``scan_out[i]``, stitched by placement and shifted on the
rising edge of ``clk_core`` while ``test_mode`` and ``scan_en`` are 1.
Chains 3 and 5 open with the lane registers and step onto the ``clk_core``
tree through one ``sg13g2_dllrq_1`` lockup latch each. The latch is open
while its lane clock (``clk_core`` in test mode) is low, so it holds the last
lane bit for half a shift cycle. No chain ends on the first stage of
a synchronizer or on a register without reset. The table gives the chains of
run 23 (flow/sfb_chip/scan_chains.tcl, reports/scan_chains.txt of its build).

=====  ========================  ===========  ====================================  ==================
Chain  Pads (in, out)            Flip-flops   Order from ``scan_in``                Lockup latch
=====  ========================  ===========  ====================================  ==================
0      North 18, north 19        1,415        ``clk_core``                          None
1      West 16, west 17          1,415        ``clk_core``                          None
2      West 18, west 19          1,415        ``clk_core``                          None
3      East 16, east 17          1,415        135 ``clk_tx``, then 1,280            ``scan_lockup_3``
                                              ``clk_core``
4      East 18, east 19          1,415        ``clk_core``                          None
5      South 1, south 0          1,414        527 ``clk_rx``, then 887              ``scan_lockup_5``
                                              ``clk_core``
=====  ========================  ===========  ====================================  ==================

The tester runs ``clk_core`` at 20 MHz at most, drives ``scan_in`` 20 ns after
a rising edge and samples ``scan_out`` 20 ns before the next one. No chain
inverts. One load of the longest chain takes 1,415 cycles, 70.75 us at
50 ns. ``clk_tx`` and ``clk_rx`` are not used in test mode, and the tester
holds them low, as the shift constraints assume.

Capture pulses use the same 50 ns period. Hold between the ``clk_core`` tree
and the lane trees is not timed in test mode, so the patterns must mask
registers that capture from another tree (*sfb_chip design plan*, section
6.1). scripts/scan_shift.sh traces every chain through the final netlist and
shifts 64 random bits through each at 50 ns, in a functional simulation with
the kit's cell models and no delay annotation. It passed on run 23's
netlist with the lengths above and no mismatch. The project makes no test
patterns and no fault coverage figure.

8.3 Memory BIST
---------------

Memory BIST runs a March C- test with solid and checkerboard data on all nine
macros at once at the ``clk_core`` rate, in func with ``test_mode`` and
``scan_en`` at 0. The procedure is as follows:

1. Start BIST with a rising edge on ``bist_en``, low and then high for at
   least 30 ns each, or with a write of 1 to ``CTRL.bist_start`` through SPI.
   A start while BIST runs is ignored.
2. The core datapath is held in reset from the start until BIST ends, so all
   traffic in the core is discarded. ``STATUS`` bit 2 reads 1 meanwhile.
3. ``bist_done`` rises when the test ends, within 20,000 ``clk_core`` cycles
   (150 us), and stays high until the next start or ``rst_n``. The testbench
   measures 38.5 us from the start on the pin (run 23, RTL and both
   netlists).
4. Read ``bist_fail`` while ``bist_done`` is high. It is 1 if any macro
   failed. ``BIST_FAIL`` names the failing macros, and ``STATUS`` bits 3 and
   4 repeat ``bist_done`` and ``bist_fail``.
5. The lane link restarts with the INIT handshake once BIST has ended.

The table gives the bits of ``BIST_FAIL`` (address 0x0003).

=======  =============================  ============
Bit      Macro                          Instance
=======  =============================  ============
0 to 3   Transmit buffer of VC 0 to 3   u_txbuf0 to 3
4 to 7   Receive buffer of VC 0 to 3    u_rxbuf0 to 3
8        Retry buffer                   u_retrybuf
=======  =============================  ============

BIST is the higher of the two peak loads (section 9). Its pass on every macro
is shown by the testbench's BIST run on the final netlist, which passed in
run 23, and by scripts/bist_gatesim.sh, which ran March C- on each of the
nine macros of run 23's final netlist with no read error.

9 Power
=======

Peak power is the higher of two loads, full-duplex traffic under replay with
every port at the top rate or BIST on all nine macros at once. Sign-off
measures it on the testbench's activity in func at the typical corner, and
scripts/power_em.py takes the higher load and judges IR drop and current
density at 1.25 times it. The table gives the figures of run 23.

=================================================  ==================================  ==============
Figure                                             Value                               Source
=================================================  ==================================  ==============
Peak power, BIST load (49.70 us to 88.24 us of     151.4 mW, of which macros 42.1 mW,  signoff power
its run)                                           clock network 46.3 mW and pads
                                                   12.1 mW
Power at the traffic load (333.15 us to            109.4 mW                            signoff power
373.15 us of its run)
Static IR drop at the BIST load, limit 1.6%        0.74% on VDD, 0.80% (9.56 mV) on    signoff ir
                                                   VSS
Static IR drop at 1.25 times the BIST load,        0.92% on VDD, 1.00% on VSS          power_em.py
limit 2%
Current density at 1.25 times the BIST load,       74.7% of the allowance (44.8%       power_em.py
allowance 60% of the LEF DC limit                  of the LEF limit), Metal1 VSS
                                                   beside the south VSS pad
Current of each core net at 1.25 times the BIST    145.2 mA                            power_em.py
load
=================================================  ==================================  ==============

The drop at 1.25 times the load is the sign-off drop scaled by 1.25, since
the static solve is linear in the sink currents with its sources fixed. The
IR analysis covers VDD and VSS only, and leaves out the pads' own current.
IOVDD and IOVSS feed no logic cell or macro and are not analysed. The table
gives each core supply pad's current and share of its net at 1.25 times the
BIST load.

=========================  ================  ================
Pads (slots)               VDD               VSS
=========================  ================  ================
South (8, 7)               41.0 mA, 28.2%    42.8 mA, 29.5%
West (9, 10)               32.3 mA, 22.3%    32.3 mA, 22.3%
East (14, 15)              31.5 mA, 21.7%    27.8 mA, 19.2%
North, vdd_n1 and vss_n1   23.1 mA, 15.9%    23.0 mA, 15.8%
(14, 15)
North, vdd_n0 and vss_n0   17.3 mA, 11.9%    19.2 mA, 13.3%
(1, 2)
=========================  ================  ================

9.1 Clock gating: release 2.0 against the release 2.1 builds
------------------------------------------------------------

Release 2.1 gates the clocks of registers that do not load (doc/plan.rst,
section 12). It is not yet released: the table gives release 2.0's
figures (runs 32 to 34) against the layouts of runs 45 and 46, the
release 2.1 builds at commit e2e5a08, at 1.25 times each part's peak,
which is the BIST load in both. Run 46 (the grade) missed one sign-off
item, clock pin slew on two registers, and the 80% density target, so its
layout will change before release.

==================================  ==============  ==============  ==============  ==============
Figure                              133 MHz, 2.0    133 MHz, run    Grade, 2.0      Grade, run 46
                                                    45
==================================  ==============  ==============  ==============  ==============
Peak power, BIST load               151.4 mW        102.8 mW        168.2 mW        118.8 mW
Power at the traffic load           109.4 mW        84.1 mW         119.8 mW        96.6 mW
Current of each core net            145.2 mA        94.6 mA         162.6 mA        111.1 mA
Static IR drop, worst net           1.02%           0.73%           1.24%           0.84%
Current density, BIST map           74.7%           49.7%           98.2%           80.7%
Current density, traffic map        77.0%           70.0%           98.9%           76.9%
==================================  ==============  ==============  ==============  ==============

Current density is the worst Metal1 rail's share of the allowance (60%
of the LEF DC limit), with each load's map scaled to 1.25 times the peak;
the drop is the worst of both maps (release 2.0's from power_em.py on
its layouts, which then judged the peak load's map alone). Each core
supply pad's current and share of its net at 1.25 times the BIST load:

==========================  ==============  ==============  ==============  ==============
Pad                         133 MHz, 2.0    133 MHz, run    Grade, 2.0      Grade, run 46
                                            45
==========================  ==============  ==============  ==============  ==============
VDD south                   41.0 mA, 28.2%  28.1 mA, 29.7%  47.0 mA, 28.9%  32.4 mA, 29.2%
VDD east                    31.5 mA, 21.7%  21.6 mA, 22.8%  34.5 mA, 21.2%  24.1 mA, 21.7%
VDD west                    32.3 mA, 22.3%  21.5 mA, 22.8%  30.7 mA, 18.9%  24.9 mA, 22.4%
VDD north, vdd_n1           23.1 mA, 15.9%  13.3 mA, 14.1%  28.5 mA, 17.6%  16.9 mA, 15.2%
VDD north, vdd_n0           17.3 mA, 11.9%  10.0 mA, 10.6%  21.8 mA, 13.4%  12.9 mA, 11.6%
VSS south                   42.8 mA, 29.5%  29.9 mA, 31.6%  45.2 mA, 27.8%  34.1 mA, 30.7%
VSS east                    27.8 mA, 19.2%  19.3 mA, 20.4%  32.2 mA, 19.8%  24.2 mA, 21.8%
VSS west                    32.3 mA, 22.3%  20.9 mA, 22.1%  38.0 mA, 23.3%  24.1 mA, 21.7%
VSS north, vss_n1           23.0 mA, 15.8%  13.4 mA, 14.2%  24.2 mA, 14.9%  15.1 mA, 13.6%
VSS north, vss_n0           19.2 mA, 13.3%  11.1 mA, 11.8%  23.1 mA, 14.2%  13.6 mA, 12.3%
==========================  ==============  ==============  ==============  ==============

In both parts the south pads carry a larger share of their net than in
release 2.0, and about a third less current. The grade's
80.7% on the BIST map is over the 80% target, on a Metal1 VDD rail among
the upper clock tree's buffers beside the rxbuf3 SRAM, not at a pad;
it is not yet mended.

10 Hand-off views
=================

10.1 Building
-------------

``make views`` (also ``make handoff``) builds the hand-off views from the
final database, ``$(BUILD)/8_final.odb``, into ``$(BUILD)/handoff/``.
``BUILD`` is build/sfb_chip unless given. Each
corner's Liberty is written by flow/sfb_chip/views.tcl in an OpenROAD session
with only that corner loaded, because a session with several corners writes
the slow clock-to-output into every view. The slow session also writes the
LEF and the netlist. Each mode's SDC is written by flow/sfb_chip/sdc.tcl in a
session of its own, and ``make views`` copies the GDS that ``make gds``
made. The table lists the files.

===========  =========================  ===============================================================
View         Files                      Content
===========  =========================  ===============================================================
GDS          ``sfb_chip.gds``           Layout with pads, bond pads, SRAMs, seal ring and fill
LEF          ``sfb_chip.lef``           Abstract of the die with the bond pad pins
Liberty      ``sfb_chip_slow.lib``,     Timing model of the chip at the slow, typical and fast corners
             ``sfb_chip_typ.lib``,
             ``sfb_chip_fast.lib``
Netlist      ``sfb_chip.v``             Final netlist, flat
SPEF         ``sfb_chip_slow.spef``,    Extracted parasitics at the three corners
             ``sfb_chip_typ.spef``,
             ``sfb_chip_fast.spef``
SDC          ``sfb_chip_func.sdc``,     Constraints of each mode as read on the final database
             ``sfb_chip_bist.sdc``,
             ``sfb_chip_shift.sdc``
===========  =========================  ===============================================================

The three Liberty files, the three SDC files and the GDS copy are targets of
make. A corner's Liberty and SPEF, and with the slow one the LEF and netlist,
are rebuilt when 8_final.odb, views.tcl, flow/sfb_chip/setup.tcl, flow/lib or
the constraints are newer than that corner's Liberty. A mode's SDC is
rebuilt when 8_final.odb, sdc.tcl, setup.tcl, flow/lib or the constraints
are newer than it.

10.2 GDS
--------

flow/sfb_chip/def.tcl writes the final database as DEF. flow/sfb_chip/gds.py
streams it with the kit's layer map, fills every cell from the kit's GDS
(standard cells, I/O cells, bond pads and SRAMs) and stops on a cell without
layout. flow/sfb_chip/fill.py adds the kit's seal ring cell over the die,
and stops if its outline differs from the die, then fills Activ and GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2 with tiles kept clear of cells,
macros, pads and drawn metal, snapped to the 5 nm grid. Tiles closer than the
fill spacing rules are removed.

On run 23 (release 1.1) the GDS passed DRC with 3 of 3 items and LVS with
24 of 24 items, with no shape of the database missing from it and no cell
differing. The kit's pad, filler, corner, bond pad and SRAM cells are black
boxes to LVS. The DRC check does not count the markers inside the kit's black
boxes where a bond pad meets its I/O cell.

10.3 LEF
--------

views.tcl writes the abstract with ``write_abstract_lef`` from the final
database. It is a block of 2,600.64 um by 2,600.64 um, obstructed on every
layer, with the 62 signal pins as the 70 um bond pad squares on TopMetal2.
The VDD and VSS pins are pieces of the pad straps and core ring near the core
supply pads, and the IOVDD and IOVSS pins have no shape, since the supply nets
take no terminal at their bond pads. The 18 supply bond pads are therefore
not pins of the LEF, and their places follow from the pad order of section
2.2.

``make check-views`` (scripts/check_views_lef.py) holds the LEF to the GDS
and the netlist. On run 23's views the SIZE equals the GDS's die area, every
LEF shape lies inside it, and each of the 62 signal pins lies on TopMetal2 on
exactly one of the GDS's 80 bond pads, carries that pad's label and equals
the netlist's port in name and direction. The supply pins' shapes and the
obstructions are not checked in detail.

10.4 Liberty
------------

Each corner's session extracts the database, reads that corner's SPEF
(section 10.6) and writes the timing model with ``write_timing_model``. The
cells are the kit's Liberty at slow (1.08 V, 125 C), typical (1.2 V, 25 C)
and fast (1.32 V, -40 C), with the I/O pads at 3.0 V, 3.3 V and 3.6 V and
the SRAMs' fast view at -55 C. A hand-off session reads the func constraints
alone, with ``test_mode`` and ``bist_en`` at 0, so the models hold the
functional arcs of the 62 signal pins and no arc of shift or of the BIST
paths. The models carry no supply pins.

The model writer relates each clocked output to the clock that is defined on
it, so the generated clock of the func constraints would give ``tx_clk_fwd``
arcs from the pin itself. The session therefore deletes that clock before it
writes the model, and ``clk_tx`` reaches ``tx_clk_fwd`` as a clock. The model
then holds a rising-edge arc from ``clk_tx`` to ``tx_clk_fwd`` with a rise
table alone and a falling-edge arc with a fall table alone. The writer fills
the opposite table of both arcs with a figure that no path has, and views.tcl
removes those tables, because a reader takes them as real edges. Left in,
they let a ``clk_tx`` fall launch a ``tx_clk_fwd`` rise, and the ``tx_sym``
setup slack at slow came out as low as -5.41 ns. The ``tx_sym`` outputs carry
clock-to-output arcs from the rising edge of ``clk_tx``. The table gives both
from run 23's models at the 1 pF board load, over the ten ``tx_sym`` bits.

======  ==============  ==============  ==================  ==================
Corner  ``tx_clk_fwd``  ``tx_clk_fwd``  ``tx_sym`` rise     ``tx_sym`` fall
        rise            fall
======  ==============  ==============  ==================  ==================
slow    3.587 ns        4.370 ns        5.276 to 5.818 ns   5.317 to 5.743 ns
typ     2.097 ns        2.446 ns        3.154 to 3.477 ns   2.996 to 3.250 ns
fast    1.420 ns        1.561 ns        2.135 to 2.323 ns   1.914 to 2.073 ns
======  ==============  ==============  ==================  ==================

At the top the forwarded clock must be declared again as the func constraints
declare it, as a clock generated with a division of 1 from the model's
``clk_tx`` pin on its ``tx_clk_fwd`` pin (``u_chip`` is the instance here):

.. code-block:: tcl

   create_generated_clock -name tx_clk_fwd -source [get_pins u_chip/clk_tx] \
       -divide_by 1 [get_pins u_chip/tx_clk_fwd]

Its latency is then the model's arc from ``clk_tx``, and the ``tx_sym``
output delays of section 6 are set against it, so ``tx_sym`` is timed
against the forwarded clock as in the flat timing.

``make check-views`` (scripts/check_views_lib.tcl) reads each corner's model
in a session of its own beside the final netlist, that corner's SPEF and the
unchanged func constraints, and compares every setup, hold and clock-to-output
arc with the flat timing of the same pins, within 1 ps. The flat figure of
``tx_clk_fwd`` is its arrival after the ``clk_tx`` edge. On run 23's views
the check passes at slow, typical and fast, with 63 setup, 20 hold and 56
clock-to-output figures at each, every arc within 0.001 ns of the flat
timing, and no corner's clock-to-output equal to another's. The check does
not time a model under a top. This was done once for each corner's model, on
the views written from run 21's database, under a top that passes every pin
through and reads the func constraints with the generated clock on the
model's pin. Run 23's models hold the same ``clk_tx``, ``tx_clk_fwd``,
``tx_sym`` and ``rx_sym`` arcs as those views, and differ from them only in
arcs of ``clk_core``, by less than 0.001 ns. Without derates, the
``tx_sym`` setup slack at slow came out at most 0.006 ns and the hold slack at
most 0.027 ns above the flat timing, and less at typical and fast, because the
model holds only the late figure of each arc.

The model writer sets the constraints' 5% derates aside, so the models hold
the flat figures without them. The table gives how much kinder than the
derated flat timing each kind of arc is, as the worst over the pins of run
23's models.

======  ========  ========  ===============
Corner  Setup     Hold      Clock-to-output
======  ========  ========  ===============
slow    0.342 ns  0.095 ns  0.437 ns
typ     0.212 ns  0.061 ns  0.272 ns
fast    0.140 ns  0.040 ns  0.187 ns
======  ========  ========  ===============

The integrator must apply the same derates at the top, early 0.95 and late
1.05 on cell and net delay. The model's arcs are cell delays there, so the
derates cover every clock-to-output arc and the forwarded clock. They leave
the setup and hold arcs unchanged, since those are checks, and the setup and
hold figures of the table must be added to the checks at the model's inputs,
for example as clock uncertainty. With the derates at the top on run 21's
views, ``tx_sym`` against ``tx_clk_fwd`` came out up to 0.067 ns below the
flat timing at slow, in setup and hold, because the ``clk_tx`` tree that the
two share lies inside the model and earns no reconvergence credit.

The models differ from sign-off's timing in further ways, which the chip
integration must allow for. They hold only the late clock-to-output, which is
0.063 ns later than the earliest output arrival at slow (0.042 ns at typical
and 0.028 ns at fast). Their arcs include the board drivers of section 5 on
the inputs, so a top that sets the same drivers on the model's pins counts
their delay twice (0.054 ns on a clock pin at slow, under the top on run 21's
views). The 19 inputs that the constraints bound by
``set_max_delay -ignore_clock_latency`` (``spw*_din``, ``spw*_sin``,
``spi_*``, ``scan_en``, ``scan_in``, ``rst_n``) appear as register setup arcs
from which the clock insertion (about 2.5 ns at slow) is subtracted. The
six ``scan_out`` outputs, bounded in the same way, carry the
insertion in their clock-to-output arcs, so the bound is that much tighter at
the top.

10.5 Netlist
------------

views.tcl writes the netlist with ``write_verilog`` from the final database,
as def.tcl does for the 8_final.v beside the GDS. It is one flat module with
the pads, bond pads, I/O fillers, corners, fill cells, scan chains, lockup
latches, clock trees and delay cells, and without supply connections on the
cells. A
simulation needs the kit's cell and SRAM models and a model of
``bondpad_70x70``.

On run 23 the scan shift simulation through all six chains, the
four-state simulation, in which no output of the chip is unknown from 64 to
320 ``clk_core`` cycles after a 100 ns reset, and the memory BIST of every
macro (scripts/bist_gatesim.sh) passed on build/sfb_chip/8_final.v. Sign-off
ran the gate-level testbench on the same netlist (24 of 24 items, BIST
included) and proved it equivalent to the synthesized netlist with
``scan_en`` at 0. views.tcl writes its copy from the same database, and in
run 23 the two files are equal byte for byte.

10.6 SPEF
---------

Each corner's session extracts the final database with the kit's OpenRCX
rules (IHP_rcx_patterns.rules), with every cut layer at the technology LEF's
resistance. ``write_corner_spef`` (flow/lib/stage.tcl) then sets the SPEF's
capacitance unit to 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast,
as sign-off scales the kit's nominal rules, and removes the nominal file.
``make views`` builds all three, so the typical SPEF is there too.

On run 23 scripts/clock_tree.tcl read each of the three SPEFs at its own
corner, and refuses a SPEF whose capacitance unit is not its corner's.
Sign-off timed run 23 on its own extraction of the same database with the
same rules and scales, and not on these files.

10.7 SDC
--------

Sign-off reads the mode files of constraints/ (sfb_chip_func.sdc,
sfb_chip_bist.sdc and sfb_chip_shift.sdc), and run 23's slack, electrical,
clock and constraint checks (sdc, constrained and exceptions) passed with
them in every mode and corner. These files read the common files of
constraints/ by paths from the repository root, take the core period from
the environment variable ``CORE_PERIOD_NS`` and set propagated clocks only
when the flow's Tcl variable ``::clock_tree_built`` is 1.

The hand-off SDC of each mode is written from them by flow/sfb_chip/sdc.tcl.
The session reads the final database and the mode file as the views are
timed, with the grade's ``CORE_PERIOD_NS`` (7.5 ns for this part, 6.666 ns
for the 150 MHz grade) and ``::clock_tree_built`` set, and writes the
constraints back with OpenSTA's ``write_sdc -no_timestamp``. The written file
holds plain commands on the design's ports and clocks, with the core
period, the shared files and the propagated clocks resolved, so a tool reads
it without a checkout and without any environment variable. Its first line
names the script and the mode, and it carries no date. Buses are written bit
by bit, the derates as one early and one late factor for cell and net delay,
and each board driver with the input transition of 0 that the mode files
leave at its default.

``make check-views`` (scripts/check_views_sdc.tcl) times each mode at the
slow and the fast corner twice, on the final database with that corner's
hand-off SPEF. The first session reads the mode file as sign-off does. The
second reads the hand-off SDC from an empty folder, without
``CORE_PERIOD_NS`` and without ``::clock_tree_built``, so any shared file or
variable that it still needed would stop it. The check fails unless the
worst setup and hold slack, the counts of endpoints timed for setup, timed
for hold and left unconstrained (as ``check_setup`` counts them), the setup
and hold slack of every endpoint, the clocks and the case values of the
ports are equal. The case values are compared on their own because a wrong
one need not move any slack. On release 1.2's database a func SDC edited to
hold ``bist_en`` at 1 leaves every endpoint's slack at slow unchanged, and
only the case values tell it from the mode file.

On release 1.2's database the check passes in all six runs. The table gives
the figures, which are the same from both files.

=====  ======  ===========  ===========  ============  ============  ===============
Mode   Corner  Worst setup  Worst hold   Setup         Hold          Unconstrained
                                         endpoints     endpoints     endpoints
=====  ======  ===========  ===========  ============  ============  ===============
func   slow    +0.1833 ns   +0.1056 ns   33,242        24,647        8,524
func   fast    +2.4089 ns   +0.0499 ns   33,242        24,647        8,524
bist   slow    +0.1833 ns   +0.1056 ns   33,242        24,647        8,524
bist   fast    +2.4089 ns   +0.0499 ns   33,242        24,647        8,524
shift  slow    +1.5744 ns   +0.1056 ns   24,713        17,953        12
shift  fast    +2.4089 ns   +0.0499 ns   24,713        17,953        12
=====  ======  ===========  ===========  ============  ============  ===============

10.8 Sign-off figures
---------------------

Release 1.1 is release 1.0 (run 21, commit 94a9898) with a metal-only change
to one net of the ``clk_core`` trunk, Liberty views that carry the forwarded
clock, and a fix to the ECO's report parser. Release 1.2 (run 24, design
inputs of commit 9ebff17) has release 1.1's layout and views byte for byte,
and is judged in the trunk ECO's own sign-off configuration, which adds the
frozen check against the timing stage's database. Release 2.0's 133 MHz
part (run 32, design inputs of commit 86c3aa2) was built again from an
empty build folder: its final database, netlist, Liberty, LEF, SPEF and
GDS views are release 1.2's byte for byte (the SPEF but for its date line,
the GDS but for its record dates), and its hand-off SDCs are the new ones
of section 10.7.
The figures of this document come from release 1.1 (run 23), except where a
section names run 21, and runs 24 and 32 measured every one of them again
with the same result. The table lists the sign-off figures of the whole
run.

===========================================  =====================================  ====================
Figure                                       Runs 23 and 24                         Check
===========================================  =====================================  ====================
Setup slack, every mode and corner           +0.183 ns                              signoff slack
Hold slack, every mode and corner            +0.050 ns                              signoff slack
Slew, capacitance and fanout                 28 of 28 items                         signoff electrical
Parasitics                                   Every loaded net annotated             signoff parasitics
Routing                                      No open, short or rule violation,      signoff routing
                                             top_layer tool row open
Antennas                                     Pass                                   signoff antenna
Clocks                                       27 of 27 items                         signoff clocks
DRC                                          3 of 3 items                           signoff drc
LVS                                          24 of 24 items                         signoff lvs
Peak power, BIST load                        151.4 mW                               signoff power
IR drop at the BIST load                     0.80% (9.56 mV)                        signoff ir
Gate-level testbench, both netlists          24 of 24 items                         signoff gatesim
Equivalence, final to synthesized netlist    Proved                                 signoff equiv
Cells, routed                                53,348                                 signoff size
Utilization                                  52.79%                                 utilization.tcl
``clk_core`` insertion, slow corner          2.499 ns                               clock_tree.tcl
``clk_core`` skew, slow corner               0.472 ns                               clock_tree.tcl
``clk_core`` trunk at twice minimum width    19 of 19 pieces at every corner        clock_tree.tcl
Liberty views, three corners                 Every arc within 0.001 ns of the       check_views_lib.tcl
                                             flat timing
Memory BIST, nine macros                     Pass; a forced fault is caught         bist_gatesim.sh
Scan shift, six chains                       Pass                                   scan_shift.sh
No output unknown after reset                Pass                                   xprop_sim.sh
Current density at 1.25 times peak           74.7% of 60% of the LEF limit (44.8%   power_em.py
                                             of the LEF limit)
Trunk ECO against the timing stage's         12 of 12 items unchanged, one net      signoff frozen
database (run 24)                            rerouted
===========================================  =====================================  ====================

11 Not yet signed off
=====================

The design is not signed off. The whole sign-off run of ``make signoff`` on
release 2.0's 133 MHz part (run 32, design inputs of commit 86c3aa2), in the
trunk ECO's configuration, ended SIGNOFF OPEN, with routing open only under
its tool row, the frozen check 12 of 12, and every one of the project's own
checks passing, power_em.py included; ``make signoff`` exited 0. Release
1.2's (run 24) had stopped on power_em.py, mended after that release. The
release run ended SIGNOFF FAIL on routing alone, since the release bars fail
an open item.
Release 1.1 closes the two other
items of release 1.0. The ``clk_core`` trunk is now at twice the minimum
width over all 19 pieces at all three corners, and the Liberty views carry
the ``clk_tx`` to ``tx_clk_fwd`` arcs (section 10.4). The pending list
(signoff/pending) gives the one open item with its figure:

- ``routing:top_layer``, a tool row. The sign-off command counts a padded
  chip's bond pads on TopMetal2 toward the top routing layer and reports 62
  nets above Metal5, while no routed signal lies above Metal5.


12 Speed grade sfb_chip_150
===========================

sfb_chip_150 runs ``clk_core`` at 150 MHz (6.666 ns). Its pins, pad slots
and order, modes, lane clocks, board loads and port budgets are those of
the sections above, and the SpaceWire ports reach 50 Mbit/s at the divider
of 3. The table gives what differs, from the grade's release 2.0 layout,
run 33 (runs/032_release_2_0.rst), whose whole sign-off run ended SIGNOFF
OPEN under the routing check's top_layer tool row alone, as the 133 MHz
part's does. The grade is not signed off either.

=========================================  ==============================  ==============================
Figure                                     sfb_chip                        sfb_chip_150
=========================================  ==============================  ==============================
``clk_core`` period                        7.5 ns                          6.666 ns
Die, a side                                2,600.64 um                     2,630.88 um
Core, a side                               1,874.88 um                     1,905.12 um
Pad slot pitch                             98.03 um                        99.54 um
Cells, routed                              53,348                          54,017
``scan_out`` pads                          ``sg13g2_IOPadOut4mA``          ``sg13g2_IOPadOut16mA``
SpaceWire start rate                       10.26 Mbit/s                    10.00 Mbit/s
SpaceWire top rate (``run_div`` 3)         44.4 Mbit/s                     50.0 Mbit/s
``clk_core`` insertion, slow / typ / fast  2.499 / 1.619 / 1.120 ns        2.511 / 1.622 / 1.122 ns
``clk_core`` skew, slow / typ / fast       0.472 / 0.312 / 0.215 ns        0.488 / 0.313 / 0.214 ns
Setup and hold slack, every mode           +0.183 ns, +0.050 ns            +0.107 ns, +0.066 ns
Peak power, BIST on all nine macros        151.4 mW                        168.2 mW
Power under traffic and replay             109.4 mW                        119.8 mW
Static IR drop at 1.25 times peak          0.92% VDD, 1.00% VSS            1.05% VDD, 1.18% VSS
Current density at 1.25 times peak         74.7% of the allowance          98.2% of the allowance
Current of each core net at 1.25 x peak    145.2 mA                        162.6 mA
=========================================  ==============================  ==============================

The centre of slot n lies 320 + 99.544 (n + 0.5) um from the west die edge
on the north and south sides, and from the south die edge on the east and
west sides. The allowance for current density is 60% of the LEF DC limit,
and the grade's worst place is again the Metal1 VSS rail beside the south
VSS pad, at 0.590 mA/um against 0.600 mA/um. The table gives each core
supply pad's current and share of its net at 1.25 times the BIST load.

=========================  ================  ================
Pads (slots)               VDD               VSS
=========================  ================  ================
South (8, 7)               47.0 mA, 28.9%    45.2 mA, 27.8%
East (14, 15)              34.5 mA, 21.2%    32.2 mA, 19.8%
West (9, 10)               30.7 mA, 18.9%    38.0 mA, 23.3%
North, vdd_n1 and vss_n1   28.5 mA, 17.6%    24.2 mA, 14.9%
(14, 15)
North, vdd_n0 and vss_n0   21.8 mA, 13.4%    23.1 mA, 14.2%
(1, 2)
=========================  ================  ================

The grade's hand-off views are built as in section 10, under
build/sfb_chip_150/handoff, with the same names. They passed check-views in
run 33 at the three corners, and its SDC views carry the 6.666 ns period.
