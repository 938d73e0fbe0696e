=====================================================
sfb_chip link protocol
=====================================================

1 Design
========

The link layer carries frames of the four virtual channels (VCs) over one
lane in each direction. Every new frame gets a link-wide 4-bit sequence
number, at most eight frames are unacknowledged, and the sender keeps them
in the retry buffer until a cumulative ACK or NACK releases them. The
receiver grants one frame of credit per freed receive slot through FCT words
that carry a count, so a lost word of any kind is repaired by a later one or
by the sender's acknowledge timer. After a reset of either end, an INIT
handshake restarts sequence numbers, credit and retry state at both ends
before any frame flows.

Word formats, CRCs, the scrambler and the registers are given in the
*sfb_chip interface specification*, sections 6, 7 and 9. This document gives
the rules that the interface specification leaves to the link layer, the
cases that the Murphi models of section 7 settled, and the testbench cases
that follow from them.

2 Frames and sequence numbers
=============================

2.1 Sending
-----------

link_tx starts a new frame on a VC whose oldest transmit slot holds a closed
frame and whose credit is above zero, while fewer than eight frames are
unacknowledged and no replay is in progress. VCs that can send are served in
round-robin order. The frame's sequence number, its retry descriptor and the
credit it uses are taken, and its transmit slot is released, when its EDF is
built. A frame abandoned before that (section 3.2) uses no sequence number
and no credit, stays in its transmit slot, and is sent again in full later.
A frame whose EDF was built but not yet written when a replay starts is in
the retry buffer and goes out with the replay.

The sequence number of a new frame is one more than that of the previous new
frame, modulo 16, and is 0 for the first frame after a restart. The frame is
kept in retry slot ``seq`` modulo 8, whose descriptor holds the VC, the
frame descriptor and the sequence number.

2.2 Receiving
-------------

link_rx keeps the expected sequence number E. A frame opens at its SDF, and
each of its data words is written into the VC's next receive slot only if
that slot is free in the cycle of the write. The EDF decides the frame as the
table shows, in the order given. Sequence numbers are compared modulo 16: E+1 to E+7 are
ahead and E-8 to E-1 are behind.

=====================================================  ===================================
Frame at its EDF                                       Outcome
=====================================================  ===================================
No SDF since the last EDF                              Bad
CRC-16 fails, or the data word count differs from SDF  Bad
Sequence number E, every word stored, slot still free  Accepted: committed, E advances,
                                                       ACK E
Sequence number E, a word or the commit not stored     Bad
Sequence number behind E (a duplicate)                 ACK E-1, data discarded
Sequence number ahead of E                             Bad
=====================================================  ===================================

A bad frame is discarded and answered with NACK E-1 if no NACK is
outstanding, which makes one outstanding, and with ACK E-1 otherwise. An
accepted frame clears the outstanding NACK. Every EDF received while the link
runs is therefore answered with exactly one ACK or NACK. An SDF that arrives
while a frame is open discards that frame without an answer. Data words
outside a frame are discarded. Words beyond the 64th of a frame are not
stored, and the frame is bad because its word count differs from its SDF.

A frame can pass its CRC-16 with the expected number although its SDF belongs
to another frame. When a replayed SDF arrives while the VC's slots are full
and the words after it are lost up to the data of the next new frame of the
same VC, the data and EDF of that frame complete the replayed SDF, and the
CRC-16 passes when the two SDFs have equal fields. When the slots stay full
while the data arrive, nothing is written and the frame is answered as bad
and replayed (case 10 of section 8). Words that find a slot freed are
written, and a frame whose every word was written is accepted.

3 Acknowledgement and replay
============================

3.1 Release
-----------

ACK s and NACK s release every unacknowledged frame up to and including s.
With B the oldest unacknowledged number and N the next new one, s must lie in
B-1 to N-1; a word outside that range is ignored. The acknowledge timer
restarts when a word releases a frame and when a replay starts, and counts
while frames are unacknowledged. A timer that reaches ``ACK_TIMEOUT`` while a
replay is being sent starts the next replay only once the last replayed EDF
has been written, so every replay is sent whole, whatever ``ACK_TIMEOUT`` is.

3.2 Replay
----------

A replay resends every unacknowledged frame in order from B, with its
original sequence number and no new credit. It starts on a NACK that leaves
frames unacknowledged, and when the acknowledge timer reaches
``ACK_TIMEOUT``. The frame being sent is abandoned at once: the receiver
discards it at the replay's SDF. No new frame starts until the replay has
sent the last unacknowledged frame.

