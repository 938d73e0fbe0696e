=====================================================
sfb_chip interface specification
=====================================================

1 Overview
==========

sfb_chip bridges four SpaceWire links onto one SpaceFibre lane. This document
gives what is seen at the chip's pins and registers, fully enough to verify the
chip from. The internal boundaries between units are given in section 11 for
the design team. All times are for the nominal clocks of section 2.

The chip is made in two speed grades from one RTL: sfb_chip, with ``clk_core``
at 133.33 MHz, and sfb_chip_150, with ``clk_core`` at 150 MHz. They have the
same pins, pads, registers, protocol and lane clocks. Every figure that
depends on the core clock is given for both grades, in section 2.2 unless the
section that uses it gives it.

2 Clocks and rates
==================

2.1 Clocks
----------

The chip has three clocks, asynchronous to each other. The table lists them
for each grade.

=============  ==========================  ==========================  ===================================================
Clock          sfb_chip                    sfb_chip_150                Use
=============  ==========================  ==========================  ===================================================
``clk_core``   133.33 MHz (7.5 ns)         150 MHz (6.666 ns)          Core logic, SpaceWire bit timing, SPI sampling
``clk_tx``     100 MHz                     100 MHz                     Lane transmit symbols, one 10-bit symbol per cycle
``clk_rx``     100 MHz                     100 MHz                     Lane receive symbols, one 10-bit symbol per cycle
=============  ==========================  ==========================  ===================================================

One lane word of four symbols is sent every four ``clk_tx`` cycles and received
every four ``clk_rx`` cycles, in each direction, whether or not it carries data.
``tx_clk_fwd`` is ``clk_tx`` driven out beside ``tx_sym``.

2.2 Figures counted in core cycles
----------------------------------

The SpaceWire ports, the link layer and the registers count their times in
``clk_core`` cycles. A figure that this specification states as a time is
counted as that time over the grade's core period, rounded down, so it keeps
its time at both grades. A timer that runs out at its last count ends one
cycle later, so it never ends early. The other figures are fixed numbers of
cycles, and their times shrink by 11% at 150 MHz. The table gives each figure
at both grades.

=====================================  ==========================  ==========================
Figure                                 sfb_chip                    sfb_chip_150
=====================================  ==========================  ==========================
*Stated as a time*
SpaceWire start rate, 10 Mbit/s        10.26 Mbit/s (divider 13)   10.00 Mbit/s (divider 15)
SpaceWire slowest rate, 2 Mbit/s       2.02 Mbit/s (divider 66)    2.00 Mbit/s (divider 75)
SpaceWire 6.4 us timer                 6.405 us (854 cycles)       6.407 us (961 cycles)
SpaceWire 12.8 us timer                12.803 us (1,707 cycles)    12.807 us (1,921 cycles)
SpaceWire disconnect window, 855 ns    855 ns (114 cycles)         853 ns (128 cycles)
Lane quiet time after a reset          7.68 us (1,024 cycles)      7.68 us (1,152 cycles)
``ACK_TIMEOUT`` reset value            0x00001000, 30.72 us        0x00001200, 30.72 us
``FCT_INTERVAL`` reset value           0x00000800, 15.36 us        0x00000900, 15.36 us
``SPW_CFG`` reset value                0x0000010D (``run_div``     0x0000010F (``run_div``
                                       13)                         15)
*Fixed in cycles*
SpaceWire top rate (``run_div`` 3)     44.4 Mbit/s                 50.0 Mbit/s
Lane restart interval                  1.92 us (256 cycles)        1.71 us (256 cycles)
ACK, NACK and replay bound             60 ns (8 cycles)            53.3 ns (8 cycles)
Soft reset length                      240 ns (32 cycles)          213 ns (32 cycles)
Memory BIST duration, at most          150 us (20,000 cycles)      133 us (20,000 cycles)
=====================================  ==========================  ==========================

``ACK_TIMEOUT`` and ``FCT_INTERVAL`` count ``clk_core`` cycles, so a value
written through SPI gives a time that depends on the grade. The figures given
as times elsewhere in this specification (the SPI and ``bist_en`` timing, the
100 ns of ``rst_n`` and the 500 ns lane latencies of section 7.2) hold at both
grades.

3 Pins
======

