=====================================================
sfb_chip design plan
=====================================================

1 Design
========

sfb_chip bridges four SpaceWire links onto one SpaceFibre lane. It is built in
IHP SG13G2 with the kit's standard cells, SRAM macros and I/O pads, as one flat
level of about 50,000 instances and nine macros inside an 80-pad ring. The
planned size of 33,000 instances was corrected to about 50,000 after the first
synthesis (40,070 cells, 49,919 once placed), and the frozen RTL routes to
53,065 cells, from which the core is sized (section 8.1). The pins, word
formats, protocol, resets and registers are given in the *sfb_chip
interface specification*, and this plan does not repeat them. This plan gives
the structure behind them, the floorplan and clocking, and the sizes and
margins that the implementation must meet.

The design is kept flat because the clock trunk and the power grid both cross
the whole die, and a flat placement needs no budgets between levels. The flow
still has separate setup, floorplan, power grid, placement, clock, route and
ECO scripts.

1.1 Transmit direction
----------------------

Each SpaceWire port receives characters on ``clk_core``, packs them into 32-bit
words with a 4-bit tag (bytes used and end marker) and writes them into its
staging FIFO. When a packet's first word reaches the head of the FIFO, its
logical address is looked up in the route table, and the virtual channel (VC)
arbiter of the named VC takes the whole packet. The words are written into the
VC's transmit frame buffer, where a frame closes at 64 words or at the word
that carries the packet end. link_tx sends a closed frame when the VC has
credit, adds SDF, EDF, the sequence number and the CRC-16, writes the data into
the retry buffer, and passes the lane words through lane_tx_cdc into the
``clk_tx`` domain. lane_tx scrambles the data words, codes every byte in
8B/10B and drives one 10-bit symbol per ``clk_tx`` cycle on ``tx_sym``.

1.2 Receive direction
---------------------

lane_rx registers ``rx_sym`` on ``clk_rx``, aligns to K28.5, decodes, descrambles
and assembles 36-bit lane words. The elastic buffer takes them into
``clk_core``, dropping IDLE words when it runs full. link_rx checks the CRCs and
the sequence number, decides ACK or NACK, takes FCT, ACK and NACK words for
link_tx, and writes the data of a good frame into a free slot of the VC's
receive frame buffer. VC n is read out to SpaceWire port n, unpacked into
characters through the port's transmit staging FIFO, and sent.

1.3 Units
---------

The units and their copies are listed below. Every count is fixed by the
requirements, and every unit is one module or a small group of modules.

======================  ======  ==========  ================================================
Unit                    Copies  Clock       Function
======================  ======  ==========  ================================================
spw_rx                  4       core        D/S sampling through synchronizers, bit
                                            recovery, character decode, parity and
                                            disconnect detection
spw_tx                  4       core        Bit-rate enable from a divider, D/S encoding,
                                            NULL and FCT insertion
spw_link                4       core        Link state machine, timers, character credit
spw_pack, spw_unpack    4 each  core        Characters to tagged 32-bit words and back
stage_fifo              8       core        ``STAGE_DEPTH`` words of 32 bits and a 4-bit
                                            tag, one each way per port, in flip-flops
route_table             1       core        256 entries of VC and valid bit, in flip-flops
vc_arbiter              4       core        Round robin among ports at packet boundaries
vc_txbuf, vc_rxbuf      4 each  core        Slot control and descriptors of one frame
                                            buffer macro
link_tx                 1       core        Credit, scheduling, framing, sequence numbers,
                                            CRC-16, control words, retry writes, replay
link_rx                 1       core        Word parsing, CRC checks, sequence check, ACK
                                            and NACK decision, FCT and ACK handling
retry_ctrl              1       core        Retry slots and descriptors, release on ACK,
                                            reads on replay, acknowledge timer
lane_ctrl               1       core        Lane initialization and loss of signal
lane_tx_cdc             1       core to tx  Eight 36-bit entries, Gray pointers
lane_tx                 1       tx          Scrambler, 8B/10B encoder, symbol serializer,
                                            output register
lane_rx                 1       rx          Input register, comma alignment, decoder,
                                            descrambler, word assembly
elastic_buf             1       rx to core  Eight 36-bit entries, Gray pointers, IDLE drop
spi_target, regs        1 each  core        SPI mode 0 target and register file
mbist_ctrl              1       core        March C- sequencer
mbist_collar            9       core        BIST pins and compare of one macro
clk_rst                 1       all         Test clock multiplexers, reset synchronizers,
                                            soft reset stretchers
======================  ======  ==========  ================================================

SRAMs, clock gates, synchronizers, clock multiplexers and pads are used only
through the wrappers ``sram_2p``, ``sram_1p``, ``icg``, ``sync``, ``rst_sync``,
``clk_mux``, ``pad_in``, ``pad_out_4ma`` and ``pad_out_16ma``.

2 Frames and memories
=====================

2.1 Frame descriptor
--------------------

Every buffer holds 32-bit data words only (DR-1). A 36-bit lane word or a word
with its end marker does not fit the 256 x 32 frame buffers, and a framed
frame of 66 lane words does not fit a 2,048-bit retry slot. Each frame slot
therefore has a descriptor in flip-flops, and SDF and EDF are rebuilt from it
on every send and every replay. The table lists the descriptor fields.

===================  =====  ====================================================
Field                Bits   Held in
===================  =====  ====================================================
VC                   2      Retry descriptors (a frame buffer implies its VC)
Word count less 1    6      Every descriptor
Bytes in last word   2      Every descriptor, less 1
End marker           2      Every descriptor (none, EOP, EEP)
Sequence number      4      Retry descriptors
===================  =====  ====================================================

SDF takes the VC, end marker, bytes and word count from the descriptor. EDF
takes the sequence number and the CRC-16, which link_tx computes as the words
are sent and computes again on replay (DR-2). The field layout is given in the
*sfb_chip interface specification*, section 6.2. A frame carries at most one
packet end, at its last word, so one descriptor describes it completely.

2.2 Memories
------------

The nine macros are listed below. Each sits inside its wrapper with its BIST
collar, the clock gates of its ports and the registers that capture its read
data.

===================  ==================================  ===================  =================================
Instances            Macro                               Slots                Ports
===================  ==================================  ===================  =================================
u_txbuf0 to 3        RM_IHPSG13_2P_256x32_c2_bm_bist     4 frames of 64       A written by the VC arbiter,
                                                         words                B read by link_tx
u_rxbuf0 to 3        RM_IHPSG13_2P_256x32_c2_bm_bist     4 frames of 64       A written by link_rx,
                                                         words                B read by spw_unpack
u_retrybuf           RM_IHPSG13_1P_256x64_c2_bm_bist     8 frames of 32       Written as frames are sent,
                                                         entries              read on replay
===================  ==================================  ===================  =================================

Slot s of a frame buffer occupies addresses 64s to 64s+63, and retry slot f
occupies addresses 32f to 32f+31, two words to an entry. The macros give their
read data 5.3 ns after the clock at the slow corner (section 8.3), so every
read data bit is captured by a flip-flop placed at the macro's pin edge with
no logic between. The wrappers give their data two cycles after the read.

Inputs that never switch are tied: port B data and mask of the frame buffers,
port A read enable and port B write enable, the write masks (all ones), the
BIST masks, and ``A_DLY`` and ``B_DLY`` (to 1, as the macro's datasheet
requires). The BIST data pins of a macro are driven from two pattern nets, one
for even bits and one for odd bits, to keep the number of hold cells down
(section 8.4). ``A_CLK`` and ``A_BIST_CLK`` of a port share one gated clock.
The Liberty gives ``A_BIST_EN`` and ``B_BIST_EN`` no timing arc, so the collar
changes them only in a cycle in which both ports' ``MEN`` are low.

3 Link protocol
===============

3.1 Credit, acknowledgement and replay
--------------------------------------

The rules below are a summary. The full rules are given in the *sfb_chip
interface specification*, section 7, and in the *sfb_chip link protocol*
document with its model cases.

Each VC of the receiving end counts its freed receive slots modulo 8 and sends
the count in FCT words. The sender takes its credit as the last count less the
new frames sent on the VC, so a lost or corrupted FCT is repaired by the next
one, and the counts are sent again after link initialization and every
``FCT_INTERVAL`` cycles while idle (DR-3). ACK and NACK carry the sequence number of
the last good in-order frame and are cumulative, so a lost ACK is covered by
the next. The sender keeps up to eight unacknowledged frames in the retry
buffer, replays all of them in order on NACK, and does the same when its
acknowledge timer reaches ``ACK_TIMEOUT``. A replay takes no new credit. After
``rst_n``, a core datapath reset or memory BIST, both ends restart sequence
numbers, credit and retry buffers through the INIT handshake before any frame
is sent.

A receiver writes a frame's data only into a free slot of its VC. When no slot
is free it still checks the CRC-16 and the sequence number, so a replayed
duplicate is acknowledged and not stored. The scrambler and descrambler are
both loaded by every SDF, so a bit error that turns a control word into a data
word corrupts data only up to the next SDF.

3.2 Transmit FIFO reservation
-----------------------------

lane_tx_cdc has eight entries. link_tx sees their use as ``ltx_used``, which is
counted on ``clk_core`` against a read pointer that reaches it through a
two-stage synchronizer, so it never shows fewer entries than are really in
use. Each kind of lane word may be written only below a threshold of
``ltx_used``, as the table shows (DR-11).

