=====================================================================
Run 28: the 150 MHz grade's registered read select
=====================================================================

Run 28 judges the RTL change that answers route trial 2's one setup miss
(runs/025_grade_150_trials.rst, section 4) without routing it. Every
command ran at commit a7eb6d3 or later in a clean clone, with at most
4 threads, and the grade was judged by ``signoff/sfb_chip_150.toml``. No
flow stage of the grade ran, so the miss stays in the pending list.

1 The change
============

In route trial 2 the grade missed setup by 0.169 ns on one endpoint,
``frame_vc[0]`` into ``arrive_word[20]`` of link_tx. ``frame_vc`` chose
``arrive_word`` among the four transmit buffers' read data, so its decode
drove a 32-bit multiplexer whose data came from the capture registers at the
macros in the east stack. The path had 1.18 ns at the clock tree and lost
1.5 ns in the wires.

Behind ``SFB_CORE_PERIOD_PS`` (commit a7eb6d3), link_tx decodes the read
source one cycle early, with ``read_q2``, into a one-hot select of six bits,
and registers it in four copies, one for each byte of the word (24
flip-flops, kept apart by a keep attribute). ``arrive_word`` then loads
through an AND-OR of the six sources with ``read_q3``, as before. No cycle
is added. ``frame_vc`` and ``replaying`` cannot change between ``read_q2``
and ``read_q3``, because only a replay or a restart changes them while reads
are in flight, and both clear ``read_q3``. The table gives the select's
bits.

=====  =====================================  ====================================
Bit    Source                                 Selected when
=====  =====================================  ====================================
0-3    ``rd_data[v]``, transmit buffer v      not replaying, ``frame_vc`` = v
4      ``mem_rdata[31:0]``, retry buffer      replaying, even word (``odd_q2`` 0)
5      ``mem_rdata[63:32]``, retry buffer     replaying, odd word (``odd_q2`` 1)
=====  =====================================  ====================================

The assertion ``a_read_source`` (simulation only) requires every copy to
equal the decode of ``frame_vc``, ``replaying`` and ``odd_q3`` in each cycle
in which ``read_q3`` is set. Without the define the RTL is release 1.2's.

2 Assertion on a wrong select
=============================

In a scratch copy of the repository, not committed, the select was made to
decode ``odd_q1`` instead of ``odd_q2``, the half of the next read rather
than of this one. The grade's bench (``signoff run
signoff/sfb_chip_150.toml --only bench``) failed 8 of 17 items. Nine runs
stopped at the assertion, and the bist, rates and slowcore runs passed::

    FAIL  bench        8 of 17 items passed, 92 s
            fail run/test=workload,seed=1,spw_bit_ns=20: %Error: link_tx.sv:472: Assertion
            failed in sfb_chip_tb.dut.u_core.u_link_layer.u_link_tx.a_read_source: read
            source select differs from frame_vc and replaying; see .../run.test=workload,
            seed=1,spw_bit_ns=20.log

The workload run's log shows the first replayed read with the wrong half::

    [363188.0 ns] %Error: link_tx.sv:472: Assertion failed in sfb_chip_tb.dut.u_core.u_link_layer.u_link_tx.a_read_source: read source select differs from frame_vc and replaying
    %Error: .../scratch_wrong_select/rtl/link_tx.sv:472: Verilog $stop

The resets, errors, packets, registers, protocol, restarts, timers and
latency runs failed with the same line. With the assertion also removed,
the same wrong select failed 11 of 17 items, in six runs whose scoreboard
found packets that it could not match, while the resets, restarts and
timers runs passed::

    FAIL  bench        11 of 17 items passed, 83 s
            fail run/test=workload,seed=1,spw_bit_ns=20: BENCH FAIL: test workload, 1 failed
            checks and 3 model errors, after: 389400.0 ns BENCH ERROR scoreboard: packet on
            VC 1 matches no port's next packet: 388 bytes EOP addr 42 first 10 04 f6

The assertion therefore sees the fault in three more runs than the bench's
own checks, and 26 us earlier in the workload run. The unchanged RTL passes
all 17 items (section 4).

3 RTL and synthesis without the define
======================================

