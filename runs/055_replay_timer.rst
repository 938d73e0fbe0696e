==========================================================
Runs 55 to 58: the acknowledge timer held over a replay
==========================================================

Runs 55 and 56 lay out both parts at a759cbf by ``make gds THREADS=8`` and
``make gds GRADE=150 THREADS=6``, side by side from 08:42, each in a clean
clone with an empty build folder under /var/cache. Runs 57 and 58 started
both parts at 366f3bd the same way and were stopped within a minute, in
synthesis, because the session had too little time left for their flow
and whole sign-off. No sign-off check has judged a layout at either commit.

1 Change
========

With ``ACK_TIMEOUT`` below one frame's time on the lane, the acknowledge
timer ran out inside every replayed frame and started the replay again,
so no replay was sent whole. Link protocol 3.1 now states that a timer
that reaches ``ACK_TIMEOUT`` during a replay starts the next replay only
once the last replayed EDF has been written.

=========  ==============================================================
Commit     Change
=========  ==============================================================
a759cbf    retry_ctrl takes link_tx's replaying flag and starts no timer
           replay while a replay is being sent. The timer counts from the
           replay start and saturates at 0xFFFF.
b455bd7    Both Murphi models hold a timeout over a replay being sent.
366f3bd    link_tx ends a replay only once its last EDF has left the
           four-word frame queue. At a759cbf the flag fell when the EDF
           entered the queue, and the held timeout then dropped the last
           three data words and the EDF.
6a853be    The bench's latency run loses the ACK of a 256-byte frame with
           ``ACK_TIMEOUT`` of 1.5 us and checks every replay word by word.
=========  ==============================================================

2 Checks on the RTL
===================

The latency run's new check was run on three RTL versions at both grades.

==========  ===============================================================
RTL         Result of the latency run
==========  ===============================================================
afa9821     Fails: 6 replays cut after 37 data words, 4 packets outstanding
            after 10.5 us
a759cbf     Fails: 3 replays cut after 61 data words, 4 packets outstanding
366f3bd     Passes, and the bench passes 12 of 12 at both grades
==========  ===============================================================

At 6a853be, ``make ci`` in a clean clone caught 28 of 30 mutants and 18 of
20 in control logic at both grades, with bench and coverage passing. The
Murphi models pass at b455bd7 (link_messages 4,229,737 states,
link_pipeline 1,498,767 states). Of the link loopback unit runs
(tb/unit/link/run.sh) at 366f3bd, three pass and ``+seed=2
+error_rate=30`` fails: with about one word in fifteen dropped or
corrupted, its last word arrives after 404,999 cycles against the run's
bound of 400,000 (233,999 cycles at afa9821), because every replay is
now sent whole behind a corrupted first frame. The run stays in as a miss.

3 Runs 55 and 56
================

Both flows ended at 10:20 and 10:33 without error, with the flow's own
figures at the timing stage, setup and hold both at the slow corner:

==========  ===========  =============  ==========  ============  ===
Run         Utilization  Setup (ns)     Hold (ns)   Cell area     DRC
==========  ===========  =============  ==========  ============  ===
55 (133)    52.1%        +0.123         +0.119      0.968 mm2     0
56 (150)    52.4%        +0.063         +0.074      0.978 mm2     0
==========  ===========  =============  ==========  ============  ===

The timing stage's logs (logs/timing.log) give these values, one line a run::

    run 55  utilization_pct  52.1  setup_wns_slow_ns  0.123  hold_wns_slow_ns  0.119
    run 56  utilization_pct  52.4  setup_wns_slow_ns  0.063  hold_wns_slow_ns  0.074

The clock tree stage delayed 76 leaves at 133 MHz and 59 at the grade,
and the ECO closed in three rounds at 133 MHz and two at the grade. These
layouts carry the incomplete mend of a759cbf, so they are not signed off
and were not judged.
runs/sfb_chip_run55.png and runs/sfb_chip_150_run56.png show the two final
layouts.