The signal pins are listed below. Inputs marked asynchronous are synchronized
inside the chip. Every output is driven by a pad. Timing assumes a board load
of 1 pF on ``tx_sym`` and ``tx_clk_fwd`` and 5 pF on every other output, and
inputs driven by pads of the same family. Outputs timed on ``clk_core``
change within a window that opens a fixed time after a rising edge of
``clk_core`` at its pin and closes the same time after the next edge. The
table gives the windows.

============================================  ================  ================
Outputs                                       sfb_chip          sfb_chip_150
============================================  ================  ================
``spwN_dout``, ``spwN_sout``                  2.0 to 9.5 ns     2.0 to 8.67 ns
``spi_miso``, ``bist_done``, ``bist_fail``    3.0 to 10.5 ns    3.0 to 9.67 ns
============================================  ================  ================

=================  ===  ======  ==========================================================
Pin                Dir  Width   Function
=================  ===  ======  ==========================================================
``clk_core``       in   1       Core clock
``rst_n``          in   1       Chip reset, active low, asynchronous assertion
``spi_sck``        in   1       SPI clock, at most 10 MHz, asynchronous
``spi_cs_n``       in   1       SPI chip select, active low, asynchronous
``spi_mosi``       in   1       SPI data in, asynchronous
``spi_miso``       out  1       SPI data out, 4 mA pad
``spwN_din``       in   1       SpaceWire port N data in (N = 0 to 3), asynchronous
``spwN_sin``       in   1       SpaceWire port N strobe in, asynchronous
``spwN_dout``      out  1       SpaceWire port N data out, 16 mA pad
``spwN_sout``      out  1       SpaceWire port N strobe out, 16 mA pad
``clk_tx``         in   1       Lane transmit clock from the SerDes
``tx_sym``         out  10      Lane transmit symbol, changes on the rising edge of ``tx_clk_fwd``
``tx_clk_fwd``     out  1       Forwarded ``clk_tx``
``clk_rx``         in   1       Lane receive clock from the SerDes
``rx_sym``         in   10      Lane receive symbol, changes only from 1.0 ns to 5.0 ns after the rising edge of ``clk_rx``
``bist_en``        in   1       Memory BIST start on its rising edge, asynchronous
``bist_done``      out  1       Memory BIST finished, 4 mA pad
``bist_fail``      out  1       Memory BIST found a fault, 4 mA pad
``test_mode``      in   1       Scan test mode, 0 in operation
``scan_en``        in   1       Scan shift enable, 0 in operation
``scan_in``        in   6       Scan chain inputs
``scan_out``       out  6       Scan chain outputs, 4 mA pad (16 mA in sfb_chip_150)
=================  ===  ======  ==========================================================

``tx_sym[9]`` is the first bit of a symbol on the line and ``tx_sym[0]`` the
last, so a symbol written ``abcdei fghj`` appears as ``tx_sym[9:0]`` in that
order. ``rx_sym[9]`` is likewise the earliest received bit, but the receiver
does not assume that ``rx_sym`` is aligned to symbol boundaries (section 6.4).

4 SpaceWire ports
=================

4.1 Link
--------

Each port is a SpaceWire link with data-strobe encoding, character parity,
NULL and FCT characters, the link state machine (ErrorReset, ErrorWait, Ready,
Started, Connecting, Run) and its 6.4 us and 12.8 us timers. A link whose
``SPW_CFG.enable`` is 1 starts automatically, and leaves Ready without waiting
for a NULL (LinkStart). It sends at the start rate
until it reaches Run, and then at ``clk_core`` / ``SPW_CFG.run_div``.
``run_div`` can be 3 to the divider of the slowest rate (section 2.2). A
value below 3 is taken as 3 and a value above that divider as the divider, so
the bit time always stays below the far end's disconnect time. After each start
the transmitter sends a NULL before any FCT or data, and the chip takes no FCT
before the first NULL it receives, as SpaceWire requires.

The receiver samples ``din`` and ``sin`` on ``clk_core`` and recovers a bit on
every change of either. It accepts any incoming rate from 2 Mbit/s to the
grade's top rate. A disconnect is detected when no change is seen for the
disconnect window after the first bit. Parity, escape and credit errors and a
disconnect move the link to ErrorReset, count in ``SPW_ERRORS``, and end a
packet in progress with EEP in both directions. A received character is passed
on only once the parity bit of the next token has checked it, so a packet cut
by an error keeps the characters checked before the error, then its EEP tag. A
packet being sent on the port is completed with EEP after the link restarts.
Time codes are received and discarded.