=====================================  =====================================
Lane word                              Written while ``ltx_used`` is below
=====================================  =====================================
Frame words (SDF, data, EDF)           2
FCT and INIT                           6
ACK, NACK, first word of a replay      8
=====================================  =====================================

Because frame words stop at two entries, FCT and INIT words can hold at most
four more. An ACK or NACK decision therefore finds at least two free entries,
one for itself and one for the first word of a replay that may start in the
same cycle. ACK and NACK words follow received frames, which arrive at least
three lane words (16 ``clk_core`` cycles) apart, and lane_tx drains at least
two words in that time, so an earlier ACK or NACK never takes the entries that
a later one needs. Each of these words is written in the cycle in which it is
ready, whatever the phase of the lane word boundary and the pointer
synchronizer, so both 8-cycle bounds hold with about four cycles to spare.
The first replayed word is the SDF, rebuilt from the retry descriptor, so it
needs no SRAM read.

At the pins the bounds of the *sfb_chip interface specification*, section
7.2, allow 500 ns from the last symbol of an EDF or NACK on ``rx_sym`` to the
first symbol of the answer on ``tx_sym``. The table gives the planned share of
each stage.

==================================================  ========
Stage                                               Budget
==================================================  ========
lane_rx pipeline, six ``clk_rx`` cycles             60 ns
elastic_buf pointer synchronizer and read           30 ns
link_rx and link_tx, eight ``clk_core`` cycles      60 ns
lane_tx_cdc pointer synchronizer                    30 ns
Two frame words queued ahead                        80 ns
Wait for the lane word boundary                     40 ns
lane_tx pipeline, six ``clk_tx`` cycles             60 ns
Pads and delay cells                                5 ns
Total                                               365 ns
==================================================  ========

4 Resets
========

4.1 Sources and lengths
-----------------------

Each clock domain has its own reset, and the configuration logic (SPI target,
register file and route table) is reset by ``rst_n`` alone. The sources and
minimum lengths are those of the *sfb_chip interface specification*, section
8.1. The table adds where each reset enters the design.

=================  ====================================  ===========================================
Reset              Source                                Entry
=================  ====================================  ===========================================
Chip               ``rst_n``                             Asynchronous to every register, released
                                                         through one ``rst_sync`` per domain
Core datapath      ``CTRL.core_reset``, memory BIST      Stretcher in clk_rst, then ``rst_sync`` on
                                                         ``clk_core``
Lane transmit      ``CTRL.lane_tx_reset``                Stretcher on ``clk_core``, then ``rst_sync``
                                                         on ``clk_tx``
Lane receive       ``CTRL.lane_rx_reset``                Stretcher on ``clk_core``, then ``rst_sync``
                                                         on ``clk_rx``
=================  ====================================  ===========================================

A reset of either side of lane_tx_cdc or elastic_buf resets both of its
pointers together (DR-6). The two domain resets are combined and passed into
each side through a reset synchronizer of that side, so both pointers and both
pointer synchronizers are cleared at once, and each side leaves reset two of
its own clock cycles after the later of the two domain resets ends. While
either side is in reset, ``ltx_used`` reads 8 and the elastic buffer presents
no word, so no transfer is accepted. In test mode every reset synchronizer is
bypassed by ``rst_n``, and the soft resets are blocked.

The minimum lengths cover every clock, pipeline and handshake that a reset
must clear. Every reset asserts asynchronously at every register, including
both sides of each crossing FIFO, so a domain is cleared within its reset
tree's delay (under 5 ns) and no clock needs to run. The handshake runs as the
reset ends. A domain reset leaves its ``rst_sync`` two cycles of its clock
after its source, and each FIFO side leaves reset two cycles of its own clock
after that, so both sides of a lane FIFO run again at most four lane cycles
and two ``clk_core`` cycles (55 ns) after the source ends. The 100 ns of
``rst_n`` and the 32 ``clk_core`` cycles of the soft resets (240 ns, and
213 ns in the 150 MHz grade) exceed the tree delay many times over. The lane domains leave reset only once their
SerDes clocks run.

4.2 Reset of one domain
-----------------------

The effect of each reset on traffic is given in the *sfb_chip interface
specification*, section 8.2. The table gives what is lost and what recovers
it.

=================  ==================================================  ===========================================
Reset              Lost                                                Recovery
=================  ==================================================  ===========================================
Core datapath      Every packet and frame held in the core, the        SpaceWire links restart from ErrorReset,
                   SpaceWire links' state                              the lane link restarts with INIT
Lane transmit      Up to eight words in lane_tx_cdc, the words in      The far end sees a damaged frame and sends
                   lane_tx, scrambler state and running disparity      NACK or times out, and link_tx replays.
                                                                       A lost FCT or ACK is repaired by the next
Lane receive       The words in lane_rx and elastic_buf, alignment     link_rx sees a damaged frame and sends
                                                                       NACK. A lost FCT, ACK or NACK is repaired
                                                                       by the next or by the far end's timer
=================  ==================================================  ===========================================

A lane reset alone keeps sequence numbers, credit and the retry buffer, which
live in the core datapath.

5 Clocks and crossings
======================

5.1 Clocks
----------

The chip has three clocks, asynchronous to each other: ``clk_core`` at 7.5 ns
(6.666 ns in the 150 MHz grade of section 10), and ``clk_tx`` and ``clk_rx`` at
10 ns from the SerDes. SpaceWire bit rates and
SPI sampling are clock enables on ``clk_core``, so there are no divided
clocks. In test mode the two lane clocks are replaced by ``clk_core`` through
``clk_mux`` cells at the root of each lane tree, which are static case-analysis
points.

``tx_clk_fwd`` is ``clk_tx`` driven out through the same 16 mA pad type as
``tx_sym``. It is taken from the last level of the ``clk_tx`` tree, the level
that clocks the ten ``tx_sym`` output registers, so that only the registers'
clock-to-output and their delay cells separate the two paths (section 8.6).
The SDC defines it as a generated clock on the output port.

5.2 Crossings
-------------

The crossings and their bounds are listed below. Every bound is a
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

=====================================  ====================  =======================================
Crossing                               Bound                 Scheme
=====================================  ====================  =======================================
lane_tx_cdc, core to tx                7.5 ns                Gray pointers, two-stage synchronizers,
                                                             data read after the pointer crosses
elastic_buf, rx to core                7.5 ns                As lane_tx_cdc
Lane status into core                  7.5 ns                Synchronized level (aligned), error
                                                             pulses passed as a Gray-coded count
Soft resets into lane domains          Reset scheme          ``rst_sync`` on the destination clock
SpaceWire D and S inputs               3.0 ns                Two-stage synchronizers on ``clk_core``
SPI inputs                             7.5 ns                Two-stage synchronizers on ``clk_core``
``rst_n``                              7.5 ns, 20 ns in      ``rst_sync`` per domain
                                       ``shift``
``bist_en``                            Case analysis         Two-stage synchronizer
Scan segments between trees            7.5 ns                Lockup latch, timed in ``func`` and
                                                             ``bist`` (DR-7)
=====================================  ====================  =======================================

The 7.5 ns bound on the lane FIFOs is shorter than either destination period,
so the bits of one pointer change arrive within one cycle of each other. The
3.0 ns bound on the SpaceWire inputs keeps the skew between D and S at the
samplers small against the 22.5 ns bit at 44.4 Mbit/s.

6 Test
======

6.1 Scan
--------

Every flip-flop is an ``sg13g2_sdfrbpq`` in one of six chains, ``scan_in[i]`` to
``scan_out[i]``, of equal length within one flip-flop, stitched by placement.
Chain 0 runs from the north pads, chains 1 and 2 from the west, 3 and 4 from
the east and 5 from the south. The ``clk_tx`` registers open chain 3 next to
the east lane pads, and the ``clk_rx`` registers open chain 5 next to the
south lane pads. Each of these two chains passes into the ``clk_core`` tree
once, through an ``sg13g2_dllrq_1`` lockup latch with its reset tied high. No
other chain crosses trees, and no chain ends on the first stage of a
synchronizer.

The scan input of a flip-flop is timed whatever ``scan_en`` is, so the two
segments between trees are bounded in ``func`` and ``bist`` like the other
crossings (DR-7). In ``shift``, ``clk_tx`` and ``clk_rx`` do not exist, so
``rx_sym`` and ``tx_sym`` are constrained against ``clk_core`` at the 20 ns
scan budget, and ``tx_clk_fwd``, which then carries ``clk_core``, is declared
as its forwarded copy (DR-8). Clock gates are ``sg13g2_slgcp_1``
with ``scan_en`` on their test enable. Capture pulses use the 50 ns shift
clock, and hold between the ``clk_core`` tree and the lane trees is not timed
in test mode, so the patterns mask registers that capture from another tree.

6.2 Memory BIST
---------------

Memory BIST runs March C- with solid and checkerboard data on all nine macros
at once at the ``clk_core`` rate. The core datapath is held in reset from the
start of BIST until it ends, so no traffic can reach a macro under test, and
the lane link restarts afterwards. BIST reads use the same capture registers
as functional reads, so the read path of section 8.3 is also the BIST path.

7 Floorplan
===========

7.1 Die and pad ring
--------------------

The core is square, at 52% utilization of cells and macros, and its size
follows from the routed cell area of the frozen RTL (section 8.1). Its side is a whole number of
30.24 um steps, which are whole numbers of sites (0.48 um) and rows
(3.78 um). The ring of 20 pad slots a side sits 140 um inside the die edge,
which leaves room for the 70 um bond pads and the seal ring, and the pads are
180 um deep. The core ring sits in the 42.88 um between the pads and the core.