The replay's first word is the SDF, rebuilt from the retry descriptor, and
the data follow from the retry buffer with the CRC-16 computed again. A
release during a replay moves the replay on to B when B has passed it; the
frame being replayed is finished. A NACK during a replay starts it again
from B.

3.3 Transmit arbitration
------------------------

One word a cycle is written into lane_tx_cdc, in this order of priority, each
only while ``ltx_used`` is below its limit.

==================================================  ===================  =====
Word                                                Kind                 Limit
==================================================  ===================  =====
ACK or NACK                                         urgent               8
First word (SDF) of a replay started by a NACK      urgent               8
INIT                                                control              6
FCT                                                 control              6
SDF of a replay started by the timer                frame                2
Words of the frame being sent                       frame                2
==================================================  ===================  =====

The timer's replay writes its SDF as a frame word. A NACK that arrives while
that SDF waits starts the replay again with an urgent SDF. The two urgent
kinds together find room because frame and control words leave two entries
free, and each kind comes at most once per received frame or NACK, which
arrive at least three lane words apart. With room, an ACK or NACK enters
lane_tx_cdc 4 cycles after its EDF left the elastic buffer (input register,
checks, decision, answer register), and a replay's SDF 5 cycles after its
NACK (input register, decode, release, replay start, SDF built). Assertions
in link_layer check both 8-cycle bounds, except for an answer owed while
lane_tx_cdc reports eight entries, which it does only in a lane reset.

4 Credit
========

The receiver keeps, for each VC, a count of freed receive slots modulo 8. At
a restart it is set to the number of free slots, which is 4 less the slots
still holding frames. It increases when a slot has been read out. The sender
keeps, for each VC, the last count received and the number of new frames
sent modulo 8, both 0 at a restart, and its credit is their difference.

An FCT of every VC is sent when the link enters RUN and every
``FCT_INTERVAL`` cycles while no frame is being sent, and an FCT of a VC is
sent when its count changes. An FCT is never taken as a grant of its own, so
a repeated FCT adds no credit.

5 Link restart
==============

5.1 States and words
--------------------

Each end's link is in one of four states. ``STATUS.link_active`` is 1 in RUN.

=========  ===================================================================
State      Behaviour
=========  ===================================================================
QUIET      Sends nothing but IDLE and discards every received word
REQUEST    Sends INIT request at once and then every 256 cycles
ANSWER     Sends INIT answer at once and then every 256 cycles
RUN        Normal operation
=========  ===================================================================

Outside RUN, link_tx sends no frame, FCT, ACK or NACK, and link_rx discards
every word other than INIT. The INIT words carry a code in byte 1 bits 3:0:
request 0x1, answer 0x2 and done 0x4. A word with any other code is
discarded.

5.2 Transitions
---------------

A reset of the core datapath (by ``rst_n``, ``CTRL.core_reset`` or memory
BIST) puts the link in QUIET for the quiet time of 7.68 us, counted in
``clk_core`` cycles at each speed grade (*sfb_chip interface specification*,
section 2.2), after which it enters REQUEST as soon as its receiver is
aligned. ``CTRL.link_enable`` at 0 holds the link in QUIET and
restarts the quiet time, and clearing it in any other state restarts the
link state as a received request would. The table gives the other
transitions on received INIT words.

=========  ===================  ==================  ===================
State      INIT request         INIT answer         INIT done
=========  ===================  ==================  ===================
QUIET      discarded            discarded           discarded
REQUEST    to ANSWER            to RUN, send done   cannot occur
ANSWER     stays                to RUN, send done   to RUN
RUN        restart, to ANSWER   send done           discarded
=========  ===================  ==================  ===================

A restart of the link state at an end discards its unacknowledged frames and
its retry descriptors, sets its next and expected sequence numbers to 0,
clears its outstanding NACK, sets its credit counts as section 4 gives, and
cuts the packets left open on each VC (section 5.3). Frames in the transmit
buffers are kept, and so is a frame abandoned while being sent, unless they
belong to a packet that the restart cut. Frames in the receive buffers are
kept and read out as usual. ``LINK_RESTARTS`` counts every entry to RUN.

5.3 Frames lost at a restart
----------------------------

A frame that was unacknowledged at a restart is lost unless the far end had
already accepted it. A frame accepted before the restart is delivered once
and never again: it is not replayed after the restart, because the far end,
which may not have been reset, would take it as new. Frames in the transmit
buffers of an end that was not reset are sent after the restart, except the
rest of a cut packet. A reset end loses every frame held in its own buffers.