4.2 Flow control on the port
----------------------------

Each FCT that the chip sends grants eight N-characters. The chip sends an FCT
only when its staging FIFO for that port can take eight more N-characters in
the worst case, which is one word per two N-characters (a one-byte packet and
its EOP). A staging FIFO holds ``STAGE_DEPTH`` words (8 in this design), so
two FCTs can be outstanding. A link that restarts while its staging FIFO is
nearly full sends its first FCT only once there is room, and until then it
leaves Connecting on the 12.8 us timeout and starts again. The chip sends data on a port only while it holds
credit from the far end.

4.3 Packing
-----------

Received characters are packed into 32-bit words, first character in bits 7:0.
A word is closed when an end marker arrives, or when it holds four data
characters and the next character is a data character. A full word is
therefore held until the next character arrives, and an end marker that
follows it is carried by that word. Each word carries a tag with the number of
data bytes (1 to 4) and its end marker (none, EOP or EEP). An end marker that arrives with no data
character since the previous one (an empty packet) is discarded and counted in
``SPW_DROPPED``. A link error with no data character since the last end marker
ends no packet and is not counted in ``SPW_DROPPED``.

4.4 Routing
-----------

The first data character of each packet is its logical address. It is looked
up in the route table (section 9.4) when the packet's first word reaches the
head of the staging FIFO. A valid entry names the virtual channel (VC) that the
whole packet goes to. A packet whose entry is not valid is discarded whole and
counted in ``SPW_DROPPED``. The address character stays in the packet.

Each VC takes packets from the four ports in round-robin order, one whole
packet at a time. Packets from one port to one VC keep their order. Packets
from different ports to one VC are interleaved only at packet boundaries, in an
order that is free. Each port has one staging FIFO, so a packet whose VC has no
free transmit slot holds the port's later packets to every VC.

The route entry is read once, when the packet starts. A write to the table
through SPI in the same cycle as a lookup of the same entry gives the lookup
either the old or the new value; the next packet sees the new value.

4.5 Egress
----------

Packets received on VC N leave on SpaceWire port N, in the order received, with
their end markers. While port N is not in Run, its VC's receive buffer is not
read; frames wait there and the far end runs out of credit for VC N only.

5 Frames and virtual channels
=============================

A packet is carried in one or more frames of at most 64 words. A frame closes
at 64 words or at the word that carries the packet's end marker, so a frame
holds at most one packet end, at its last word. A frame is sent only once it
is closed.

Each VC has four transmit slots and four receive slots of one frame each. The
far end grants one frame of credit per freed receive slot (section 7.3).

6 Lane
======

6.1 Lane words
--------------

The lane carries 36-bit words: four bytes, byte 0 first, each with a K flag
that marks a control character. Only the comma K28.5 (``0xBC``) is used as a K
character, and only in byte 0.

A data word has all four K flags clear. A control word has K28.5 in byte 0.
Its byte 1 holds the type in bits 7:4 and fields in bits 3:0, and byte 2 holds
more fields. Byte 3 holds the CRC-8 of bytes 1 and 2, except in EDF.

6.2 Control words
-----------------

The control words are listed below. Fields not named are zero. A control word
whose CRC-8 fails, or whose type is not listed, is discarded and counted in
``CRC_ERRORS``.

======  =====  ==========================================  =========================================
Word    Type   Byte 1 bits 3:0                              Byte 2
======  =====  ==========================================  =========================================
IDLE    0x1    0                                            0
INIT    0x2    1 restart request, 2 restart answer,         0
               4 restart done
SDF     0x3    bits 3:2 VC, bits 1:0 end marker             bits 7:6 bytes in last word less 1,
                                                            bits 5:0 words in frame less 1
FCT     0x4    bits 3:2 VC                                  bits 2:0 freed-slot count modulo 8
ACK     0x5    sequence number                              0
NACK    0x6    sequence number                              0
EDF     0x7    sequence number                              CRC-16 bits 15:8 (byte 3: bits 7:0)
======  =====  ==========================================  =========================================

The end marker is coded 0 none, 1 EOP, 2 EEP.

6.3 CRCs and scrambling
-----------------------