7.2 Pads
--------

Every side holds 20 pads in equal slots. The order is fixed by the floorplan
script under these rules:

- ``clk_core`` takes the north slot next to the northwest corner.
- The lane pads start at the southeast corner, ``tx_sym`` up the east side and
  ``rx_sym`` west along the south side, each with its clock among them.
- The east and south core supply pads follow just beyond the lane pads, so
  that the supplies stay near the southeast load without pushing the lane
  pads past the macro rows (DR-12).
- The east I/O supply pads sit among the 16 mA lane outputs.
- The test control pins and chain 0 stay on the north side, and the free
  slots on the other sides carry chains 1 to 5 and the BIST pins.

The table lists the pads of each side.

=====  ==============================================================  ===========================
Side   Signal pads                                                     Supply pads
=====  ==============================================================  ===========================
North  clk_core, rst_n, spi_sck, spi_cs_n, spi_mosi, spi_miso,         2 VDD, 2 VSS, IOVDD, IOVSS
       spw3 (din, sin, dout, sout), test_mode, scan_en, scan_in[0],
       scan_out[0]
East   tx_sym[9:0], tx_clk_fwd, clk_tx, scan_in[4:3], scan_out[4:3]    VDD, VSS, IOVDD, IOVSS
South  rx_sym[9:0], clk_rx, scan_in[5], scan_out[5], bist_en,          VDD, VSS, IOVDD, IOVSS
       bist_done, bist_fail
West   spw0, spw1, spw2 (din, sin, dout, sout each), scan_in[2:1],     VDD, VSS, IOVDD, IOVSS
       scan_out[2:1]
=====  ==============================================================  ===========================

Inputs use ``sg13g2_IOPadIn``. The lane and SpaceWire outputs use
``sg13g2_IOPadOut16mA`` and the others ``sg13g2_IOPadOut4mA``. An I/O filler
separates every pair of pads.

7.3 Macros
----------

The macros are arranged by data flow. Their pins all lie on one long edge, so
each macro is placed with that edge facing the logic that uses it, and the
frame buffers stand in back-to-back pairs. The members of a pair are one row
(3.78 um) apart, because abutted macros break the kit's Metal2 and NWell
spacing rules (M2.b, NW.b1) along the shared edge. The table gives the
arrangement.

==============  ===========================  ======  ===================  =====================
Macro           Region                       Orient  Pin edge faces       Channel
==============  ===========================  ======  ===================  =====================
u_txbuf0        East, lowest                 R0      South, retry buffer  100 um
u_txbuf1        East, above u_txbuf0         MX      North, u_txbuf2      120 um, shared
u_txbuf2        East, above the channel      R0      South, u_txbuf1      120 um, shared
u_txbuf3        East, highest                MX      North, north band    60 um
u_retrybuf      East, below u_txbuf0         R0      South, lane logic    Lane area
u_rxbuf0        South, lowest                R0      South, core edge     60 um
u_rxbuf1        South, above u_rxbuf0        MX      North, u_rxbuf2      120 um, shared
u_rxbuf2        South, above the channel     R0      South, u_rxbuf1      120 um, shared
u_rxbuf3        South, highest               MX      North, centre logic  60 um
==============  ===========================  ======  ===================  =====================

The logic is placed around them by the same data flow:

- Southeast: lane_rx beside the ``rx_sym`` pads, lane_tx beside the ``tx_sym``
  pads, elastic_buf, lane_tx_cdc, link_rx, link_tx and retry_ctrl. The ACK and
  replay loops stay inside this area.
- East, above the southeast area: the transmit frame buffers and the retry
  buffer, with vc_txbuf, the capture registers and the collars in their
  channels.
- South, west of the southeast area: the receive frame buffers, with vc_rxbuf
  arranged the same way.
- West and north bands: the SpaceWire ports and their staging FIFOs beside
  their pads, the SPI target and registers on the north.
- Centre: route table, VC arbiters and the BIST sequencer.

A channel that one pin edge faces is at least 60 um wide, and a channel that
two pin edges face is at least 120 um, because it holds both macros' capture
registers, hold cells and collars and its nets can leave only along it
(DR-10). The channel between u_txbuf0 and the retry buffer also carries the
descriptor and word buses of all four transmit buffers, and is 100 um wide,
since global routing overflowed there at 60 um (run 7). Rows stop 5 um short of every macro. The macros are placed by a
script that finds them by name.

7.4 Clock trunk
---------------

The ``clk_core`` trunk runs from the pad in the northwest corner to the tree
root at the centroid of the ``clk_core`` registers, which lies toward the
southeast. The area between the northwest corner and the root is kept free of
macros, so the trunk crosses no macro and does not compete with the Metal5
straps over them. The trunk is routed on Metal4 and Metal5 at twice the
minimum width and spacing, and is buffered with ``sg13g2_buf_16`` cells placed
by script about every 400 um. The pad's own output pin is a Metal2 strip
inside the pad's blockage, so the pad's net keeps minimum width on Metal2
for the pin access and is twice the minimum from Metal3 up. The tree is
built below the root.

The detailed router narrows a wide net to the minimum width near its pins.
Beside a power strap's via column it reached the output of the third trunk
buffer on 2.52 um of minimum-width Metal2 in every route, so the trunk
stage, after the timing stage, draws such a pin access again by script. It
places a stacked via on one of the pin's upright Metal1 fingers and a Metal4
leg at the trunk width up to the Metal5 run, at the first point that keeps
the trunk rule's spacing to every other shape, and runs no router
afterwards. Only metal and via shapes change.

Each SRAM clock gate is fed by a buffer of its own. The buffer taps the
register tree next to the driver of one net on the way up from the leaf
nearest the gate, so that the wire to the gate loads no tree net. The gate
and the buffers behind it take about as long as three tree levels, so the
tap is chosen by timing after the tree is built. It moves one level at a
time, for up to five rounds, until the latest SRAM clock pin behind the gate
lies between 150 ps before and 50 ps after the registers' median arrival,
and otherwise stays at the best level tried.

7.5 Power grid
--------------

The supply nets are ``VDD`` and ``VSS`` (core, 1.2 V) and ``IOVDD`` and
``IOVSS`` (pad ring, 3.3 V). The core grid is built as follows:

- A core ring on TopMetal1 and TopMetal2, 10 um per net with 5 um between
  the nets, joined to every core supply pad by straps sized for that pad's
  share of the current. The 5 um gap is the kit's spacing beside a
  TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR).
- TopMetal1 and TopMetal2 straps of 3.2 um at a 60.48 um pitch per net over
  the whole core, at half that pitch over the southeast lane area.
- Metal5 straps of 2 um at a 10 um pitch over each macro, to reach the
  macro's upright Metal4 supply pins, joined to the TopMetal1 straps.
- Metal1 rails under the rows, joined to the TopMetal1 straps.

Signals use Metal1 to Metal5 only.

Every SRAM input, and every standard cell input that an SRAM output drives,
has an antenna diode (``sg13g2_antennanp``) on its net, placed beside the
pin; legalization and the ECO's buffers leave some farther away (README).
The kit's antenna rules count the metal and gates inside the macros, which
the router's antenna check does not see, and a diode protects only the
layers whose metal joins it to the gate.

8 Sizes and margins
===================

These derivations use the kit's Liberty at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners with 5% derates on cells and nets. The kit's only fast
SRAM view is at -55 C, and it stands in for -40 C. Figures that rest on an
estimated count, a typical view or wire estimates are marked as estimates.

8.1 Cell area, core and die
---------------------------

The cell area is estimated from the units, and the first synthesis replaces
the estimate. The table gives the estimate and the row that the first
synthesis fills.

==================================================  ============  ============
Item                                                Instances     Area
==================================================  ============  ============
Scan flip-flops (``sg13g2_sdfrbpq_1``, 63.5 um2)    6,500         0.413 mm2
Logic, clock tree, repair and ties (10.5 um2)       25,300        0.266 mm2
Hold delay cells (sections 8.4 and 8.6)             1,200         0.018 mm2
Cells, estimate                                     33,000        0.70 mm2
Macros (8 x 702.83 x 136.97 um, 784.48 x 118.78)    9             0.863 mm2
First synthesis, without ABC buffers and pads       40,070        0.697 mm2
Placed, with scan and placement buffers (run 2)     49,919        0.890 mm2
==================================================  ============  ============

The flip-flops are mainly the staging FIFOs (2,304 at ``STAGE_DEPTH`` 8), the
route table (768), the two lane FIFOs (576), the read capture registers (320)
and the descriptors, counters and state of the other units. At 52% the core
needs (0.70 + 0.863) / 0.52 = 3.01 mm2, or 1,734 um a side. Rounded up to 58
steps of 30.24 um it is 1,753.92 um, and the die is that plus 2 x 362.88 um
(140 um to the ring, 180 um of pad, 42.88 um for the core ring), or
2,479.68 um a side. These were estimates. The first synthesis at
``STAGE_DEPTH`` 8 gave 8,436 flip-flops and 40,070 cells, and the placed design
0.890 mm2 of cells, so the planned size of 33,000 instances is corrected to
about 50,000 and the depth stays at 8, the least the design needs
(section 8.11). At 52% of the placed area the core needed
(0.890 + 0.863) / 0.52 = 3.37 mm2, which gave 61 steps or 1,844.64 um a side.
Clock trees, hold cells and repair then raised the routed figure to 54.4%
(run 5).