The rtl check compared the head's RTL without the define with release 1.2's
final netlist (run 24's build), ``signoff run signoff/sfb_chip.toml -D
build=<run 24's build> --only rtl -j 4``::

    PASS  rtl          6 of 6 items passed, 373 s
            pass outputs: 22 of 22 outputs proved equal to the RTL
            pass registers: 8826 of 8826 registers' next states proved equal to the RTL
            pass clocks: 8695 of 8695 registers' clocks and edges proved equal to the RTL
            pass resets: 8695 of 8695 registers' resets and sets proved equal to the RTL
            pass macros: 2746 of 2746 macro inputs proved equal to the RTL

``make synth THREADS=4`` at the head without a grade, in an empty build
folder, wrote a ``1_synth.v`` that ``cmp`` finds byte for byte equal to run
24's.

4 Benches
=========

``signoff run CONFIG --only lock,design,bench -j 4`` passed at both grades,
with lock 3 of 3 and design 14 of 14. The table gives the bench figures.

============================  ==============  ==============
Figure                        133 MHz         150 MHz
============================  ==============  ==============
Bench items                   17 of 17        17 of 17
spw_data_pct                  95.05           95.16
lane_clocks_per_word          4               4
ACK latency at the pins       213 ns          210 ns
Replay latency at the pins    216.6 ns        215.2 ns
Bench time, 4 cores           82 s            90 s
============================  ==============  ==============

5 Coverage and mutants
======================

The grade's configuration shares every coverage and mutant setting with the
133 MHz part's, since both take them from ``signoff/sfb_chip.project.toml``,
which sets none, and both are held to the command's bars. ``signoff run
signoff/sfb_chip_150.toml --only coverage,mutants -j 4`` passed::

    PASS  coverage     3 of 3 items passed, 187 s
    PASS  mutants      2 of 2 items passed, 533 s
            note: survivor 19 (all): rtl/clk_rst.sv:108: u_core.u_lane.u_elastic_buf.u_core_rst_sync.test_mode stuck at 1 in '!test_mode', in the logic of u_core.u_clk_rst.u_rx_rst_sync.rst_n
            note: survivor 104 (control): rtl/elastic_buf.sv:52: u_core.u_lane.u_elastic_buf.both_n stuck at 1

The table compares the grade with the 133 MHz part's run in ``make ci``.

============================  =========================  =========================
Figure                        133 MHz                    150 MHz
============================  =========================  =========================
Lines                         99.39% (1,638 of 1,648)    99.40% (1,658 of 1,668)
Branches                      98.77% (643 of 651)        98.76% (638 of 646)
Mutants, all modules          29 of 30                   29 of 30
Mutants, control logic        19 of 20 (1 equivalent)    19 of 20 (1 equivalent)
============================  =========================  =========================

The ten uncovered lines and eight uncovered branches are the same at both
grades, and every line and branch of the new select is covered. The two
draws are identical, mutant for mutant, because the draw follows each
expression's own text. No mutant lies in the new select, so the mutant
check says nothing about it. The survivors are the
two that tb/README.rst lists, a test-mode reset bypass in clk_rst and the
elastic buffer's domain reset. The bench is locked, so no test was added for
them.

6 CI
====

``make ci`` now starts with ``scripts/check_core_period.py``, and the
grade's line gains mutants and coverage. The sign-off runs in CI and
``make early`` take ``-j $(THREADS)``. The core period check compares
``core_period_ns`` and every mode's ``CORE_PERIOD_NS`` of each
configuration, includes followed, with its design description's
``clk_core`` period::

    configuration                        design                       periods      ns
    signoff/sfb_chip.toml                design.json                        4     7.5
    signoff/sfb_chip_150.toml            designs/sfb_chip_150.json          4   6.666
    signoff/sfb_chip_trunk_eco.toml      design.json                        4     7.5

    CORE PERIOD PASS 3 configurations agree with their design descriptions

The selftest gained the check's cases and two cases of power_em's database
test, which had none. It passes 47 of 47, among them::

    failed as expected  core_period_stale: FAIL tests/cases/checks/core_period/stale_period.toml: [vars] core_period_ns is 7.5 ns, but clk_core in tests/cases/checks/core_period/grade.json is 6.666 ns
    failed as expected  power_em_other_database: FAIL the runs share no single database: tests/cases/checks/power_em_layout/bist reads build/sfb_chip/8_final.odb (9c0d7e2a1b3f), build/sfb_chip/8_timed.odb (5b7a3c1d2e4f); tests/cases/checks/power_em_layout/other reads build/sfb_chip/8_final.odb (3e1f6a0c9b2d)

``make ci THREADS=4`` passed in 1,716 s (28 min 36 s), over CI's aim of 20
minutes. The grade's mutants and coverage add about 7.6 minutes, since its
line took 91 s with the bench alone. CI runs at 8 threads, which was not
timed here. The table gives the wall time of each step, from the times of
the files that it wrote. Each grade's sign-off run holds lock, design,
bench, mutants and coverage.

======================================================  ========
Step                                                    Time
======================================================  ========
Core period check, 133 MHz sign-off run                 618 s
150 MHz sign-off run                                    549 s
Flow through the scan chains (global placement 247 s)   368 s
``make early``                                          173 s
Floorplan check and its two fault cases                 9 s
Whole ``make ci``                                       1,716 s
======================================================  ========

7 The frozen RTL
================

Sections 2 to 6 ran at commit a7eb6d3. The grade's last RTL change came
after it, at commit 24bf03c: the six ``scan_out`` pads become 16 mA pads
behind the same define (plan, section 11.6). At 24bf03c the rtl check
without the define on run 24's layout, the 133 MHz synthesis and the
grade's bench were run again, with the same results::

    PASS  rtl          6 of 6 items passed, 349 s
    PASS  bench        17 of 17 items passed, 125 s
    figures: bench_lane_clocks_per_word=4 bench_spw_data_pct=95.16 ...

``cmp`` of the 133 MHz ``1_synth.v`` (``make synth THREADS=2``) with run 24's
found no difference. Coverage and mutants at the grade were not run again
at 24bf03c outside CI.

8 Not run or open
=================

- The grade was not synthesized, placed or routed with the change, so
  ``sfb_chip_150:slack`` stays pending at -0.169 ns until the route is
  repeated.
- No gate-level simulation, equivalence or rtl check was made at the grade,
  since no netlist of the grade with the change was built here.
- No mutant lies in the new select. Its tests are the assertion and the
  bench's own checks of the data.
- The two survivors stand, because the bench is locked.
- ``make ci`` takes 28 min 36 s at 4 threads, over the 20-minute aim.
- One wrong select was tried (``odd_q1``), with and without the assertion.
  A wrong ``frame_vc`` decode was not tried.