CRC-8 uses the polynomial x^8 + x^2 + x + 1, starts at 0x00, and takes byte 1
and then byte 2, each most significant bit first, with no final inversion.

CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1, starts at 0xFFFF, and takes
SDF byte 1, SDF byte 2, then each data word of the frame as sent before
scrambling (bytes 0 to 3 in order), then EDF byte 1. Every byte is taken most
significant bit first, with no final inversion. EDF carries the result, bits
15:8 in byte 2.

Byte n of a word is held in bits 8n+7 to 8n of its data and flagged by K bit
n. A word whose K flags are neither all clear nor set only for byte 0 is
discarded by the receiver. Data words are scrambled and control words are
not. The scrambler is a 16-bit
register ``s``. Each data bit is XORed with ``s[15]``, and ``s`` then steps as
``s <= {s[14:0], s[15]^s[4]^s[3]^s[2]}``. The bits are taken bytes 0 to 3 in
order, each byte bit 7 first. Both the
scrambler and the descrambler are loaded with 0xFFFF at reset and by every
SDF, sent or replayed, and only data words step them. The descrambler takes
any word with K28.5 in byte 0 and type 0x3 in byte 1 as an SDF, whatever its
CRC-8. A bit error that turns a control word
into a data word therefore corrupts data only up to the next SDF.

6.4 8B/10B coding and alignment
-------------------------------

Each byte is coded with the standard 8B/10B code, with running disparity
negative at reset. The receiver aligns to the comma in K28.5 at any bit
offset of the incoming 10-bit stream and takes a K28.5 symbol as byte 0 of a
word. It reports alignment after two commas at the same offset four symbols
apart or a multiple of four apart, and loses it after four code or disparity
errors within 64 symbols. Each code or disparity error while aligned counts in
``LANE_CODE_ERRORS``. A word with a code or disparity error is passed on as
decoded, for the CRCs to judge. While not aligned the receiver passes no word
to the link layer.

The transmitter sends IDLE whenever it has no other word at a word boundary.
The receive elastic buffer holds eight words. It drops IDLE words when six or
more are held, and otherwise passes every word. The core side reads one word
per ``clk_core`` cycle while words are held.

7 Link protocol
===============

7.1 Frames and sequence numbers
-------------------------------

A frame is sent as SDF, its data words, and EDF, in that order. Control words
other than SDF and EDF may be inserted between any two words of a frame and
take priority over frame data. Every frame carries a 4-bit sequence number in
its EDF, counted once per new frame over the whole link (all VCs) and kept on
replay. The first frame after a link restart has sequence number 0. At most eight frames are unacknowledged at any time.

7.2 Acknowledgement and replay
------------------------------

ACK and NACK are cumulative: each carries the sequence number of the last
frame received in order with a good CRC-16. The receiver answers each good,
in-order frame with ACK, a frame with a bad CRC-16, a length that differs from
its SDF or an EDF without SDF with NACK, and a duplicate (a sequence number in
the eight before the expected one) with ACK, discarding its data. Frames ahead
of the expected number are discarded; after one NACK no further NACK is sent
until a good in-order frame has arrived. An SDF that arrives while a frame is
being received ends that frame, which is discarded without an answer, and
starts the new one. A transmitter that replays therefore abandons the frame it
is sending. Words already written into the lane transmit FIFO when the NACK is
decoded, at most two frame words and any control words, still go out ahead of
the replay, so the SDF of a new frame may appear between the NACK and the
replayed SDF; that frame is cut short by the replayed SDF and sent again later
with its own sequence number. The transmitter releases every frame
up to the acknowledged number. On NACK it replays every unacknowledged frame
in order, and it does the same when no acknowledgement has arrived for
``ACK_TIMEOUT`` cycles while frames are outstanding. The cycles are counted
from the last release or replay start. A timeout during a replay takes effect
after the replay's last EDF, so every replay is sent whole.

ACK or NACK is written into the transmit stream at most 8 ``clk_core`` cycles
after the frame's EDF leaves the elastic buffer, and the first replayed word at
most 8 cycles after the NACK leaves it. At the pins, with the lane idle apart
from the traffic named, the first symbol of the ACK or NACK starts on
``tx_sym`` at most 500 ns after the last symbol of the EDF has been presented
on ``rx_sym``, and the first symbol of the replayed SDF at most 500 ns after
the last symbol of the NACK. The 500 ns hold the receive pipeline, the elastic
buffer's synchronizer, the 8 cycles, the transmit FIFO's synchronizer, up to
two frame words queued ahead, the wait for a word boundary and the transmit
pipeline.