The outline is set for 52% of the routed design. The RTL is frozen at
commit bcea780, and its routed cell area in run 5 was 0.987 mm2 (53,065
cells). At 52% the core needs (0.987 + 0.863) / 0.52 = 3.558 mm2, or
1,886 um a side. Sixty-two steps give 1,874.88 um and 52.6%, and 63 steps
give 51.0%, so the core is 62 steps, 1,874.88 um a side, and the die is
1,874.88 + 2 x 362.88 = 2,600.64 um a side. Later RTL changes need a reason
from a report, a review or a failing test.

8.2 Pad pitch
-------------

A pad row runs between the 180 um corner cells, so it is
2,600.64 - 2 x (140 + 180) = 1,960.64 um long. Twenty slots give a pitch of
98.03 um. The pads are 80 um wide, which leaves 18.03 um per slot for the
filler between neighbours.

8.3 SRAM read path
------------------

The macros' clock-to-output and their setup and hold at the planned slews
(0.1 ns on the clock and 0.06 ns on data at the slow corner, 0.07 and 0.04 ns
at the fast corner) and a 5 fF load are given below, from the kit's Liberty.
Where two figures are given they are for rising and falling data.

============================  =============  =============  =============  =============
Figure (ns)                   2P slow        2P fast        1P slow        1P fast
============================  =============  =============  =============  =============
Clock to ``DOUT``             5.31, 5.19     1.93, 1.89     5.20, 5.09     1.90, 1.87
Setup, ``DIN`` and ``BM``     -0.90, -0.84   -0.27, -0.25   -0.92, -0.81   -0.29, -0.24
Setup, ``ADDR``               -0.77, -0.63   -0.26, -0.21   -0.77, -0.63   -0.26, -0.21
Setup, ``WEN`` and ``MEN``    0.28, 0.41     0.11, 0.18     0.28, 0.41     0.11, 0.18
Setup, ``REN``                -0.11, 0.09    -0.03, 0.06    -0.11, 0.09    -0.03, 0.06
Hold, ``DIN`` and ``BM``      1.02, 0.95     0.38, 0.35     1.03, 0.91     0.39, 0.35
Hold, ``ADDR``                0.89, 0.73     0.36, 0.31     0.89, 0.73     0.36, 0.31
Hold, ``WEN`` and ``MEN``     0.41, 0.41     0.20, 0.19     0.41, 0.41     0.20, 0.19
Hold, ``REN``                 0.45, 0.45     0.21, 0.20     0.45, 0.45     0.21, 0.20
============================  =============  =============  =============  =============

A read launched by the macro's clock must reach its capture register within
one ``clk_core`` cycle. With the 5% late derate the clock-to-output is
5.31 x 1.05 = 5.57 ns, and the capture register's setup is 0.34 ns, so
7.5 - 0.2 - 5.57 - 0.34 = 1.39 ns remain for wire, clock skew and slew. At the
Liberty's largest clock slew (0.6 ns) and load (64 fF) the clock-to-output is
5.85 ns with derate and the margin falls to 1.1 ns, so the macro clock's slew
is kept to the tree's 150 ps. A macro clock that arrives early, within the
skew target of section 8.9, adds its lead to this margin.

8.4 SRAM input hold
-------------------

Macro inputs come straight from flip-flops, whose clock-to-output is 0.37 ns
at the slow corner and 0.15 ns at the fast corner into 10 fF. A delay D in
front of a pin meets hold when 0.95 x (clock-to-output + D) covers the pin's
hold and the 50 ps uncertainty. The table gives the delay that each group of
pins needs and the cells planned for it, with zero skew between the flip-flop
and the macro clock.

==================  ===========  ===========  ==========================  ===========  ===========
Pins                Need, slow   Need, fast   Cells                       Give, slow   Give, fast
==================  ===========  ===========  ==========================  ===========  ===========
Data and address    0.76 ns      0.30 ns      dlygate4sd3_1 and           0.90 ns      0.38 ns
                                              dlygate4sd1_1
Enables             0.16 ns      0.13 ns      dlygate4sd3_1               0.64 ns      0.27 ns
==================  ===========  ===========  ==========================  ===========  ===========

The switching inputs are, per frame buffer, 48 data and address pins and four
enables for traffic, and 8 shared BIST address nets, two pattern nets and four
BIST enables. The retry buffer has 72 data and address pins and three enables,
and the same BIST nets. That is about 1,160 delay cells, and with the 20 of
section 8.6 about 0.018 mm2, which section 8.1 counts. The setup margin on
these pins stays above 5 ns, because every setup figure above is under
0.45 ns. Hold repair after the clock tree adds cells where the macro clock
arrives late.

8.5 Pad delays
--------------

The pad delays are listed below, from the kit's Liberty, for a 0.1 ns slew into
an output pad and for an input pad that sees a 0.24 ns slew and drives 24 fF.
The loads are the board loads of the *sfb_chip integration notes*, section 5.

=============================  ==================  ==================
Pad (ns)                       Slow, rise / fall   Fast, rise / fall
=============================  ==================  ==================
``sg13g2_IOPadOut16mA``, 1 pF  2.60 / 2.57         1.07 / 0.82
``sg13g2_IOPadOut16mA``, 5 pF  3.40 / 3.25         1.44 / 1.13
``sg13g2_IOPadOut4mA``, 5 pF   5.31 / 5.29         2.25 / 2.06
``sg13g2_IOPadIn``, to core    0.13 / 0.70         0.05 / 0.35
=============================  ==================  ==================

The input pad's falling delay grows with the slew at the pad, to 0.86 ns at
the slow corner for 0.5 ns, while its rising delay does not.

8.6 ``tx_sym`` against ``tx_clk_fwd``
-------------------------------------

A ``tx_sym`` bit must reach its pin no earlier than the ``tx_clk_fwd`` edge that
launched it and at most 10 - 4.5 = 5.5 ns after it, at the 1 pF lane load. The
forwarded clock's rising edge passes its pad in 1.07 ns at the fast corner
(1.12 ns late). A falling data bit passes its pad in 0.82 ns after a
clock-to-output of 0.23 ns into the pad's 42 fF input, 0.99 ns in all with the
early derate. Less the 50 ps hold uncertainty, the hold slack is -0.18 ns,
because the two pads are separate instances derated apart and their rise and
fall differ (DR-9).
Every ``tx_sym`` bit therefore carries an ``sg13g2_dlygate4sd3_1`` and an
``sg13g2_dlygate4sd1_1`` between its output register and its pad, placed by
script beside the pad. They add 0.45 ns at the fast corner and bring the hold
slack to +0.18 ns. At the slow corner the data then takes 4.14 ns and the
clock 2.60 ns, and the setup slack is 5.5 - 0.3 - (4.35 - 2.47) = 3.3 ns. At
the typical corner the hold slack is +0.48 ns. These slacks leave out the
wire and treat the forwarded clock's pad as driven from the registers' own
clock net, as section 5.1 requires.

8.7 ``rx_sym`` against the ``clk_rx`` tree
------------------------------------------

``rx_sym`` may change as early as 1.0 ns after the rising edge of ``clk_rx`` at
the pins, so the capture registers must be clocked before that change
arrives. The earliest data passes its input pad in 0.13 ns at the slow corner
(rising data), and the clock edge passes its pad in 0.16 ns. With the
flip-flop's hold taken as zero, the derates and the 50 ps uncertainty, the
hold is met while the ``clk_rx`` delay from the pad to the capture registers
stays under 0.86 ns at the slow corner. The fast corner allows 0.89 ns of a
tree that is about half as slow there, so the slow corner binds. That delay
includes the test clock multiplexer (0.30 ns), so the capture registers sit
beside the ``rx_sym`` pads on one buffer level after it. Setup has at least
3.6 ns of slack. The path from the capture registers into the rest of lane_rx, which
hangs on the deeper part of the tree, gets hold cells where it needs them.

8.8 Scan shift
--------------

In ``shift`` the clock is 50 ns, the tester drives ``scan_in`` 20 ns after the
rising edge and samples ``scan_out`` 20 ns before the next one. A scan input
reaches its first flip-flop at about 22 ns (input pad 1.1 ns, route about
1 ns), against a capture at 50 ns plus the tree, a margin of over 28 ns. A scan
output leaves its last flip-flop at the tree's 3.5 ns plus 0.4 ns and passes
the 4 mA pad into 5 pF in 5.6 ns with derate, about 10 ns against the 30 ns
allowed. Hold at both ends exceeds 15 ns. With about 6,500 flip-flops each
chain holds about 1,080, so one shift takes about 54 us. Lockup latches
between trees hold data for half a cycle, 25 ns, against a tree skew of a few
nanoseconds. These figures are estimates until scan insertion.

8.9 ``clk_core`` insertion and skew
-----------------------------------

The insertion delay from the ``clk_core`` pin to every register and macro
clock pin must stay under 3.5 ns, and the skew under 0.6 ns, both at the slow
corner. The table gives the estimate to the farthest registers, which lie
about 2,000 um from the pad along the trunk and about 1,900 um from the root.

=============================================================  ========
Stage                                                          Delay
=============================================================  ========
Input pad (``sg13g2_IOPadIn``, rising)                         0.16 ns
Trunk, five ``sg13g2_buf_16`` stages of about 400 um           0.95 ns
Distribution from the root, five stages of about 400 um        1.00 ns
Clock gate and two local levels                                0.90 ns
Total, estimate                                                3.01 ns
=============================================================  ========