Since lost frames are not sent again, a packet is never continued across a
restart. A VC's packet is open at the sender when the last new frame whose EDF
was built on that VC has no end marker, and open at the receiver when the last
frame accepted on that VC has none. A restart cuts every open packet at both
ends:

- The receiver closes the packet with EEP on the last word of that frame,
  with the byte count of its SDF. A frame accepted in the cycle of the
  restart counts as accepted before it.
- The sender releases the packet's remaining frames from its transmit slots
  without sending them, one per cycle, up to and including the frame that
  carries its end, also when they close only after the restart. They take no
  sequence number and no credit.

The first frame on the VC after the restart therefore starts a new packet. A
packet is delivered whole, as the part accepted before the restart closed with
EEP, or not at all. The same holds after a core datapath reset or memory BIST
of either end, because the far end's link state restarts at its handshake.

So that EEP can still be given, the receive buffer reads out the last word of
a frame without an end marker only once the next frame of its VC has been
accepted, or with EEP after a restart. Until then the slot counts as occupied
(section 4). Only the newest frame of a VC can wait like this, so the VC's
other slots keep granting credit.

5.4 Quiet time
--------------

The quiet time covers the lane round trip: every word sent before the reset
has arrived, and every word that the far end sent in answer to one has
arrived and been discarded, before the end sends its first request. Without
it, an INIT answer that the far end sent before this end's reset completes
this end's new handshake while the far end has not restarted (case 1 of
section 8). The on-chip part of the round trip is under 2 us at both ends
together (lane_tx_cdc and the elastic buffer of eight words each, and the
lane pipelines), which leaves more than 5 us for the two SerDes and the
cable.

6 Scrambler
===========

The scrambler and the descrambler are loaded at every SDF, sent or replayed
(*sfb_chip interface specification*, section 6.3), so a replay and a frame
after a corrupted control word start from a known state. The models do not
cover scrambling: a corrupted data word appears in them as a frame whose
CRC-16 fails.

7 Model checking
================

7.1 Models
----------

Two Murphi models in ``model/`` hold the protocol at its smallest size at
which requests meet: two VCs, a window of two frames and sequence numbers
modulo 4 (the smallest width that wraps with that window). ``make model``
builds them with rumur and runs them through ``model/run.sh``, which fails on
any error or any result other than "No error found".

=====================  ===========================================================
Model                  Content
=====================  ===========================================================
link_messages.m        Both ends at message level: frames, ACK, NACK, FCT and
                       INIT words, the acknowledge timer, resets of either end
                       at any time, and words lost or corrupted on either lane
link_pipeline.m        One end's link_tx, retry_ctrl and link_rx cycle by cycle:
                       two receive stages, transmit arbitration with the limits
                       of section 3.3, read latency of the frame and retry
                       buffers, the retry table and the credit table; the far
                       end at message level
=====================  ===========================================================

Both models compare each delivered frame with a reference of the frames sent
on its VC, so a frame delivered twice, out of order or lost without a restart
is an error, and so is an acknowledged frame that was not delivered, a new
frame that finds no free receive slot, and a word that a state never
expects. Progress is checked by a liveness property: a rule stops all faults
for good at any point, and from every state reached, a state must be
reachable without further faults in which a frame is acknowledged or every
frame is done. Deadlock shows as a failed liveness property.

link_pipeline.m checks two loads, chosen at its start. With faults, words to
the far end are lost or corrupted and the far end's answers are lost. Under
load, the end also receives frames of the far end, answers them and sends
FCTs of its own at any rate that the lane allows, data words can be
corrupted, and both 8-cycle bounds are checked (an ACK or NACK after the EDF,
and the first replayed word after the NACK, each counted from the cycle in
which the word left the elastic buffer to the cycle in which the answer
enters lane_tx_cdc).

7.2 Results
-----------

The table lists the last runs, with four threads.

=====================  ==========  =========  ========
Model                  States      Time       Result
=====================  ==========  =========  ========
link_messages.m        4,882,755   92 s       pass
link_pipeline.m        2,370,646   57 s       pass
=====================  ==========  =========  ========

7.3 What the models leave out
-----------------------------

The models were cut down to run in under five minutes each. They leave out:

- Four VCs, eight retry slots, four receive slots and 4-bit sequence
  numbers. The message model has one receive slot per VC (FCT counts modulo
  2), three frames per VC and two words in flight each way; the pipeline
  model has one VC with one slot, two frames and one data word per frame,
  and only one frame under load.
- Frames in the direction from the far end. The directions share only the
  restart, which the message model holds at both ends.
- The lane's timing. The pipeline model lets a word leave the elastic buffer
  only after a lane read at its end since the word before, and reads free
  entries at any time; it delivers a word to the far end when lane_tx_cdc can
  no longer hold it. A word is lost or corrupted only on the lane.