Received data is written only into a free receive slot. When the frame's VC has
no free slot, the data is discarded, but the CRC-16 and sequence number are
still checked, so a duplicate is acknowledged. A good new frame that found no
free slot is discarded and answered like a bad frame: with NACK, or with ACK of
the last good number while a NACK is already outstanding. It is replayed
later.

7.3 Credit
----------

The receiver of each VC keeps a count of freed receive slots modulo 8, which
starts at 4 for four empty slots and increases when a slot has been read out
completely on the SpaceWire port. FCT carries this count. It is sent when it
changes, after link initialization, and every ``FCT_INTERVAL`` cycles while no
frame is being sent. The transmitter takes its credit for the VC as the last
count received less the number of new frames sent on the VC, modulo 8, and
sends a new frame only with credit above zero. Replays use no new credit.

7.4 Link restart
----------------

After ``rst_n``, a core datapath reset or memory BIST, the link restarts with an
INIT handshake before any frame is sent, and both ends restart their sequence
numbers, credit and retry buffers. After a reset an end stays quiet for the
lane quiet time and until its receiver is aligned, then sends restart request
at the restart interval. An end that receives a request while requesting or
in run (in run it first restarts its link state) sends restart answer at the
same interval until it receives restart done, which puts it in run, or an
answer.
An end that receives an answer while requesting or answering enters run and
sends restart done, and an end in run answers a further answer with restart
done. Requests received while quiet, and INIT words with any other value, are
ignored. ``CTRL.link_enable`` at 0
holds the link quiet. Frames that were sent and not acknowledged
at the restart are lost. Frames still in transmit buffers are kept and sent
after it, except the rest of a packet that the restart cut. The handshake is
specified in the link protocol document.

A packet is never continued across a restart. When the last frame that an
end accepted on a VC before the restart has no end marker, the end closes that
packet with EEP on the frame's last word, and the VC's SpaceWire port
(section 4.5) sends EEP right after that word's bytes.
When the last frame that an end sent on a VC has no end marker, the end
discards the rest of that packet unsent, up to and including the frame that
carries its end. The next packet on the VC is therefore delivered on its own,
and a packet of which no frame was accepted before the restart is not
delivered at all. Because EEP travels with a data word, the last word of an
accepted frame without an end marker stays in its receive slot until the next
frame of its VC is accepted or the link restarts. These rules apply at every
restart of the link state, so they also hold after a core datapath reset or
memory BIST of either end, where the end that was reset has already discarded
every packet that it held (section 8.2).

8 Resets
========

8.1 Reset sources
-----------------

The chip has four reset domains. The table gives each reset's source, what it
clears and its minimum length.

=====================  =====================================  =================================  ===============================
Reset                  Source                                 Clears                             Minimum length
=====================  =====================================  =================================  ===============================
Chip                   ``rst_n`` low                          Everything                         100 ns
Core datapath          ``CTRL.core_reset``, memory BIST       All ``clk_core`` logic except the  32 ``clk_core`` cycles (stretched
                                                              SPI target and registers           inside the chip)
Lane transmit          ``CTRL.lane_tx_reset``                 All ``clk_tx`` logic               32 ``clk_core`` cycles
Lane receive           ``CTRL.lane_rx_reset``                 All ``clk_rx`` logic               32 ``clk_core`` cycles
=====================  =====================================  =================================  ===============================

``rst_n`` asserts every domain at once and is released into each clock domain
through its own reset synchronizer. The soft resets are pulses of 32
``clk_core`` cycles made inside the chip from a register write, so they always
meet their minimum length. That length covers the two crossing FIFOs'
handshakes. A lane transmit reset of lane_tx_cdc, and any reset of either side
of the elastic buffer, is passed to the other side through a reset synchronizer
and held until both sides have seen it, so both pointers restart together. The
core datapath reset clears no pointer of lane_tx_cdc. Its ``clk_tx`` side sees
the reset through a synchronizer and drops the words held, so the lane sends
only whole words or IDLE, and the core side reads the FIFO as full until that
side is empty again.