That leaves about 0.5 ns. Wire delay is small in each stage, because the
trunk's resistance at twice the minimum width is about 0.3 ohm/um. The skew
target is shared as 0.3 ns for the balance of the tree, 0.15 ns for the clock
gate branches and the rest for the macro clocks, which may arrive early
within it.

8.10 IR drop and current density
--------------------------------

The static drop must stay under 2% of 1.2 V (24 mV) per rail at 1.25 times
peak power. Static drop is proportional to current, so the locked limits state
it as 1.6% (19.2 mV) at the workload's power, which is the peak. The design is
flat, so the whole budget belongs to its one level. The peak is the higher of
two loads, full-duplex traffic under replay with every port at the top rate,
or BIST on all nine macros at once, and which is higher is measured by the
workload run. BIST alone draws at most 8 x 59.5 + 72.6 = 549 pJ per cycle in
the macros at the typical corner, 73 mW at 133 MHz (estimate, both ports of
every frame buffer active in every cycle).

The mesh's straps give a sheet resistance per net of about 0.40 ohm/sq on
TopMetal1 and 0.27 ohm/sq on TopMetal2 at the full pitch. For a square core fed
along its ring, the centre then drops about 2.4 mV per 100 mA of core current
(estimate). The longest stretch of ring without a core supply pad is about
2,350 um across the southeast corner, between the east and south pads. At
0.86 mohm/um for the two layers together it drops about 2.5 mV for every 10 mA
drawn evenly along it, and the southeast carries most of the load, so the
straps there are at half pitch. The sign-off run gives the real figure, and the project's own
script reports each core supply pad's share of peak current.

Supply current density must stay under 60% of the DC limit in the technology
LEF, the derating for 125 C and 15 years. The table gives the limits.

==========================  ================  ==============
Layer                       LEF limit         60% of it
==========================  ================  ==============
Metal1                      1 mA/um           0.6 mA/um
Metal2 to Metal5            2 mA/um           1.2 mA/um
TopMetal1                   15 mA/um          9 mA/um
TopMetal2                   16 mA/um          9.6 mA/um
Via1 to Via4                0.4 mA per cut    0.24 mA
TopVia1                     1.4 mA per cut    0.84 mA
TopVia2                     10 mA per cut     6 mA
==========================  ================  ==============

A 10 um ring carries 90 mA on TopMetal1 and 96 mA on TopMetal2 within these
limits, and a 3.2 um TopMetal2 strap 30.7 mA.

Release 1.1 (run 23) measured the figures below, and release 1.2 (run 24) the
same. BIST on all nine macros is
the higher load, 151.4 mW against 109.4 mW for traffic under replay, and the
core draws 174.2 mW at 1.25 times it (145.2 mA a net). The static drop at
1.25 times the BIST load is the sign-off drop scaled by 1.25, because the
solve is linear in the sink currents with the sources fixed.

==========================================  ===========================  ======
Figure at 1.25 times the BIST load          Measured                     Limit
==========================================  ===========================  ======
Static drop, VDD and VSS                    0.92% and 1.00%              2%
Worst density, Metal1 (south VSS feed)      74.7% of the 60% limit       100%
Worst density, Via1 to Via4                 14.6%                        100%
Worst density, Metal2 to Metal5             21.0% (Metal5)               100%
Worst density, TopVia1 and TopVia2          38.7% and 27.9%              100%
Worst density, TopMetal1 and TopMetal2      36.2% and 24.1%              100%
Largest share of a net, south pads          28.2% (VDD), 29.5% (VSS)
==========================================  ===========================  ======

The ring corners carry at most 12.3% of the limit, and the east and south
pad connections at most 21.5% and 62.1%. The run record gives each layer's
worst place and every pad's current.

8.11 ``STAGE_DEPTH``
--------------------

SpaceWire credit is counted in staging words at worst-case use. Each FCT grants
eight N-characters, and in the worst case every word carries one data
character and its EOP, so one FCT can fill four words. With ``STAGE_DEPTH`` at
8, two FCTs can be outstanding, so the far end never waits for credit while
the lane drains the FIFO. The data share is then limited by the FCTs sent in
the other direction, one 4-bit FCT per 80 bits of data, or 95%. At
``STAGE_DEPTH`` 4 only one FCT can be outstanding, and the far end waits a
credit round trip after every eight characters, which gives about 80%, below
the 90% goal (DR-5). ``STAGE_DEPTH`` is therefore at least 8, and the first
synthesis sets it between 8 and 16. Each word of depth costs 288 flip-flops
over the eight FIFOs, about 0.02 mm2. If the cell count then misses 33,000,
the planned size is corrected, not the depth.

8.12 Throughput
---------------

The testbench reports two figures in the sustained workload run. The table
gives their goals.

==============================  ==========  ==========================================
Figure                          Goal        Measurement
==============================  ==========  ==========================================
``lane_clocks_per_word``        at most 4   Transmit: credit is withheld until all 16
                                            transmit slots hold full frames, then
                                            released, and lane clocks are counted per
                                            non-IDLE word over those frames. Receive:
                                            back-to-back frames into empty buffers,
                                            with no word lost. The larger of the two
``spw_data_pct``                at least    The lowest, over the four ports and both
                                90          directions, of the share of SpaceWire bit
                                            times that carry data characters and end
                                            markers, with every port at 44.4 Mbit/s
                                            and routed to a VC of its own
==============================  ==========  ==========================================

IDLE words are not counted, because counting them would make the figure 4 by
construction (DR-4). In the burst, lane_tx_cdc holds two frame words. After
each read the word still queued covers the next lane word, and link_tx's
refill reaches the ``clk_tx`` side within about 60 ns, before the word after
that is due at 80 ns. A frame of 66 lane words takes 2.64 us, far longer
than the far end's acknowledgement, so the eight-frame window never stalls the
burst and the figure is 4.0.

9 Sign-off configurations
=========================

The flow ends in two databases. The timing stage writes ``8_timed.odb``,
which is release 1.0's layout, and the trunk stage (section 7.4) redraws one
pin access on it and writes ``8_final.odb``. The GDS, the final netlist and
the hand-off views are made from ``8_final.odb``. Every configuration
includes the locked limits and ``signoff/sfb_chip.project.toml``, which holds
the modes, corners, macros, port budgets, crossings, scan and allowed
structures. The table gives what each configuration judges.

===================================  ================================  ==========================================
Configuration                        Layout judged                     Used by
===================================  ================================  ==========================================
``signoff/sfb_chip.toml``            ``8_final.odb``, ``8_final.gds``  ``make ci`` (lock, design, bench, mutants,
                                                                       coverage) and ``make early``
``signoff/sfb_chip_trunk_eco.toml``  ``8_final.odb``, ``8_final.gds``  the whole run and the traffic run of
                                     against ``8_timed.odb``           ``make signoff``, and the release run
===================================  ================================  ==========================================

The trunk ECO's configuration includes the design's, so its run holds every
check of the design and adds the frozen check against ``8_timed.odb``. The
frozen items are the ports, the netlist, the clock tree, the placement, the
base layers, the pin shapes, the pin order, the outline, and the wires and
vias of TopMetal1, TopMetal2, TopVia1 and TopVia2. The stage changes the
other metal and via layers on the trunk's nets only. The ECO's own targets
are given in the table below.

====================  ======
Figure                Limit
====================  ======
``cells_added``       0
``cells_removed``     0
``cells_moved``       0
``cells_resized``     0
``nets_rerouted``     1
====================  ======

The frozen check reads the two databases. Fill and texts exist only in the
GDS, since ``fill.py`` draws the fill after the stream, so
``scripts/check_base_layers.py`` compares ``8_final.gds`` with a GDS of
``8_timed.odb`` streamed and filled the same way, on every layer below the
metal stack and on the frozen metal layers (``make check-base-layers``).

10 Speed grade sfb_chip_150
===========================

10.1 Grade
----------

sfb_chip_150 is the same chip with ``clk_core`` at 150 MHz (6.666 ns), for
instruments whose SpaceWire links run faster. The divider of 3 then gives
50 Mbit/s in both directions. The pads and their order, the nine macros, the
three modes, the lane clocks and every port budget stay those of the 133 MHz
part, except that the six ``scan_out`` pads are 16 mA pads (section 11.6),
and the top module is still ``sfb_chip``. The protocol bounds are counted
in core cycles (ACK or NACK and replay within 8 cycles, one CRC-16 word a
cycle), so they stay as they are and are shorter in time. The released
133 MHz part is built from its own commit. The table lists what names the
grade.

==========================  ===============================  ===============================
Item                        sfb_chip                         sfb_chip_150
==========================  ===============================  ===============================
``clk_core`` period         7.5 ns                           6.666 ns
Design description          ``design.json``                  ``designs/sfb_chip_150.json``
Sign-off configuration      ``signoff/sfb_chip.toml``        ``signoff/sfb_chip_150.toml``
Build folder                ``build/sfb_chip``               ``build/sfb_chip_150``
``SFB_CORE_PERIOD_PS``      not defined (7500)               6666
==========================  ===============================  ===============================

The grade's design description is the 133 MHz one with ``clk_core`` at
6.666 ns and the define ``SFB_CORE_PERIOD_PS`` under ``defines``, which the
sign-off command passes to every tool that reads the RTL and the synthesis
script passes to Yosys. The testbench takes its core period from
``+period_ns``, which the sign-off command adds to every run from the design
description's clock. The far-end SpaceWire nodes send at the bit period of
``+spw_bit_ns`` (22.5 ns by default), and the grade's workload and rates runs
set it to 20 ns, so the chip receives at its own top rate.