- The quiet time as a count. The message model ends it when both lanes are
  empty, which is what the quiet time ensures.
- Words that are corrupted into other valid words. A control word that fails
  its CRC-8 and a frame that fails its CRC-16 are modelled; a corruption that
  passes a CRC is not.
- A control word equal to the one just before it on the lane (the message
  model drops it), and more than one FCT of a VC in flight (the pipeline
  model's far end waits).
- Scrambling, 8B/10B coding, alignment and the lane resets, which lose words
  as the modelled faults do.

8 Testbench cases
=================

Each case below is a counterexample that a model found while the rules of
this document were being settled, or that it finds when the rule is removed.
Each becomes a testbench test on the lane partner. "Partner" is the
testbench's far end, and "chip" the design.

.. list-table::
   :header-rows: 1
   :widths: 4 22 44 30

   * - No.
     - Test
     - Events
     - Expected outcome
   * - 1
     - restart_stale_answer
     - The chip resets its core datapath while the partner, in ANSWER, keeps
       sending INIT answers. The partner's answers keep arriving during the
       chip's quiet time.
     - The chip sends only IDLE for the quiet time, then a request; it enters
       RUN only on an answer sent after that request. The first frame has
       sequence number 0, no ACK names a frame never sent, no packet is
       repeated.
   * - 2
     - restart_full_slots
     - The chip's VC 0 receive slots hold four frames that SpaceWire port 0
       does not read (port 0 not in Run). The partner restarts the link.
     - The chip's first FCT of VC 0 after the restart grants no credit; the
       partner can send on VC 0 only after port 0 reads a slot out.
   * - 3
     - replay_no_credit
     - The partner NACKs a frame on a VC with one credit left, then grants
       one slot.
     - The replay sends the frame again without using credit, and exactly
       one more new frame is sent on that VC.
   * - 4
     - duplicate_with_full_slots
     - The chip's ACK of the last frame on a VC whose four slots are full is
       dropped; the partner's timer replays it.
     - The duplicate is answered with ACK of its number within 8 cycles and
       not stored; no packet is lost or repeated on SpaceWire.
   * - 5
     - lost_nack
     - The partner corrupts a data word of a frame, then drops the chip's
       NACK, and sends two more frames.
     - The chip answers the later frames with ACK of the last good number
       and sends no second NACK; the partner's timer replays and the frames
       are accepted in order.
   * - 6
     - restart_discards_unacked
     - The partner drops every ACK of three frames that the chip sent, then
       restarts the link.
     - The chip does not send those frames again; its first frame after the
       restart has sequence number 0 and comes from a transmit slot.
   * - 7
     - restart_done_lost
     - During a handshake the partner drops the chip's done word.
     - The chip, in RUN, answers each INIT answer of the partner with a done
       word, and both ends reach RUN.
   * - 8
     - duplicate_not_new
     - The partner drops the chip's ACK of a frame and replays it once the
       chip has accepted the next frame.
     - The chip takes the replay as a duplicate (number behind E): ACK E-1,
       data discarded, packet delivered once.
   * - 9
     - fct_repeat_no_grant
     - The chip resends its FCTs at ``FCT_INTERVAL`` while the partner holds
       all four frames of credit on a VC.
     - The partner's credit does not exceed four; the chip never receives a
       new frame with no free slot.
   * - 10
     - spliced_frame_no_slot
     - With VC 0's slots full, the partner replays a frame of VC 0; the
       replay's data and EDF and the next SDF are dropped. The partner's next
       new VC 0 frame follows, and port 0 reads a slot out only after that
       frame's data has arrived.
     - The frame is not committed although its CRC-16 and sequence number
       pass; the chip answers it as bad, and the replayed frame is stored
       once.
   * - 11
     - urgent_reservation
     - The chip's lane_tx_cdc holds two frame words and four FCTs when an
       EDF and a NACK arrive back to back at the worst lane word alignment.
     - The ACK and the replayed SDF both enter lane_tx_cdc within 8 cycles
       (the model finds the miss when control words may reach 7 entries).
   * - 12
     - replay_passes_base
     - During a replay of three frames the partner's ACK releases the first
       two while the first is being resent.
     - The replay finishes that frame and goes on with the third; no
       released retry slot is read again.
   * - 13
     - abandoned_frame_credit
     - A NACK arrives while the chip is in the middle of a new frame on a VC
       with one credit.
     - The new frame is abandoned, uses no credit and no sequence number,
       and is sent in full after the replay.