8.2 What each reset does to traffic
-----------------------------------

A core datapath reset discards every packet and frame held in the core, takes
every SpaceWire link to ErrorReset, and restarts the lane link (section 7.4).
Configuration registers and the route table keep their values, and an SPI
access in progress completes.

A lane transmit reset empties the lane transmit FIFO and restarts the 8B/10B
encoder. Words in the FIFO are lost; the far end sees a damaged frame and
answers NACK, or its acknowledge timer runs out, and the frame is replayed.
Sequence numbers and credit are kept.

A lane receive reset empties the elastic buffer and drops alignment. Words in
flight are lost and recovered the same way.

While a domain is in reset, no port that it serves accepts a transfer: the
SpaceWire ports stay in ErrorReset during a core datapath reset, the lane
transmits IDLE during a core datapath reset and nothing but its reset pattern
during a lane transmit reset. The reset pattern repeats K28.5 coded at negative
disparity, so the far end sees disparity errors and drops alignment until the
lane resumes, and no received word is
passed on during a lane receive reset. The first transfer after a reset ends
is accepted normally.

9 Registers
===========

9.1 SPI access
--------------

The SPI target uses mode 0: data is sampled on the rising edge of ``spi_sck``
and changes after the falling edge, most significant bit first. A transfer is
48 bits framed by ``spi_cs_n`` low:

============  ==================================================
Bits          Content
============  ==================================================
47            1 write, 0 read
46:32         Register word address
31:0          Write data, or read data on ``spi_miso``
============  ==================================================

A write takes effect when the 48th bit has been sampled. A read samples the
register after bit 32 and shifts it out from the falling edge after bit 32.
``spi_miso`` is 0 outside the data phase of a read. ``spi_cs_n`` must stay high
for at least 100 ns between transfers, ``spi_sck`` must be low when
``spi_cs_n`` falls, the first rising edge of ``spi_sck`` must come at least
50 ns after ``spi_cs_n`` falls, and ``spi_sck`` must stay high and low for at
least 50 ns each. ``spi_miso`` changes at most 45 ns after a falling edge of
``spi_sck``. A transfer cut short by ``spi_cs_n`` rising is ignored.
Unlisted addresses read 0 and ignore writes.

9.2 Register map
----------------

The registers are listed below. Counters are 16 bits, count up, wrap, and are
cleared only by ``rst_n``. A reset value given as 2.2 depends on the grade and
is listed in section 2.2.

==========  ====================  ====  ===========  ======================================================
Address     Name                  Type  Reset        Fields
==========  ====================  ====  ===========  ======================================================
0x0000      ``ID``                RO    0x5FB00100   Chip identifier
0x0001      ``CTRL``              RW    0x00000100   0 ``core_reset``, 1 ``lane_tx_reset``, 2 ``lane_rx_reset``,
                                                     3 ``bist_start`` (each writes a pulse and reads 0),
                                                     8 ``link_enable``
0x0002      ``STATUS``            RO    0            0 lane aligned, 1 link active, 2 BIST running,
                                                     3 BIST done, 4 BIST fail
0x0003      ``BIST_FAIL``         RO    0            8:0 fail flag of each macro (section 9.3)
0x0004      ``ACK_TIMEOUT``       RW    2.2          15:0 cycles without acknowledgement before replay,
                                                     which waits for a replay being sent
0x0005      ``FCT_INTERVAL``      RW    2.2          15:0 cycles between FCT repeats
0x0010+N    ``SPW_CFG``           RW    2.2          6:0 ``run_div``, 8 ``enable``
0x0014+N    ``SPW_STATUS``        RO    0            2:0 link state (0 ErrorReset, 1 ErrorWait, 2 Ready,
                                                     3 Started, 4 Connecting, 5 Run)
0x0018+N    ``SPW_ERRORS``        RO    0            15:0 link errors of port N
0x001C+N    ``SPW_DROPPED``       RO    0            15:0 packets discarded on port N
0x0020      ``FRAMES_TX``         RO    0            15:0 new frames sent
0x0021      ``FRAMES_RX``         RO    0            15:0 frames accepted
0x0022      ``NACK_TX``           RO    0            15:0 NACK words sent
0x0023      ``NACK_RX``           RO    0            15:0 NACK words received
0x0024      ``REPLAYS``           RO    0            15:0 replays started
0x0025      ``CRC_ERRORS``        RO    0            15:0 CRC-8 and CRC-16 failures and control
                                                     words of unlisted types