10.2 Figures derived from the core period
-----------------------------------------

One RTL serves both grades. Every figure that the *sfb_chip interface
specification* gives as a time and the RTL counts in core cycles is computed
in ``sfb_pkg`` from ``CORE_PERIOD_PS``, which is ``SFB_CORE_PERIOD_PS`` when it
is defined and 7500 when it is not. Each count is the time in picoseconds
divided by the period in integer arithmetic, so it is rounded down, as the
133 MHz constants always were. The table gives each constant at both grades.

======================  ==========  ===============================  ======  ======
Constant                Time        Used for                         7500    6666
======================  ==========  ===============================  ======  ======
``SPW_START_DIV``       100 ns      Start divider (10 Mbit/s), and   13      15
                                    the ``SPW_CFG.run_div`` reset
``SPW_SLOWEST_DIV``     500 ns      Largest divider (2 Mbit/s)       66      75
``SPW_TIME_6U4``        6.4 us      Last value of the link timer     853     960
                                    in ErrorReset
``SPW_TIME_12U8``       12.8 us     Last value of the link timer     1,706   1,920
                                    in ErrorWait, Started and
                                    Connecting
``SPW_DISCONNECT``      855 ns      Disconnect window in cycles      114     128
``LANE_QUIET_CYCLES``   7.68 us     Lane quiet time after a reset    1,024   1,152
``ACK_TIMEOUT_RESET``   30.72 us    ``ACK_TIMEOUT`` reset value      4,096   4,608
``FCT_INTERVAL_RESET``  15.36 us    ``FCT_INTERVAL`` reset value     2,048   2,304
======================  ==========  ===============================  ======  ======

The period must be given rounded down to a picosecond. At 150 MHz, 100 ns and
500 ns are whole numbers of periods, and a period of 6667 ps would make the
dividers 14 and 74. A link timer leaves its state one cycle after its last
value, so rounding down never shortens a timer, and rounding down the
dividers keeps both rates at or above their nominal values.

Every value fits its register at both grades except the lane quiet time. The
lane_ctrl timer is loaded with ``QUIET_CYCLES - 1``, 1,151 at 150 MHz, so its
width is computed from the count: 10 bits without the define and 11 with it.
The widths of the SpaceWire link timer and the disconnect counter are
computed the same way and come to 11 and 7 bits at both grades. The 7-bit
divider and ``run_div`` hold dividers up to 127.

The smallest divider (3), the lane restart interval (256 cycles), the
protocol bounds, the soft reset stretch (32 cycles) and the BIST length are
fixed in cycles, and the interface specification, section 2.2, gives their
times at both grades. No pipelining has been added for the grade. Any that
only the grade needs will sit behind the same define.

10.3 RTL without the define
---------------------------

From release 2.1 the clock gates of section 12 change the RTL of both parts,
so without the define it no longer equals release 1.2's (DR-27). Each part
is judged by its own rtl and equiv checks on its own new layout, and
releases 1.2 and 2.0 stay buildable from their commits. Up to release 2.0
the rule below held.

Without the define the RTL had to be the released 133 MHz RTL, with the same
registers, next-state functions and reset values, so that the released part's
recorded figures still hold for the head (DR-17, DR-22). Elaborated by Yosys
(``read_slang``, ``proc``, ``flatten``, ``opt_clean``, source attributes
removed), the head without the define and release 1.1 give the same netlist,
byte for byte. With the define, the netlist differs only in the constants of
the table above and in the width of the lane_ctrl timer. The sign-off rtl
check of the RTL without the define against release 1.1's final netlist
passes. It proves 8,826 of 8,826 registers' next states, 8,695 clocks and
resets, 22 outputs and 2,746 macro inputs equal, with ``scan_en`` held at 0.

10.4 RTL freeze
---------------

The grade's RTL is frozen at commit 24bf03c. Its last two changes, the
registered read source select of section 11.1 and the 16 mA ``scan_out``
pads of section 11.6, sit behind the grade's define. At that commit the
sign-off rtl check of the RTL without the define against release 1.2's final
netlist passes 6 of 6 items (8,826 of 8,826 next states), the 133 MHz
synthesis gives release 1.2's netlist byte for byte, and the bench passes
17 of 17 at both grades. Any later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and the run record that gives it.

11 Sizes and margins at 150 MHz
===============================

The grade keeps the floorplan, the macro stacks, the clock trunk and the
power grid of section 7, and its sizes and margins are those of section 8
at a period of 6.666 ns. The figures below use the same Liberty views,
5% derates and 0.2 ns setup uncertainty at the slow corner.

11.1 Register to register
-------------------------

A path between two ``clk_core`` registers has 6.666 - 0.2 = 6.466 ns, less the
scan flip-flop's setup of 0.34 to 0.42 ns at the slow corner, so about 6.1 ns
for clock-to-output, logic, wire and skew. That is 0.83 ns less than at
133 MHz. The paths that come closest are those that cross the core between units.
On the placement estimate they are the descriptor writes of the receive
frame buffers, whose commit comes from link_rx, and the lane_tx_cdc word,
and both meet the grade once setup is repaired at placement. After routing
the closest was link_tx's word select, in which ``frame_vc`` chooses
``arrive_word`` among the read data of the four transmit buffers in the east
stack. It is the path that the 133 MHz part missed last, and it missed the
grade by 0.17 ns in the second route trial, with the decode of ``frame_vc``
and ``replaying`` ahead of a 32-bit multiplexer. With the grade's define,
link_tx decodes the read source one cycle early, with ``read_q2``, into a
one-hot select of six bits (four transmit buffers and the two halves of the
retry buffer's word) held in four registered copies, one for each byte, so
that ``arrive_word`` loads through an AND-OR whose selects come straight from
registers with a fanout of eight. ``frame_vc`` and ``replaying`` cannot
change between ``read_q2`` and ``read_q3``, because only a replay or a
restart changes them while reads are in flight and both clear ``read_q3``.
A simulation-only assertion in link_tx holds every copy equal to the decode
whenever ``arrive_word`` loads.

11.2 SRAM read path
-------------------

A read launched by the macro clock has 6.666 - 0.2 - 5.57 = 0.90 ns for the
capture register's setup, the wire and the clock skew, against 1.73 ns at
133 MHz. The capture register's setup of 0.34 ns leaves 0.56 ns for wire,
skew and slew. At the Liberty's largest clock slew and load the
clock-to-output is 5.85 ns with derate and only 0.28 ns would remain, so the
rules of section 8.3 bind harder here: each read data bit goes straight into
a flip-flop at the macro's pin edge, the read data wires stay short, and the
macro clock keeps the tree's slew of 150 ps. A macro clock that arrives
early within the skew target of section 8.9 adds its lead, up to about
0.3 ns, to this margin. In the grade's second route trial the worst read
path kept 0.41 ns of slack on the extraction read as sign-off reads it.

11.3 SRAM inputs
----------------

The hold needs of section 8.4 do not depend on the period, so every switching
macro input keeps its delay cells. Their setup room falls by 0.83 ns. With
0.37 ns of clock-to-output, 0.90 ns of delay cells and at most 0.45 ns of
setup, 6.466 - 1.72 = 4.7 ns remain for wire and skew, against 5.6 ns at
133 MHz, so the delay chains need no resizing for setup.

11.4 Cell area, core and die
----------------------------

The grade's RTL differs from the 133 MHz part's in the constants of section
10.2, the 24 select registers of section 11.1 and the ``scan_out`` pads of
section 11.6, and ABC maps for area against a delay target of the period less
0.5 ns, so both synthesize to about the same size. Repair for the shorter
period adds cells from placement on. The table gives the frozen grade's
counts at each stage in run 30 beside the 133 MHz part's. Cells are standard
cells without fill, pads or macros.

==========================================  ==================  ==================
Stage                                       sfb_chip_150        sfb_chip
==========================================  ==================  ==================
Synthesis, with ABC buffers                 45,734              45,421
Floorplan, ABC buffers removed, ties split  43,754, 0.724 mm2   43,467, 0.721 mm2
Placed and repaired                         50,827, 0.903 mm2
After the clock tree and its repair         53,298, 0.987 mm2
Routed                                      53,847, 0.997 mm2
Routed and repaired                         54,019, 0.999 mm2   53,348, 0.993 mm2
==========================================  ==================  ==================

With 0.863 mm2 of macros, the frozen grade's 0.999 mm2 of cells fill 51.3%
of a core of 63 steps of 30.24 um (1,905.12 um) and would fill 53.0% of one
of 62 steps (1,874.88 um). The core is 63 steps, the nearer of the two to
52%. The die is 1,905.12 + 2 x 362.88 = 2,630.88 um a side, a pad row
between the corner cells is 2,630.88 - 640 = 1,990.88 um long, and the pad
pitch is 99.54 um. The pads keep the order of section 7.2, and the macros
keep their places relative to the core's corners, so the channels of
section 7.3 are unchanged and the core's centre band is 30.24 um wider. The
outline stands in the grade's limits as ``die_area_um2`` of at most
6,921,530 um2.

11.5 Flow timing against sign-off
---------------------------------

The 133 MHz part's route stage timed its extraction at -0.046 ns, where
sign-off gave -2.297 ns on the same database. The route stage read the
extraction at its nominal capacitance, where sign-off reads 1.12 times that
at the slow corner, and its estimates before routing did the same. The
grade's flow therefore carries sign-off's corner scale in every estimate,
from placement on, and times its extraction as sign-off does. With the scale
alone, the grade's global route estimate was still 0.5 ns kinder than
sign-off, because the platform gives Metal5 less than half the capacitance
that the kit's extraction gives it in this design, and global route puts the
long nets on Metal5. The grade's estimates
therefore take the layer capacitances of the table below, fitted by least
squares to the extraction of the grade's first routed trial over its 2,679
nets longer than 200 um.

===========  ================  ===============
Layer        Platform (fF/um)  Fitted (fF/um)
===========  ================  ===============
Metal2       0.169             0.108
Metal3       0.183             0.142
Metal4       0.166             0.148
Metal5       0.086             0.189
===========  ================  ===============

With these values the grade's global route figure after repair was
+0.045 ns in its second route trial, where sign-off gave -0.169 ns on the
routed database, against +0.102 ns and -0.408 ns with the platform's values.
The route stage's extraction, read with the corner scale, gives sign-off's
figure to the picosecond. The values hold for this floorplan and layer plan,
and a second fit on the second trial's extraction came within 4% of them.


11.6 Scan outputs
-----------------

Outside shift, each ``scan_out`` path from its chain's last register is
bounded by one core period, since the tester reads the pin only in shift.
A 4 mA pad takes 5.31 ns into the tester's 5 pF at the slow corner (section
8.5), which at 6.666 ns leaves 1.36 ns for the register's clock-to-output,
the wire and the slew at the pad's input, and the pad's delay grows by
0.6 ns when that slew reaches 1.26 ns. In the grade's trials the bound missed
by 0.36 ns at placement and was met only after global route repair had
buffered the wires, and with each chain's last register moved beside its pad
it read 0.00 ns on the placement estimate. The grade therefore drives
``scan_out`` through 16 mA pads, which take 3.40 ns into 5 pF and leave
3.27 ns, enough for a last register up to the core's far side. The pads keep
their slots and footprint, and the 133 MHz part keeps its 4 mA pads.
11.7 ``clk_core`` pad pin
-------------------------