0x0026      ``LANE_CODE_ERRORS``  RO    0            15:0 8B/10B code and disparity errors
0x0027      ``LINK_RESTARTS``     RO    0            15:0 link restarts completed
0x0100+A    ``ROUTE``             RW    0            1:0 VC, 2 valid; entry for logical address A (0 to 255)
==========  ====================  ====  ===========  ======================================================

Bits outside the listed fields read 0 and ignore writes, and ``run_div`` reads
back as written.

When a counter's event and an SPI read meet in one cycle, the read returns
either the old or the new value. A core datapath reset requested during an SPI
access does not disturb the access.

9.3 Memory BIST
---------------

Memory BIST runs a March C- test on all nine macros at once at the ``clk_core``
rate, with solid and checkerboard data. It starts on a rising edge of
``bist_en`` or on a write of ``CTRL.bist_start``, and a start while BIST runs is
ignored. ``bist_en`` must stay low and then high for at least 30 ns each, and a
level already high when ``rst_n`` is released does not start BIST. The core datapath is held in reset from the start until BIST has
finished, so all traffic in the core is discarded, and the lane link restarts
afterwards. ``bist_done`` rises when the test ends and stays high until the
next start or ``rst_n``; ``bist_fail`` is then 1 if any macro failed. The fail
flags in ``BIST_FAIL`` are, from bit 0: transmit buffers of VC 0 to 3, receive
buffers of VC 0 to 3, and the retry buffer. The test takes less than 20,000
``clk_core`` cycles.

9.4 Route table
---------------

The route table has 256 entries, one per logical address, written and read
through SPI at ``ROUTE``. Every entry is invalid after ``rst_n``.

10 Test
=======

With ``test_mode`` at 1, ``clk_tx`` and ``clk_rx`` are replaced by
``clk_core`` and every reset synchronizer is bypassed by ``rst_n``. Six scan
chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is 1,
shifting on the rising edge of ``clk_core``.

11 Internal interfaces
======================

This section fixes the boundaries between the units for the design team. All
signals are in the ``clk_core`` domain unless named otherwise, and a transfer
on a valid/ready pair happens in a cycle with both high. Types are those of
``sfb_pkg``.

11.1 Packet words
-----------------

Packet words pass from the SpaceWire side to the link layer and back as one
stream per VC.

=====================  ==========  ===================================================
Signal                 Direction   Meaning
=====================  ==========  ===================================================
``txw_valid[v]``       to link     Word for VC v from the VC arbiter
``txw_ready[v]``       from link   vc_txbuf v takes the word
``txw_data[v]``        to link     32 data bits, first character in bits 7:0
``txw_tag[v]``         to link     ``word_tag_t``: end marker and bytes less 1
``rxw_valid[v]``       from link   Word of VC v from vc_rxbuf v
``rxw_ready[v]``       to link     SpaceWire port v takes the word
``rxw_data[v]``        from link   32 data bits
``rxw_tag[v]``         from link   ``word_tag_t``
``rx_slot_freed[v]``   in link     Pulse when vc_rxbuf v has read out a whole slot
=====================  ==========  ===================================================

11.2 Lane words
---------------

The link layer writes lane words into lane_tx_cdc and reads them from the
elastic buffer.

=====================  ==========  ===================================================
Signal                 Direction   Meaning
=====================  ==========  ===================================================
``ltx_write``          to lane     Write ``ltx_word`` into lane_tx_cdc
``ltx_word``           to lane     ``lane_word_t``
``ltx_used``           from lane   Entries in use as seen by the core side, 0 to 8;
                                   8 while either side is in reset or drains
``erx_valid``          from lane   A received word is presented this cycle
``erx_word``           from lane   ``lane_word_t``, descrambled, IDLE included
``lane_aligned``       from lane   Receiver aligned, synchronized to ``clk_core``
``lane_code_error``    from lane   Pulse per code or disparity error, in ``clk_core``
=====================  ==========  ===================================================

11.3 Memories
-------------

The frame buffers and the retry buffer are used only through the wrappers
``sram_2p`` (256 x 32) and ``sram_1p`` (256 x 64), each of which holds its
macro, its BIST collar, the clock gates of its ports and the read capture
registers at the macro's pins.

=====================  ==========  ===================================================
sram_2p port           Direction   Meaning
=====================  ==========  ===================================================
``clk``                in          ``clk_core``
``rst_n``              in          Chip reset, for the collar alone
``scan_en``            in          Clock gate test enable
``wr_en``              in          Write ``wr_data`` at ``wr_addr`` (port A)
``wr_addr[7:0]``       in
``wr_data[31:0]``      in
``rd_en``              in          Read ``rd_addr`` (port B)
``rd_addr[7:0]``       in
``rd_data[31:0]``      out         Data of the read issued two cycles earlier, from a
                                   register; held until the next read returns
``bist_cmd``           in          ``bist_cmd_t`` from mbist_ctrl
``bist_fail``          out         Sticky fail flag, cleared by ``bist_cmd.clear``
=====================  ==========  ===================================================

``sram_1p`` has ``en``, ``we``, ``addr[7:0]``, ``wdata[63:0]`` and
``rdata[63:0]`` in place of the two ports, with the same two-cycle read
latency, and the same ``clk``, ``rst_n``, ``scan_en``, ``bist_cmd`` and
``bist_fail``.

``bist_cmd.active`` selects the macro's BIST pins. In each cycle with
``write``, the collar writes the pattern at ``addr``; with ``read`` it reads
``addr`` and compares the result two cycles later with the pattern. The
pattern is all zeros, or alternating bits when ``checkerboard`` is 1 (0x55 in each
byte at even addresses, 0xAA at odd ones), inverted when ``invert`` is 1. In a
2-port macro the collar writes through port A and reads through port B.

11.4 Configuration and status
-----------------------------

The register file drives ``spw_cfg_t`` per port and one ``link_cfg_t``, and
receives ``spw_status_t`` per port, ``link_status_t`` and ``lane_status_t``.
The one-bit fields of the status types other than ``link_state``,
``link_active`` and ``rx_aligned`` are single-cycle event pulses that the
register file counts. The route table is written through ``rt_write``,
``rt_addr[7:0]`` and ``rt_wdata[2:0]``, and read through ``rt_addr`` and
``rt_rdata[2:0]`` one cycle later.

11.5 Frame buffers
------------------

Each VC has one vc_txbuf and one vc_rxbuf, each owning one ``sram_2p`` of four
64-word slots (slot s at addresses 64s to 64s+63) and a descriptor per slot in
flip-flops. A descriptor (``frame_desc_t``) holds the end marker, the bytes in
the last word less 1 and the words in the frame less 1. A frame that does not
end a packet has 3 in its bytes field. Both are reset by the core datapath
reset, except their memory wrapper's collar, which takes ``cfg_rst_n``.

The table lists the side of vc_txbuf that link_tx uses. The write side is the
``txw`` stream of section 11.1.

=====================  ==========  ===================================================
Signal                 Direction   Meaning
=====================  ==========  ===================================================
``frame_ready``        out         The oldest slot holds a closed frame
``frame_desc``         out         Its descriptor, stable while ``frame_ready``
``rd_en``              in          Read word ``rd_index`` of that frame
``rd_index[5:0]``      in
``rd_data[31:0]``      out         The word, two cycles after ``rd_en``
``frame_release``      in          Pulse: the oldest slot is free again
=====================  ==========  ===================================================

The table lists the side of vc_rxbuf that link_rx uses. The read side is the
``rxw`` stream of section 11.1, whose last word of a frame carries the
descriptor's end marker and bytes.

=====================  ==========  ===================================================
Signal                 Direction   Meaning
=====================  ==========  ===================================================
``slot_free``          out         The slot to be written next is free
``wr_en``              in          Write ``wr_data`` as word ``wr_index`` of that slot
``wr_index[5:0]``      in
``wr_data[31:0]``      in
``commit``             in          Pulse: the frame in that slot is good; it becomes
                                   readable and the next slot is written next
``commit_desc``        in          Its descriptor, with ``commit``
``slot_freed``         out         Pulse when the last word of a slot has been read
                                   out of the memory
=====================  ==========  ===================================================

A frame that is never committed is overwritten by the next one. ``wr_en``
and ``commit`` are ignored while ``slot_free`` is 0.