The ``clk_core`` pad's ``p2c`` pin is 0.29 um wide on Metal2 and 0.5 um wide on
Metal3, at the pad's lower edge, and the pad is a Metal2 obstruction from that
edge up and a Metal3 obstruction from 2 um above it. The trunk's wide rule
is 0.4 um, so only the Metal3 shape can take it without touching the pad's
obstruction. In the grade's run 30 the router entered on Metal2 and the
sign-off routing check counted four shorts there. The grade's route stage
therefore keeps Metal2 clear for 1.5 um below the pin while it routes, and
the router enters through Metal3, as it did unaided in the 133 MHz part.

12 Power recovery
=================

Release 2.0 meets every power target, but the grade's supply current density
at 1.25 times its peak is 98.2% of the 60% allowance, on the Metal1 VSS rail
beside the south VSS pad, against 74.7% at 133 MHz. Release 2.1 recovers the
clock power of registers that do not load, in one RTL revision for both
parts, and mends the grid at the south supply pads. The names, pads, macros,
modes and the function at the pins stay as released, and the locked bench
judges them.

12.1 Loads before the change
----------------------------

Run 34 split release 2.0's two loads by group. The clock network and the
registers' clock pins make up 94.9 mW of the 133 MHz part's 151.4 mW BIST load
and 89.8 mW of its 109.4 mW traffic load. Throughout BIST the datapath is held
in reset with its clock running, and under traffic the staging FIFO words
load in about one cycle in a thousand, the route table and the configuration
registers never. The table gives the split in mW.

=============  ========  ========  ========  ========
Group          133 BIST  133 load  150 BIST  150 load
=============  ========  ========  ========  ========
Clock network    46.280    45.041    51.405    50.007
Registers        48.641    44.725    54.563    49.971
Logic             2.366     1.241     2.745     1.316
Macros           42.083     0.078    47.384     0.079
Pads             12.063    18.359    12.063    18.452
Total           151.432   109.444   168.159   119.825
=============  ========  ========  ========  ========

12.2 Clock gates
----------------

Every gate is an ``sg13g2_slgcp_1`` behind the ``icg`` wrapper, with its
test enable on ``scan_en``, so that shift clocks every register. Gates come
in three kinds, told apart by instance name.

===============  ==========================================  ==============================================
Gate             Registers or pins behind it                 Enable
===============  ==========================================  ==============================================
SRAM port        one port of one macro                       the port's access, or BIST running
Datapath         the ports and the lane (one gate in the     the run term: the datapath's reset released,
                 core), and the datapath registers of the    or the chip reset held
                 switch, link layer, frame buffers and
                 retry controller (a gate in each)
Bank             one staging or lane FIFO word, one route    the bank's own load, with the run term ANDed
                 table entry, one slot descriptor, one       in where the bank sits in the datapath, or
                 configuration register, the read data       its reset held
===============  ==========================================  ==============================================

The free part of the tree keeps its clock: the BIST controller, the collars,
the read capture registers, the SRAM port gates, the SPI target, the
registers, the route table and ``clk_rst``. An SPI write to the route table
may complete while BIST holds the datapath (DR-24), and BIST must clock the
macros while the datapath is held (DR-23).

The run term is ``rst_n || !cfg_rst_n`` of the module's own two resets, both
synchroniser outputs on the free clock. The modules that hold free registers
beside datapath ones keep their ports, so they see no earlier sign of a
release. The gate shuts on the edge that asserts the datapath reset, since
that reset is asserted asynchronously, and opens on the edge that releases
it. The gate's latch then takes the open enable in the low phase, so the
first edge after the release, the first one that the datapath's registers
use, reaches them. Through a chip reset the run term holds every datapath
gate open. A bank gate in front of registers with a reset also opens while
that reset is held from power-up, because in simulation such a reset acts
only on a clock edge.

At most one gate stands on any clock path (DR-26). The RTL writes the staging
and lane FIFO word gates inside the ports and the lane, below the core's
datapath gate. The scan cells stage moves each such word gate onto the
datapath gate's own clock and ANDs the two enables, and it ties the test
enable of every gate in a module without a ``scan_en`` port to ``scan_en``.
``scripts/check_clock_gates.tcl`` traces every clock sink to its pad and fails
on a macro behind a datapath or bank gate, or on any sink behind two gates.
It fails on both of its injected faults, a port gate moved below a datapath
gate and a word gate moved below one.

12.3 Estimates
--------------

Run 34 puts about 10.6 uW at 133 MHz on each register, its clock pin and its
share of the tree, and a register that does not load draws nearly all of
it. The estimates below take that figure for each register that a gate
stops, with the register counts of the 133 MHz synthesis, and leave out the
gates' own clock pins (about 4 mW).

=======================================================  ========  ===========
Registers stopped                                        BIST, mW  Traffic, mW
=======================================================  ========  ===========
Datapath registers outside banks (2,810)                 -30       0
Datapath banks: staging and lane FIFO words, receive     -38       -37
output words, descriptors (3,560)
Route table entries and configuration registers (849)    -9        -9
=======================================================  ========  ===========

The BIST load should fall to about 74 mW and the traffic load to about
63 mW at 133 MHz, about half and 42% less, and the grade's in proportion.
The peak stays the BIST load, whose macro power (42.1 mW at 133 MHz) no gate
touches, but the two loads come close, so both are measured (DR-25). Both
targets, 128.7 mW at 133 MHz and 142.9 mW at the grade, are met with margin
by the datapath gates alone.

12.4 Grid at the south supply pads
----------------------------------

Both cores start at 362.88 um, so the TopMetal1 straps (60.48 um pitch) stand
at the same places in both parts, but the grade's wider core moves the south
pads 11 um east. The south VSS pad's feed then lands 8.43 um beside its
strap instead of 2.93 um, its join to the ring has 40 TopVia2 cuts instead of
60, and the strap's via stack collects almost a whole pitch of Metal1 rail.
Twelve percent more current therefore gave 32% more density there (run 34).

The pdn stage adds a strap with a full via stack on the feed of each core
supply pad that lies off its net's strap, and fills each pad's join to the
ring with TopVia2 cuts across its whole width. The feeds are found from the
pads' own shapes, so the fix holds at any core size. On release 2.0's
layouts at 1.25 times the BIST load, it takes the grade's worst Metal1
density from 98.1% to 88.6% of the allowance and the 133 MHz part's from
74.8% to 69.6% (``scripts/grid_estimate.py``). The gating's lower current
then brings both under the 80% target.

With the datapath gated, the traffic load's worst Metal1 density moved to
the clock tree. At the grade two ``sg13g2_buf_16`` of the tree's sixth level
stood in neighbouring rows on one VDD rail, 9 um from its strap's via, and
that rail carried 89.2% of the allowance (run 48). Once the tree is
legalized, the clock tree stage moves each clock buffer of ``sg13g2_buf_8``
or ``sg13g2_buf_16`` that shares a rail with another one less than half a
strap pitch (30.24 um) away to the nearest row, within six, where it shares
none. About 200 of 926 such buffers move, and about 20 remain that find no
free row (run 51).

12.5 Outline
------------

The gates take out about 700 load multiplexers and a tenth of the cells,
but the clock tree through them adds cells of its own: clones of the gates
at the tree's leaves, a buffer for each leaf of free registers, and delay
cells that balance the leaves (section 12.7). Placed on release 2.0's
outlines, the 133 MHz part fills 48.2% of its 62-step core and the grade
46.9% of its 63-step core. On a 61-step core both came out at 53.0% and
53.1% after the clock tree stage in run 36, and release 2.0 grew by another
0.4 points to its routed design, which puts both near 53.4% at 61 steps and
51.7% at 62 steps. Both parts therefore take the 62-step core
(1,874.88 um), release 2.0's 133 MHz outline, whose die of 2,600.64 um is
the 133 MHz die goal and lies within the grade's. The pads keep their order,
their slots and their pitch of 98.03 um.

Both parts now share one floorplan and one grid. At 62 steps every supply
pad's feed lies within 4 um of its net's strap, so no feed strap of section
12.4 is drawn, and every pad's join to the ring is filled with TopVia2 cuts.

The routed designs of runs 39 and 40 then filled 52.37% (133 MHz) and
53.17% (grade) of the 62-step core, and the buffers behind the clock gates
of section 12.7 add about 0.4 points to each. The 133 MHz part stays at 62
steps, the nearest to 52%. The grade goes back to release 2.0's 63-step
core (1,905.12 um, a die of 2,630.88 um within its goal), where its design
comes to about 51.5% to 51.9%, nearer 52% than at 62 steps; there the
grid stage draws four feed straps of section 12.4, one on VDD and three on
VSS, and the feed points it writes are those of release 2.0's grade.

The release 2.1 builds at e2e5a08 (runs 45 and 46) then filled 52.86% of
the 133 MHz part's 62-step core and 51.76% of the grade's 63-step core,
both square, with the ``sg13g2_buf_2`` of section 12.7 behind most gates.

The floorplan gives each tied pin a tie cell of its own, 3,866 cells, most
of them on the SRAMs' BIST and spare pins. Global placement therefore lets
ties of one kind within one 30 um tile share a cell, up to the fanout limit
of 8, which leaves 1,174 and takes about 0.5 points off the 133 MHz part's
utilization (run 49).

With shared ties and the channel trees of section 12.7, whose balance adds
about 70 delay cells in place of about 3,000, the grade's routed design
filled 50.5% of the 63-step core (run 53), under the band, and would fill
about 52.1% of the 62-step core. The grade therefore takes the 62-step
core again, with the 133 MHz part's floorplan, grid and feed points. Its
die of 2,600.64 um lies within the grade's die goal.

12.6 RTL freeze
---------------

The revision's RTL was frozen for both parts at commit 4272240. At that
commit the bench passes 17 of 17 at both parts, coverage is 99.39% of lines
and 98.75% of branches at 133 MHz (99.40% and 98.74% at the grade), mutants
are caught 28 of 30 and 18 of 20 at both, and the route table simulation of
DR-24 passes and fails as it must (run 35). Any later change to ``rtl/``
needs a reason from a report, a review or a failing test, and the run record
that gives it.

The RTL now stands at commit 366f3bd for both parts. It mends six defects
found at the pins and in the crossing files, each with a test that fails
without its mend: the acknowledge timer's replay in the cycle of a release,
FCT repeats while a frame is queued, packets cut by a link restart, Run
entered before this side's FCT, and the core datapath reset at lane_tx_cdc's
``clk_tx`` side (runs 47 and 48), and the timer's replay started again
inside a replay when ``ACK_TIMEOUT`` is shorter than a frame (run 55).
Runs 59 and 60 laid out both parts at 366f3bd.

12.7 Clock tree through the gates
---------------------------------

Nine in ten clk_core registers sit behind a datapath or bank gate, so the
gates stand where the leaf buffers of release 2.0 stood. The clock tree
stage clones every datapath and bank gate into one gate for each group of
up to eight neighbouring registers, the kit's fanout limit, halving a group
across its longer side until its registers lie within 100 um (200 um for
four or fewer). A group whose mean place lies on a macro or within 10 um
of one is halved as well, because its registers then lie on both sides of
the macro: at the grade one clone and its buffer drove a pair of registers
either side of the retry buffer with 222.03 ps of clock pin slew at the
typical corner (run 48). Every gate or clone is then a sink of the register
tree, as a register would be, and drives its registers through one buffer
(see the end of this section). A gate or clone stands at the mean place of
its registers. A single register within 10 um of a macro has its gate
placed at the register itself, because a gate at such a place was once
pushed to one side of the macro and its buffer to the other, 132 um apart,
and the route stage's balance then delayed 1,998 of the 1,999 leaves
(run 43). A clone keeps its
original's enable, test enable and clock, so the clock gate check counts it
as its original's kind, and the proofs take it as the same enable.

A gated register is clocked through its gate in place of a leaf buffer,
about 0.5 ns after a free register on a leaf buffer, so each leaf's free
registers take one more buffer. The gate's delay still varies with its loads
by about 0.2 ns and the builder's leaves by about 0.5 ns, so once every tree
is joined, a leaf whose registers come out more than 0.4 ns before the
latest of its own clock takes a delay cell ahead of it, a round at a time.
Runs 39 and 40 took the latest over all clocks, so the elastic buffer's
word gates, on clk_rx's tree of about 1.6 ns, took four delay cells each to
meet clk_core's 3.2 ns: clk_rx's mean arrival moved about 0.45 ns late, and
in shift, where clk_rx hangs on a clk_core leaf behind its test
multiplexer, one such word came 1.523 ns after clk_core's mean (limit
1.5 ns). Balanced within its own clock, clk_rx takes about 290 fewer delay
cells and its mean arrival comes 0.45 ns earlier (clock tree stage, 133
MHz, placement estimate). The SRAM port
gates and the channel trees beside the macros keep release 2.0's taps by
timing. A channel's tree takes the leaf gates inside the channel as well as
its free registers, and its tap aims at the latest register behind them.
On the main tree, the gates in the receive stack's west strip and in the
channels between its macros hung on one branch buffer north of the stack,
400 to 800 um away. Their registers came up to 0.55 ns after the median, so
that the balance put 3,077 delay cells ahead of 2,061 leaves (133 MHz, run
49). With those gates on the channel trees the latest clk_core register
came 0.37 ns earlier and the balance put in 70 (run 51). A channel buffer
is not itself a leaf of the balance, because every sink behind it has a
leaf of its own. In run 36 the gates at the leaves met setup at the clock tree stage
in both parts, and the balance brought the gated registers of the 133 MHz
part within 2.72 to 3.19 ns at the slow corner (placement estimate).

Routed, that balance came out 0.2 ns wider than its estimate, and a few
leaf gates that the builder had hung 150 to 400 um from their leaf buffer
came last (run 38). The clock tree closes in four steps, each at the stage
whose parasitics it needs:

- The clock tree stage moves a leaf gate that hangs over 120 um from its
  leaf buffer to the nearest leaf buffer of the same tree with a load to
  spare under the fanout limit.
- The route stage balances the leaves again on global route parasitics,
  which came within 0.17 ns of the routed arrivals, to 0.45 ns below the
  latest sink, with a delay cell ahead of each early leaf.
- The ECO stage balances them on extracted parasitics, to 0.50 ns below
  the latest sink at the slow corner, the corner with the widest spread,
  one delay cell a leaf a round. After its first round it does so only
  while the spread exceeds 0.55 ns. Each balance reroutes thousands of nets
  and moves the latest sink again, and in run 48 a fourth round delayed 341
  leaves at a spread of 0.549 ns and left a hold miss that no round
  repaired.
- The route stage ends by drawing each of the router's tapers on the trunk
  that is longer than a pin stub at the trunk's width, in place, with the
  trunk's spacing or the LEF's to every other shape; the trunk stage after
  timing then finds nothing narrow and leaves the database as it was.
  Where the wide shape's end would come within spacing of another shape,
  that end may stop up to 0.1 um short of its full extension, the via's
  own enclosure still joining the pieces: on the grade's 63-step core the
  clk_core pad's obstruction stands within the LEF's 0.24 um of the full end of the
  piece at its pin.

A buffer amid the far loads of each long branch net was tried as well and
taken out: it moved the long wire in front of the new buffer and left
registers of the free tree on it without a leaf to balance, and the 133
MHz part's routed skew rose from 0.505 to 1.140 ns (run 38).

The kit's clock gate has a single drive strength, and behind a gate or its
clone of up to eight registers the clock pins reached 150 to 250 ps of
slew at the typical corner, over sign-off's 150 ps (runs 39 and 40). Each
leaf gate therefore drives one buffer, which drives its registers, and the
free leaves' buffer is a ``sg13g2_buf_4``. With a ``sg13g2_buf_4`` behind
every gate the worst such pin came to 67 ps routed (typical corner), but
the 1,775 buffers' 25,764 um2 took the 133 MHz part to 53.10% of its core
(run 42), over the point around 52%, and its die goal keeps it at 62
steps. A gate of up to four registers, 1,527 of the 1,775 gates, now
takes a ``sg13g2_buf_2`` (half the drive, 63% of the area), which saves
about 8,300 um2, 0.24 points. A gate placed off a macro keeps the
``sg13g2_buf_4`` whatever its loads, since its buffer drives the wire
round the macro: at the grade a ``sg13g2_buf_2`` before such a pair of
registers gave 213.7 ps at the typical corner (run 46). The
buffer behind a gate toggles only while the gate is open. The elastic
buffer's words sit behind bank gates in clk_rx, so the rx_sym capture
registers lie further ahead of the domain's mean arrival than the port
skew limit allows; delay cells ahead of their group's buffer bring them
within 0.2 ns of it. Each buffer's net is named apart from the buffer
itself (``clk_gate_buffered*``): a SPEF reader takes a node ``name:N`` of a
net named like an instance for a pin of that instance, and the first
build with these buffers left 1,747 of their nets partly unannotated. Every
stage from the clock tree on stops on a net named like an instance.
