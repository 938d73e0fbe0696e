# sfb_chip: SpaceFibre-to-SpaceWire bridge router

sfb_chip carries the traffic of four SpaceWire links (2 to 44 Mbit/s) onto one
SpaceFibre lane of 10-bit symbols at 100 MHz to an external SerDes. Packets are
routed by logical address onto four virtual channels, framed with sequence
numbers and CRCs, kept for replay until acknowledged, scrambled and 8B/10B
coded. It is built in IHP SG13G2 with a 133 MHz core clock, nine SRAM macros and
an 80-pad ring, for a 15-year mission at 125 C junction.

![Routed layout](runs/sfb_chip_routed.png)

**Release 2.0 is commit 6d2a2a1**, and it is the latest release. It
releases the 150 MHz speed grade, sfb_chip_150, beside the 133 MHz part.
Both were built at commit 86c3aa2, each in a clean clone from an empty
build folder, side by side (runs/032_release_2_0.rst, runs 32 and 33).
Both `make signoff` runs exited 0, and each whole run ended SIGNOFF OPEN on
the routing:top_layer 'tool:' row alone, so neither part is signed off.
The tables under 'Targets and results' and '150 MHz speed grade' give
release 2.0's figures; the one before them gives release 2.1's builds.

**Runs 65 and 66 are the current layouts of both parts**
(runs/065_mode_hold.rst), and the figures of the section 'Final layouts'
come from them. Both layouts are what commit 99dd4d8 builds (the stages
up to the ECO ran at 39fbfae, whose inputs to them are the same), each in
a clean clone from an empty build folder, side by side: `make signoff THREADS=6`
for the 133 MHz part (run 65) and `make signoff GRADE=150 THREADS=6` for
the grade (run 66). Since c2bfc54 the ECO times func, shift and bist at
the slow, typical and fast corners, each in an OpenROAD session of its
own as sign-off times them (flow/sfb_chip/mode_timing.tcl), and repairs
a hold miss found in any of them; the timing stage stops on a negative
slack in any, and `make check-mode-timing` runs the same timing on a
final database. Both `make signoff` runs exited 0, with the antenna measure on the GDS,
the TopMetal2 wide-line check and the SRAM diode check passing inside
them, and each whole run ended SIGNOFF OPEN on the routing:top_layer
'tool:' row alone (28 passed), with hold and setup met in every mode at
every corner. So neither part is signed off, because of the tool row.
The section 'Final layouts (runs 65 and 66)'
gives each figure once, and runs/sfb_chip_run65.png and
runs/sfb_chip_150_run66.png show the two layouts. No ECO or metal-change
script or patch was written for these layouts, so none stays in the tree
unneeded.

The records in runs/ keep the figures of the earlier layouts: runs 59 and
60 (runs/059_replay_timer_layout.rst) and runs 61 to 64
(runs/061_antenna_diodes.rst) laid out the current RTL, which stands at
commit 366f3bd, before the ECO timed every mode. The sections 'Clock tree
revision builds' and 'Defect revision builds' keep the figures of runs 47
to 54, which describe the RTL before 366f3bd.

**Release 2.1 is in progress on this branch and is not released.** It
recovers the clock power of registers that do not load, in one RTL
revision for both parts (doc/plan.rst, section 12, DR-23 to DR-27 in
doc/design_review.rst). The release builds of runs 45 and 46
(runs/045_release_2_1.rst) ran both parts at commit e2e5a08, each in a
clean clone from an empty build folder: the 133 MHz part closed, and the
grade missed one sign-off item (clock pin slew on two pins) and the 80%
current density target (80.7%), so no release commit was made.

Closed:

- Release 2.0's power by group, clock sinks by unit, bank load rates and
  the cause of the grade's density hotspot (run 34,
  runs/034_power_baseline.rst): the clock network and the registers' clock
  pins were 94.9 of the 151.4 mW BIST load at 133 MHz, and the grade's
  south VSS feed lay 8.43 um beside its strap.
- The clock-gated RTL, frozen for both parts at 4272240 (plan 12.6, run
  35): 12 datapath gates that shut while the datapath alone is held in
  reset, 399 bank gates in place of load multiplexers, 90.8% of clk_core
  registers behind a gate. The bench passes 17 of 17 at both parts;
  assertions keep the gates shut while the datapath is held, each seen to
  fire on a broken copy; the route table write during BIST (DR-24, `make
  route-bist`) fails with the table below the datapath gate (`make
  route-bist-fault`); the clock gate check of DR-23 and DR-26
  (scripts/check_clock_gates.tcl) passes on both layouts and fails on both
  faults.
- The grid fix at the supply pads' feeds (plan 12.4), the 62-step core at
  133 MHz and the 63-step core at the grade (plan 12.5), power goals of
  128.7 mW and 142.9 mW in each part's configuration, and power_em.py
  judging both loads' maps at 1.25 times the peak against 80% of the
  allowance.
- The clock tree through the gates and its closure (plan 12.7, runs 36 to
  44): gates cloned at the leaves, each driving its registers through one
  buffer, balanced within each clock at the clock tree stage, again on
  global route parasitics and in each ECO round; the trunk drawn at full
  width by the route stage, so the trunk stage leaves the timing stage's
  database unchanged.
- **Run 45, the 133 MHz part at e2e5a08.** `make signoff THREADS=8`
  exited 0, and its whole run ended SIGNOFF OPEN on the routing:top_layer
  tool row alone (28 passed), so the part is not signed off. No release
  run was made, since 4679565 changes its clock tree. Setup +0.126 ns and hold +0.022 ns over func,
  shift and bist at three corners, electrical 28 of 28, crossings 16 of 16,
  clocks 27 of 27, drc 3 of 3, lvs 24 of 24. Utilization 52.86% (square),
  clk_core insertion 2.793 / 1.892 / 1.371 ns and skew 0.496 / 0.392 /
  0.315 ns at slow / typical / fast, the trunk at full width; scan shift,
  four-state, memory BIST with its fault and the clock gate check pass.
  Power: BIST 102.83 mW (release 2.0: 151.43 mW, -32.1%;
  goal 128.7 mW), traffic 84.14 mW. power_em.py passes: Metal1 at
  worst 49.7% / 70.0% of the allowance on the BIST / traffic
  maps (release 2.0: 74.7% / 77.0%), drop at most 0.73%.
- Run 46, the grade at e2e5a08, passed every sign-off check but clocks and
  the top_layer tool row: setup +0.171 ns, hold +0.008 ns (shift, fast),
  electrical 28 of 28, drc 3 of 3, lvs 24 of 24, goals 4 of 4,
  utilization 51.76% of the 63-step core. Power: BIST 118.77 mW (release
  2.0: 168.16 mW, -29.4%; goal 142.9 mW), traffic 96.58 mW (-19.4%).
  Its worst Metal1 density at 1.25 times the peak fell from release 2.0's
  98.2% and 98.9% to 80.7% and 76.9% of the allowance on the BIST and
  traffic maps, drop at most 0.84%; but 80.7% is over the 80% target (see
  below).

Open for release 2.1, with run 46's figures (the grade's clock pin slew and
current density were answered on later layouts, as the sections below give):

- **The grade's clock pin slew** (run 46): 213.68 ps at the typical
  corner against 150 ps on the two registers behind one datapath gate
  clone, a pair on either side of the retry buffer SRAM (y 990 and
  1,142 um). The clone stands at one register, since the pair's mean lies
  on the macro, and its `sg13g2_buf_2` drives the wire round the macro;
  in run 44 a `sg13g2_buf_4` drove the same pair within the limit. A gate
  placed off a macro now keeps the `sg13g2_buf_4` whatever its loads
  (4679565). Built in run 48, a `sg13g2_buf_4` behind another such pair
  gave 222.03 ps, so the miss stands (see 'Defect revision builds').
- **The grade's current density** (run 46, power_em.py): 80.7% of the
  allowance on the BIST map at 1.25 times the peak, over the 80% target,
  on the Metal1 VDD rail at (891.71, 1107.54) um; the traffic map reads
  76.9%. The two rows that share that rail, between x 700 and 1,000 um,
  hold twelve `sg13g2_buf_16` of the upper clk_core tree and of the
  rxbuf3 SRAM's port trees, six `sg13g2_buf_8` (four gate feeds, two
  wire buffers) and two SRAM port gates, beside the rxbuf3 macro. Not
  mended; run 48 reads 89.2% on the traffic map at the same row (see
  'Defect revision builds').
- Release 2.1 itself: both parts built at one commit from empty build
  folders, both `make signoff` runs exiting 0, and both release runs.

signoff/pending holds the three routing:top_layer 'tool:' rows and the row
unit_link_loop_error_rate_30, a row of the
project's own under a key without a colon (signoff refuses a row of the
form NAME:CHECK that names no check of its configuration), which holds
the link loopback unit run that misses its cycle bound at 366f3bd. Each
row gives its run, its figure and what has been done about it.

The figures in this release 2.1 list come from runs 45 and 46 at commit
e2e5a08 (design inputs of c86d023). runs/sfb_chip_2_1_run45.png and
runs/sfb_chip_150_2_1_run46.png show their final layouts; the pictures
in this file show release 2.0's.

Releases 1.2 (commit 4b8a121) and 2.0 (commit 6d2a2a1) stay buildable from
their commits: `git worktree add ../sfb_chip-2.0 6d2a2a1`, then `make
signoff THREADS=8` and `make signoff GRADE=150 THREADS=6` in that folder
(release 1.2: the 133 MHz part only). Each judges the 133 MHz part by
signoff/sfb_chip_trunk_eco.toml, as released. Releases 1.0 (94a9898) and
1.1 (624b5c0) build the same way; their lock check fails, because the
locked limits gained signoff/sfb_chip_150.limits.toml after them, and
copying that file into the worktree mends it.

The specification is in doc/: doc/plan.rst (design, floorplan, clocking and
budgets), doc/interface.rst (pins, formats, protocol, resets and registers),
doc/link_protocol.rst (link protocol rules and the Murphi models' cases),
doc/design_review.rst and doc/integration.rst (notes for the chip and board
team, hand-off views). The run table and run records are in runs/, the bench
notes in tb/README.rst.

## Final layouts (runs 65 and 66)

Both parts were built at 39fbfae, each in a clean clone from an empty
build folder under /var/cache, by `make signoff THREADS=6` and `make
signoff GRADE=150 THREADS=6` to the ECO, and at 99dd4d8 from the timing
stage on, judged by signoff/sfb_chip.toml and signoff/sfb_chip_150.toml
(runs/065_mode_hold.rst). 99dd4d8 changes only the timing stage, which
now repairs setup only on a miss, and a Makefile comment, so the earlier
stages' databases are what 99dd4d8 builds. The commits after 99dd4d8
change only the documents, the run records and signoff/pending's
reasons. The table gives each run's figures.

| Target | Limit | 133 MHz, run 65 | Grade, run 66 |
|---|---|---|---|
| make signoff | exit 0 | exit 0 | exit 0 |
| Whole sign-off run | SIGNOFF PASS | OPEN on the top_layer tool row alone, 28 passed | OPEN on the top_layer tool row alone, 28 passed |
| Bench, coverage of lines and branches | all pass, 90% | 17 of 17, 99.41% and 98.66% | 17 of 17, 99.42% and 98.65% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Gate-level bench, equivalence, crossings | all pass | 24 of 24, 6 of 6, 18 of 18 | 24 of 24, 6 of 6, 18 of 18 |
| Placed cells, utilization | 52% +/- 1, square | 48,597; 52.47% | 48,665; 52.58% |
| Setup, every mode and corner | 0 | +0.257 ns (func and bist, slow) | +0.038 ns (func and bist, slow) |
| Hold, every mode and corner | 0 | +0.057 ns (fast) | +0.046 ns (fast) |
| Sign-off slack items | all pass | 60 of 60 | 60 of 60 |
| make check-mode-timing on the final database | pass | pass, hold +0.0571 ns, setup +0.2569 ns | pass, hold +0.0460 ns, setup +0.0385 ns |
| Clock pin slew at typical, port skew | 150 ps; per port | 122.02 ps, 27 of 27 | 105.67 ps, 27 of 27 |
| clk_core insertion, slow / typ / fast | under 3.5 ns | 2.720 / 1.778 / 1.292 ns | 2.602 / 1.683 / 1.182 ns |
| clk_core skew, slow / typ / fast | under 0.6 ns | 0.501 / 0.344 / 0.304 ns | 0.472 / 0.300 / 0.224 ns |
| Routed signal layers (check_routed_layers.tcl) | Metal1 to Metal5 | pass, 46,409 nets | pass, 46,522 nets |
| Peak power (BIST load) | 128.7 mW (133), 142.9 mW (grade) | 99.57 mW | 109.98 mW |
| Traffic load | | 80.94 mW | 87.15 mW |
| Static IR drop at 1.25 x peak, both maps | under 2% | 0.68% | 0.76% |
| Current density at 1.25 x peak, BIST / traffic map | at most 80% of the allowance | 57.1% / 55.2% | 49.7% / 64.6% |
| DRC with seal ring, fill and the kit's extra rules | clean | 3 of 3 | 3 of 3 |
| LVS | clean | 24 of 24 | 24 of 24 |
| Antenna rule on the GDS, by joining metal (antenna_gds.sh) | 200, up to 220 may stand | pass; 3 ratios at 200.0 | pass; 2 ratios at 200.3 |
| TopMetal2 wide-line space TM2.bR (drc_recommended.sh) | 5.0 um | pass | pass |
| Diode on every SRAM pin's net (check_block_diodes.tcl) | every pin | pass, 2,101 diodes; 466 pins with the nearest diode over 20 um away, at most 237.5 um | pass, 2,047 diodes; 545 pins over 20 um, at most 138.6 um |
| Memory BIST with forced fault, scan shift, four-state, views | pass | pass | pass |

Every check in the table but check-mode-timing ran inside `make signoff`;
check-mode-timing was run on each final database after it.

## Clock tree revision builds (runs 52 to 54)

Runs 52 and 53 built both parts at commit 43cdf42, and run 54 the grade at
974a7fd, each in a clean clone from an empty build folder: `make signoff
THREADS=8` (run 52) and `make signoff GRADE=150 THREADS=6` (runs 53 and
54), judged by signoff/sfb_chip.toml and signoff/sfb_chip_150.toml
(runs/051_clock_tree_channels.rst). Run 54's sign-off run was made at
9e9c5e1, whose only change from 974a7fd is signoff/pending. The RTL and
the bench are those of runs 47 and 48's last bench (7021acb).

| Target | Limit | 133 MHz, run 52 | Grade, 63 steps, run 53 | Grade, 62 steps, run 54 |
|---|---|---|---|---|
| make signoff | exit 0 | exit 0 | exit 2 | not ended when this landed |
| Whole sign-off run | SIGNOFF PASS | OPEN on the top_layer tool row alone, 28 passed | FAIL: routing (3 Metal2 shorts at the clk_core pad), drc (stopped), and two pending rows to remove | not ended: 22 checks had passed by 06:29 and routing was open on the top_layer tool row alone; ir, gatesim, mutants, rtl and drc were still running |
| Bench, coverage of lines and branches | all pass, 90% | 17 of 17, 99.41% and 98.80% | 17 of 17, 99.42% and 98.80% | 17 of 17, coverage 3 of 3 items (the figures come with the run's end) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | not ended |
| Gate-level bench, equivalence, crossings | all pass | 24 of 24, 6 of 6, 18 of 18 | 24 of 24, 6 of 6, 18 of 18 | gatesim not ended, 6 of 6, 18 of 18 |
| Placed cells, utilization | 52% +/- 1, square | 46,541; 52.13% of 62 steps | 46,389; **50.54%** of 63 steps | 46,982; 52.34% of 62 steps |
| Setup, every mode and corner | 0 | +0.159 ns | +0.024 ns | +0.158 ns |
| Hold, every mode and corner | 0 | +0.038 ns (shift, fast) | +0.022 ns (fast) | +0.043 ns (shift, fast) |
| Clock pin slew at typical, port skew | 150 ps; per port | 107.47 ps, 27 of 27 | 119.99 ps, 27 of 27 and the slew pending row to remove | 116.46 ps, 27 of 27 |
| clk_core insertion, slow / typ / fast | under 3.5 ns | 2.592 / 1.669 / 1.157 ns | 2.456 / 1.604 / 1.127 ns | 2.637 / 1.702 / 1.175 ns |
| clk_core skew, slow / typ / fast | under 0.6 ns | 0.509 / 0.317 / 0.222 ns | 0.475 / 0.314 / 0.228 ns | 0.479 / 0.304 / 0.207 ns |
| Routed signal layers (make signoff) | Metal1 to Metal5 | pass, 46,113 nets | pass, 46,147 nets | pass, 46,639 nets |
| Peak power (BIST load) | 128.7 mW (133), 142.9 mW (grade) | 98.93 mW (run 47: 107.18) | 108.48 mW (run 48: 125.41) | 109.75 mW (sum of the power check's instances) |
| Traffic load | | 79.82 mW (run 47: 88.12) | 87.87 mW (run 48: 104.91) | 88.69 mW |
| Static IR drop at 1.25 x peak, both maps | under 2% | 0.65% | 0.72% | traffic run's ir passed; BIST run's ir not ended |
| Current density at 1.25 x peak, BIST / traffic map | at most 80% of the allowance | 48.4% / 50.6% | 43.7% / 48.9% | not judged (power_em runs after the whole run) |
| DRC with seal ring, fill and the kit's extra rules | clean | 3 of 3 | not judged (stopped) | not ended |
| LVS | clean | 24 of 24 | 24 of 24 | 24 of 24 |
| Memory BIST with forced fault, scan shift, four-state, views | pass | pass | pass | pass |

Closed by these runs:

- **The 133 MHz part's utilization** (run 47: 53.48%): 52.13% in run 52,
  with shared tie cells and about 70 balance delay cells at the clock tree
  stage in place of about 3,000. The sfb_chip_utilization row is gone
  from signoff/pending.
- **The grade's hold** (run 48: -0.009 ns): +0.022 ns in run 53. The ECO
  balances the clock again after its first round only while the spread
  exceeds 0.55 ns, and run 53's ECO ended after two repairing rounds.
  Run 52 used all five of its repairing rounds; with the old four, two
  hold misses would have been left. The pending row is gone.
- **The grade's clock pin slew** (run 48: 222.03 ps): 119.99 ps in run 53,
  since no gate now drives registers on both sides of a macro. The
  pending row is gone.
- **The grade's current density** (run 48: 89.2% on the traffic map):
  48.9% in run 53 and 50.6% at 133 MHz in run 52, with large clock buffers
  kept off each other's rails and about 17 mW less clock network power.
  The grade's final layout (run 54) is not yet judged for it (see below).

Open:

- **Run 54, the grade on the 62-step core, is judged only in part.** Its
  whole run had passed 22 checks and was open only on the top_layer tool
  row when this landed, and every own check that had run passed
  (utilization 52.34%, clock tree, clock gates, routed layers, views,
  scan shift, four-state, memory BIST with its fault). Its IR drop on the
  BIST load, gate-level bench, mutants, rtl and DRC had not ended, and
  power_em.py, which runs after the whole run, had not run, so the
  grade's current density on this layout is not judged (runs 52 and 53
  read at most 50.6% on the same grid and 48.9% at the grade). The
  grade is not signed off. The sfb_chip_150_current_density row stays in
  signoff/pending until power_em.py has judged this layout.
- The top_layer 'tool:' rows stay (signoff 1.6d counts the bond pads on
  TopMetal2 as routing); scripts/check_routed_layers.tcl passes in `make
  signoff` on runs 52 and 53 and fails on its fault case.
- Run 53's three Metal2 shorts between the trunk's first net and the
  `clk_core` pad on the 63-step core were not traced; the 62-step layouts
  (runs 52 and 54) do not have them.
- No release run was made, and release 2.1 is not released.

## Defect revision builds (runs 47 and 48)

Both parts at commit 85e1ad9, each in a clean clone from an empty build
folder, side by side: `make signoff THREADS=8` (run 47) and `make signoff
GRADE=150 THREADS=6` (run 48), judged by signoff/sfb_chip.toml and
signoff/sfb_chip_150.toml (runs/047_link_defects.rst). The bench of the
whole runs is bf3379e's: the tests of the five defects were merged after
the builds started, and were run on the same RTL and on both runs'
netlists (last column). Both `make signoff` runs exited 2.

| Target | Limit | 133 MHz, run 47 | Grade, run 48 | New bench, 7021acb |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | OPEN on the top_layer tool row alone, 28 passed | **FAIL on slack and clocks** (26 passed; routing open on the tool row) | |
| Bench | all pass | 17 of 17 | 17 of 17 | 17 of 17 at both grades |
| Coverage of lines and branches | 90% | 98.99% and 98.21% | 99.01% and 98.19% | 99.41% and 98.80% (133 MHz), 99.42% and 98.80% (grade) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 18 of 20 at both grades |
| Gate-level bench | all pass | 24 of 24 | 24 of 24 | 24 of 24 on each run's netlists |
| Equivalence, rtl | pass | 6 of 6, 6 of 6 | 6 of 6, 6 of 6 | |
| Crossings | every scheme | 18 of 18 | 18 of 18 | |
| Routed cells, utilization | 52% +/- 1, square | 52,523; **53.48%** of 62 steps | 54,806; 52.53% of 63 steps | |
| Setup, every mode and corner | 0 | +0.241 ns | +0.082 ns | |
| Hold, every mode and corner | 0 | +0.049 ns (fast) | **-0.009 ns on 2 endpoints (shift, fast)** | |
| Slew, capacitance and fanout | Liberty and SDC limits | 28 of 28 | 28 of 28 | |
| Clock pin slew, port skew | 150 ps; per port | 27 of 27 | **24 of 27: 222.03 ps on 2 pins** | |
| clk_core insertion, slow / typ / fast | under 3.5 ns | 3.030 / 1.937 / 1.325 ns | 3.204 / 2.052 / 1.483 ns | |
| clk_core skew, slow / typ / fast | under 0.6 ns | 0.487 / 0.299 / 0.199 ns | 0.511 / 0.321 / 0.292 ns | |
| Routed signal layers | Metal1 to Metal5 | pass (by hand, 26f2f73) | pass (by hand, 26f2f73) | |
| Peak power (BIST load) | 128.7 mW (133), 142.9 mW (grade) | 107.18 mW (run 45: 102.83) | 125.41 mW (run 46: 118.77) | |
| Traffic load | | 88.12 mW (run 45: 84.14) | 104.91 mW (run 46: 96.58) | |
| Static IR drop at 1.25 x peak, both maps | under 2% | 0.99% | 0.84% | |
| Current density at 1.25 x peak, BIST / traffic map | at most 80% of the allowance | 64.4% / 77.8% | 68.2% / **89.2%** | |
| DRC with seal ring, fill and the kit's extra rules | clean | 3 of 3 | 3 of 3 | |
| LVS | clean | 24 of 24 | 24 of 24 | |
| Memory BIST with forced fault, scan shift, four-state | pass | pass | pass | |
| Hand-off views at three corners | within 1 ps | pass | pass | |

Closed by this revision:

- The five defects: a release in the acknowledge timer's last cycle no
  longer replays a stale retry slot as a new frame (link protocol 3.1),
  FCTs no longer starve a queued EDF at a short `FCT_INTERVAL` (link
  protocol 4), a link restart in mid-packet ends the open packet with EEP
  at the receiver and drops its rest at the sender (interface
  specification 7.4, link protocol 5.2 and 5.3), a SpaceWire link enters
  Run only once it has sent its own FCT (interface specification 4.2), and
  the core datapath reset reaches lane_tx_cdc's `clk_tx` side through a
  synchronizer, which drains the FIFO, so lane_tx sees its inputs change
  on `clk_tx` alone (interface specification 8.1). Each has a test that
  fails on bf3379e's RTL and passes now, at both grades; the reset
  crossing's is the lane unit test `tb_tx_fetch`.
- The reset crossing entry names only what it covers, and two synchroniser
  entries cover the new crossings (crossings 18 of 18 in both runs).
- The routed signal layers are checked on each part's final database in
  `make signoff` (scripts/check_routed_layers.tcl with its fault case).
  Its first version failed in both runs on the 62 port nets, whose pad and
  bond pad join without a wire; mended in 26f2f73 and run by hand on both
  final databases, where it passes and fails with the fault.
- The flow comment on `bist_en`'s case value states that it changes no
  timed path.
- Specification gaps closed in the interface specification (4.1, 4.3,
  4.4, 6.3, 6.4, 9.2), the link protocol (2.2 and its case 10) and plan
  8.12.

Open after these runs, each answered in runs 52 to 54 (section 'Clock tree
revision builds'):

- **The 133 MHz part's utilization**, 53.48% against the band's 53.0%
  edge. The revision adds 0.2 points and the clock tree stage's balance
  delayed 3,079 leaves against 2,324 in run 45. Tie cells now share a cell
  within 30 um (f2234bf): on run 47's grid database this leaves 1,174 of
  3,866 ties and takes the clock tree stage from 52.8% to 52.3% and the
  route stage from 53.1% to 52.5%, and the ECO ended at 52.9% (run 49),
  a small margin.
- **The grade's hold**, -0.009 ns on the write pointer's path into
  lane_tx_cdc's `clk_tx` synchronizer in shift at the fast corner. The
  ECO's last repairing round delayed 341 clock leaves that a 0.048 ns
  later latest sink had pushed past its window, and the round after it,
  which only times, found a hold miss that nothing repaired. Not mended.
- **The grade's clock pin slew**, 222.03 ps at typical on two registers
  that one gate clone drives round the retry buffer SRAM through a
  `sg13g2_buf_4`, as in run 46 through a `sg13g2_buf_2`. A clock tree
  stage that halves every group of registers whose mean place lies on a
  macro was tried on both parts' placements (run 50): no gate was left
  placed off a macro at 133 MHz and one single-register gate at the
  grade, whose utilization fell from 51.5% to 51.1%, but at 133 MHz the
  stage's balance went the other way (latest clk_core sink 3.473 ns
  against 3.322 ns, 818 leaves still delayed in its last round against
  21, and 53.5% against 52.8%), so the change was not committed. Not
  mended.
- **The grade's current density** (power_em.py): 89.2% of the allowance
  on the traffic map at 1.25 times the peak, over the 80% target, on the
  Metal1 VDD rail at (1013.17, 1107.54) um, the row among the upper
  clk_core buffers where run 46 read 80.7% on the BIST map; the BIST map
  reads 68.2%. The traffic load rose from 96.58 to 104.91 mW, the clock
  network's power on the BIST load from 48.00 to 54.55 mW, and the ECO
  added 1,200 balance delay cells; the rise was not traced further. Not
  mended.
- **The 133 MHz tie sharing trial** (run 49) met its ECO at +0.179 ns
  with no hold miss and 52.9%, 0.1 point inside the band, so the next
  build needs more area back or less balance delay.

Weaknesses of this revision:

- The receive buffer keeps the last word of a frame without an end
  marker until the next frame of its VC arrives or the link restarts, so
  that EEP can still ride on it. Those four bytes reach the SpaceWire port
  late, and that slot grants no credit meanwhile; a sender that never
  continues the packet and never restarts holds them for good. The bench
  shows no loss of throughput (spw_data_pct 95.05 and 95.16).
- lane_tx_cdc's drain on a core datapath reset assumes the reset outlasts
  the `clk_tx` side's synchronizer and drain, about 11 `clk_tx` cycles
  against at least 32 `clk_core` cycles. This is reasoned, not tested with
  a stopped or slow `clk_tx`.
- The test of the acknowledge timer's last cycle sweeps the ACK's delay
  over 40 steps; a trial of 150 steps hit the cycle in 10% (133 MHz) and
  15% (grade) of them, so a change of the chip's timing could move the
  window off the sweep.
- The bench's twelve runs take 90 to 130 s together, against sign-off's
  40 s note, which slows gatesim and mutants.
- The bench's case 10 takes either outcome of the spliced frame and does
  not hold port 0's read-out until the next frame's data has arrived, as
  the link protocol's case 10 now says.

## Release 2.1 builds (runs 45 and 46)

Both parts at commit e2e5a08 (design inputs of c86d023), each in a clean
clone from an empty build folder: `make signoff THREADS=8` (run 45) and
`make signoff GRADE=150 THREADS=6` (run 46), judged by signoff/sfb_chip.toml
and signoff/sfb_chip_150.toml, func, shift and bist at the slow, typical
and fast corners (runs/045_release_2_1.rst). Release 2.0's figures are in
the tables below this one.

| Target | Limit | 133 MHz, run 45 | Grade, run 46 | Check |
|---|---|---|---|---|
| `make signoff` | exit 0 | exit 0 | exit 2 (clocks and power_em failed) | make |
| Whole sign-off run | SIGNOFF PASS | OPEN on the top_layer tool row alone, 28 passed | **FAIL on clocks** (27 passed; routing open on the tool row) | signoff run |
| Bench | all pass | 17 of 17 | 17 of 17 | signoff bench |
| Coverage of lines and branches | 90% | 99.39% and 98.75% | 99.40% and 98.74% | signoff coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | signoff mutants |
| Gate-level bench, equivalence, rtl | pass | 24 of 24, 6 of 6, 6 of 6 | 24 of 24, 6 of 6, 6 of 6 | signoff gatesim, equiv, rtl |
| Routed cells, utilization | 52%, square | 50,343; 52.86% of 62 steps | 52,335; 51.76% of 63 steps | signoff size; utilization.tcl |
| Setup, every mode and corner | 0 | +0.126 ns | +0.171 ns | signoff slack |
| Hold, every mode and corner | 0 | +0.022 ns (shift, fast) | +0.008 ns (shift, fast) | signoff slack |
| Slew, capacitance and fanout | Liberty and SDC limits | 28 of 28 | 28 of 28 | signoff electrical |
| Clock pin slew, port skew | 150 ps; per port | 27 of 27; worst pin 114.5 ps | **24 of 27: 213.68 ps on 2 pins** | signoff clocks |
| Crossings | every scheme | 16 of 16 | 16 of 16 | signoff crossings |
| clk_core insertion, slow / typ / fast | under 3.5 ns | 2.793 / 1.892 / 1.371 ns | 3.021 / 1.964 / 1.362 ns | clock_tree.tcl |
| clk_core skew, slow / typ / fast | under 0.6 ns | 0.496 / 0.392 / 0.315 ns | 0.505 / 0.341 / 0.243 ns | clock_tree.tcl |
| clk_core trunk at 2x minimum width | every piece | 19 of 19 | 17 of 17 | clock_tree.tcl |
| Gates on any clock path, macro clocks behind a datapath or bank gate | at most 1; none | pass | pass | check_clock_gates.tcl |
| Peak power (BIST load) | 128.7 mW (133), 142.9 mW (grade) | 102.83 mW (-32.1%) | 118.77 mW (-29.4%) | signoff power, goals |
| Traffic load | | 84.14 mW (-23.1%) | 96.58 mW (-19.4%) | signoff power |
| Static IR drop at 1.25 x peak, both maps | under 2% | 0.73% | 0.84% | power_em.py |
| Current density at 1.25 x peak, BIST / traffic map | at most 80% of the allowance | 49.7% / 70.0% | **80.7%** / 76.9% | power_em.py |
| DRC with seal ring, fill and the kit's extra rules | clean | 3 of 3 | 3 of 3 | signoff drc |
| LVS | clean | 24 of 24 | 24 of 24 | signoff lvs |
| Memory BIST with forced fault, scan shift, four-state | pass | pass | pass | bist_gatesim.sh, scan_shift.sh, xprop_sim.sh |
| Hand-off views at three corners | within 1 ps | pass | pass | check-views |

## Targets and results

Every figure below is from run 32, release 2.0's 133 MHz part (design
inputs of commit 86c3aa2): the whole run of the trunk ECO's configuration in
`make signoff` (func, shift and bist at the slow, typical and fast
corners), its traffic power run and its own checks. runs/signoff.csv,
which each whole run's record rewrites, now holds run 52's figures for
the 133 MHz part and run 53's for the grade (63-step core). Its
layout is release 1.2's (run 24) byte for byte, and every figure but
coverage equals run 24's. Coverage, from the bench as it stands since the
grade's runs were added to it, reaches two more lines and one more branch
than in run 24 (1,638 of 1,648 lines, 643 of 651 branches).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 17 of 17 items pass | signoff bench |
| lane_clocks_per_word (burst) | at most 4 | 4 | signoff goals |
| spw_data_pct (lowest port and direction) | at least 90 | 95.05 | signoff goals |
| ACK latency at the pins | under 500 ns | 213 ns | bench figure |
| Replay latency at the pins | under 500 ns | 216.6 ns | bench figure |
| Coverage of lines and branches | 90% | 99.39% and 98.77% | signoff coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| Gate-level bench, synthesized and final netlist, BIST included | all pass | 24 of 24 | signoff gatesim |
| Equivalence, final to synthesized netlist | proved | proved | signoff equiv |
| Routed cells | about 50,000 (plan 8.1) | 53,348 | signoff size |
| Utilization (cells and macros over core) | 52%, square | 52.79%, square | utilization.tcl |
| Core and die | 52% routed | 1,874.88 um core, 2,600.64 um die | plan 8.1 |
| Router violations | 0 | 0 | signoff routing |
| Setup, every mode and corner | 0 | +0.183 ns | signoff slack |
| Hold, every mode and corner | 0 | +0.050 ns | signoff slack |
| Slew, capacitance and fanout | Liberty and SDC limits | 28 of 28 items pass | signoff electrical |
| Routing: opens, shorts, rules | none | none; top_layer open (tool row) | signoff routing |
| clk_core insertion delay, slow / typ / fast | under 3.5 ns | 2.499 / 1.619 / 1.120 ns | clock_tree.tcl |
| clk_core skew, slow / typ / fast | under 0.6 ns | 0.472 / 0.312 / 0.215 ns | clock_tree.tcl |
| clk_core trunk at 2x minimum width | every piece | 19 of 19 at every corner | clock_tree.tcl |
| Peak power (higher of the two loads) | | 151.4 mW, BIST on all nine macros (49.70 to 88.24 us of its run); traffic under replay 109.4 mW | signoff power |
| Static IR drop at the peak load | under 1.6% (2% at 1.25 x peak) | 0.74% VDD, 0.80% VSS at the BIST load; 0.92% and 1.00% at 1.25 times it | signoff ir; power_em.py at 1.25 times |
| Supply current density at 1.25 x peak | under 60% of the LEF DC limit | 74.7% of the 60% allowance at worst, which is 44.8% of the LEF limit (Metal1 VSS, 0.448 mA/um against 1 mA/um, beside the south VSS pad) | power_em.py |
| Memory BIST, nine macros, final netlist | all pass; a forced fault caught | March C- passes on all nine; a stuck bit on u_rxbuf2 raises bist_fail | bist_gatesim.sh |
| Scan shift through all six chains | pass | pass | scan_shift.sh |
| No output unknown after reset (four-state) | pass | pass | xprop_sim.sh |
| DRC of the GDS with seal ring and fill | clean | clean, 3 of 3 items | signoff drc |
| LVS | clean | clean, 24 of 24 items | signoff lvs |
| Hand-off Liberty against flat timing, three corners | every arc within 1 ps | 63 setup, 20 hold, 56 clock-to-output figures a corner, within 0.001 ns | check_views_lib.tcl |
| Trunk ECO against the timing stage's database: ports, netlist, clock tree, placement, base layers, pins, pin order, outline, TopMetal1, TopMetal2, TopVia1, TopVia2 | unchanged | 12 of 12 items unchanged | signoff frozen |
| Trunk ECO: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 1 | 0, 0, 0, 0; 1 | signoff goals |
| Trunk ECO's GDS against the start's, layers below the metal stack and frozen metal layers with fill and texts | no difference | 20 and 10 layers equal by XOR | check_base_layers.py |

## 150 MHz speed grade

![Routed layout of the grade](runs/sfb_chip_150_routed.png)

sfb_chip_150 is the same chip with clk_core at 150 MHz (6.666 ns), so that
the divider of 3 gives SpaceWire 50 Mbit/s in both directions. It keeps the
pads, their order and slots, the macros, the modes, the lane clocks and
every port budget, and its scan_out pads are 16 mA pads. Its locked limits
are signoff/sfb_chip_150.limits.toml, its configuration
signoff/sfb_chip_150.toml and its design description
designs/sfb_chip_150.json, which sets the core period by the define
SFB_CORE_PERIOD_PS (6666). `make <target> GRADE=150` builds it in
build/sfb_chip_150, and its release build is `make signoff GRADE=150
THREADS=6`. The grade's RTL is frozen at 24bf03c (doc/plan.rst, section
10.4). It is released in release 2.0 and not signed off. Every figure below
is from run 33, release 2.0's build of the grade (design inputs of commit
86c3aa2, runs/032_release_2_0.rst): the whole run of
signoff/sfb_chip_150.toml in `make signoff GRADE=150 THREADS=6`, its
traffic power run and its own checks. Its route, ECO, timing and final
databases are run 31's byte for byte, and the rounds of closure that led
to them are in runs/029_grade_150_closure.rst (runs 29 to 31).

| Item | State | Figure |
|---|---|---|
| RTL changes for the grade | closed | registered one-hot read source select in link_tx, assertion seen to fail on a wrong select (run 28); 16 mA scan_out pads; without the define the RTL is release 1.2's (rtl check 6 of 6 on run 24's layout, and run 32 rebuilt that layout byte for byte) |
| Bench, coverage, mutants | closed | 17 of 17; 99.40% of lines, 98.76% of branches; mutants 29 of 30 and 19 of 20 |
| lane_clocks_per_word, spw_data_pct | closed | 4 (at most 4), 95.16 (at least 90) |
| Size and outline | closed | 54,017 cells routed and repaired; core 63 steps (1,905.12 um), die 2,630.88 um, at the die_area_um2 goal (6,921,530 um2); utilization 51.32%, square (62 steps would give 53.0%, run 30) |
| Setup and hold, func, shift and bist, three corners | closed | slack 60 of 60 items; setup +0.107 ns, hold +0.066 ns |
| Word select that missed in the trials | closed | +2.373 ns on run 30's timing stage, against -0.169 ns in run 27 (runs/029_grade_150_closure.rst) |
| Static scan_out bound | closed | +1.843 ns with 16 mA pads on run 30's timing stage, against +0.168 ns after chance repair in run 27 |
| Slew, capacitance and fanout | closed | 28 of 28 |
| Routing: opens, shorts, rules | open (tool row) | no open, short or rule violation; the four Metal2 shorts of run 30 at the clk_core pad's pin are gone with the route stage's keep-out; open only under the top_layer tool row |
| DRC with seal ring and fill | closed | 3 of 3 items with the kit's extra rules |
| LVS | closed | 24 of 24 |
| Peak power, the higher of the two loads | measured | BIST on all nine macros 168.2 mW; traffic under replay at 50 Mbit/s 119.8 mW |
| Static IR drop at 1.25 times peak | closed | 1.05% VDD, 1.18% VSS, limit 2% (power_em.py) |
| Supply current density at 1.25 times peak | closed | 98.2% of the 60% allowance at worst, 58.9% of the LEF limit (Metal1 VSS beside the south VSS pad, power_em.py) |
| Each core supply pad's current | measured | 162.6 mA a net at 1.25 times peak, south pads 28.9% and 27.8% of their nets (doc/integration.rst, section 12) |
| Equivalence, rtl, gate-level bench | closed | equiv 6 of 6, rtl 6 of 6 (8,850 of 8,850 next states), gatesim 24 of 24 |
| clk_core insertion and skew, slow / typ / fast | closed | 2.511 / 1.622 / 1.122 ns and 0.488 / 0.313 / 0.214 ns |
| clk_core trunk at twice minimum width | closed | 17 of 17 pieces at every corner, drawn by the clock tree stage; the trunk stage leaves the database unchanged (8_final.odb equals 8_timed.odb) |
| Memory BIST at 6.666 ns on the final netlist | closed | March C- passes on all nine macros; a stuck bit on u_rxbuf2 raises bist_fail |
| Scan shift, four-state reset | closed | six chains shift; no output unknown after reset |
| Hand-off views | closed | LEF, Liberty at three corners with the clk_tx to tx_clk_fwd arcs, SDC of each mode, all passing check-views |
| Release build at one commit | closed | `make signoff GRADE=150 THREADS=6` exited 0 at 86c3aa2 beside the 133 MHz part's; whole run SIGNOFF OPEN on the tool row alone; release run SIGNOFF FAIL on the same row alone (29 passed) |

## Building and testing

Tools: the installed `signoff` command, which is the project's sign-off,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, rumur
(apt package), Python 3, and the IHP SG13G2 kit in $PDK_ROOT.

The test command is `make ci`. It runs scripts/check_core_period.py,
`signoff run signoff/sfb_chip.toml --only
lock,design,bench,mutants,coverage`, the same run of the 150 MHz grade, the
route table simulation of DR-24 and its fault case, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan
check and the clock gate check with their fault cases. `.ci/run` installs what it
needs and calls it. On a clean clone of commit 5a68f1f under `env -i`
with an empty HOME and THREADS=8 it passed in 35 minutes (2,093 s). The
commits after 5a68f1f change only README.md,
runs/ and signoff/pending's reasons (`signoff lock` passes).

Every flow and check target builds the 133 MHz part by default. With
`GRADE=150` it builds the 150 MHz grade from designs/sfb_chip_150.json in
build/sfb_chip_150 and judges it with signoff/sfb_chip_150.toml (for example
`make place GRADE=150`, or `make signoff GRADE=150`). At the head both
parts' clock tree stages draw the trunk at full width, so the trunk stage
is to change nothing, each part is judged by its own configuration
(signoff refuses a frozen start equal to the final layout), and `make
signoff` holds 8_final.odb equal to 8_timed.odb in both parts. The trunk
ECO configuration (signoff/sfb_chip_trunk_eco.toml, flow/sfb_chip/trunk.py)
and the base layer check stay in the tree for the layouts of releases 1.1
to 2.0, outside `make signoff` and CI. They run at those releases' commits
(6d2a2a1 for release 2.0), since the head's crossing entries name
lane_tx_cdc cells that those layouts lack.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make eco`, `make timing`, `make trunk`, `make gds` | the flow to each stage, one database a stage under build/sfb_chip; `timing` is the last setup repair after the ECO, and `trunk` (also `make final`) the trunk's pin accesses drawn on its database |
| `make views` | hand-off views: GDS, Liberty per corner, netlist, SPEF, LEF, and each mode's SDC written from the final database |
| `make signoff` | every stage to GDS and views, then the whole sign-off run (the configuration's workload, about two hours) beside the traffic load's power and IR and the own scripts, then power_em.py on both loads' maps |
| `make check-clock-gates`, `make check-clock-gates-faults` | the clock gate check on one stage's database (CLOCK_GATE_STAGE, 8_final by default), and its two fault cases |
| `make route-bist`, `make route-bist-fault` | the route table write during BIST (DR-24) on the RTL, and on a copy with the table below the datapath gate, which must fail |
| `make check-views` | the LEF against the GDS and the netlist, each corner's Liberty against the flat timing, and each mode's hand-off SDC against its mode file at the slow and fast corners, one session each |
| `make check-base-layers` | the final GDS against a GDS of the timing stage's database, streamed and filled the same way, on every layer below the metal stack and on the trunk ECO's frozen metal layers |
| `make check-mode-timing` | the flow's own timing of a routed database (MODE_TIMING_ODB, build/sfb_chip/8_final.odb unless given) in func, shift and bist at the slow, typical and fast corners, one session each, as the ECO and the timing stage time it; it fails on any negative slack, as on run 63's final database (shift, fast: -0.0081 ns), and sign-off judges slack itself, so it is outside `make signoff` and CI |
| `make pictures` | the layout pictures in runs/ |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make vectors` | checks the committed test vectors against the reference model |

The project's own scripts in scripts/ cover what the sign-off command does
not measure: clock insertion, skew, arrival by region and trunk width at
each corner (clock_tree.tcl), current density, IR drop at 1.25 times peak
and each core supply pad's share of current (power_em.py), utilization
(utilization.tcl), a four-state reset simulation (xprop_sim.sh), a scan
shift simulation through every chain (scan_shift.sh) and the memory BIST of
each macro on the final netlist, with and without a forced fault
(bist_gatesim.sh), the routed signal layers of the final database
(check_routed_layers.tcl, with its fault case), the hand-off views' LEF and Liberty against the GDS
and the flat timing (check_views_lef.py, check_views_lib.tcl), and the
GDS layers that the frozen check does not read (check_base_layers.py). The
frozen check reads the databases, while fill.py draws the fill into the GDS
after the stream, so the fill of every layer below the metal stack and of
the frozen metal layers, and the GDS texts, are compared by that script.
scripts/selftest.sh shows each of them failing on a bad input; `make signoff`
runs it too. The unit benches under tb/unit (each `run.sh`, outside CI)
test the lane, the link layer, the VC buffers, the SpaceWire port and
switch, and the SPI target, registers and BIST controller alone.

## State

The lists below are release 2.0's. Release 2.1's closed and open items are
at the top of this file, and its weaknesses so far are these:

- The datapath gates open on the edge that releases the datapath reset, not
  a cycle ahead of it, because the switch and the link layer keep their
  ports and see no earlier sign of a release. The first edge after the
  release, the first one that the datapath's registers use, reaches them
  (plan section 12.2), and the locked bench's reset and BIST runs pass.
- The tree builder left one clone gate off its tree at 133 MHz and three
  at the grade. The stage hangs each on the nearest leaf gate's net, and
  the cause was not found.
- The route table survivors 29 and 97 are answered by an assertion only,
  since the locked bench routes a few addresses; the route table
  simulation runs at 133 MHz with one write time in the BIST window.
- The revision has 121 more flip-flops than release 2.0 in three receive
  frame buffers, whose cause in synthesis was not traced.
- The 133 MHz part's utilization (section 'Final layouts') lies inside
  the 52% +/- 1 point band with little room; its die goal is the 62-step
  die, so it cannot grow.
- The smaller gate buffers widened clk_core's skew at the typical and
  fast corners at 133 MHz: 0.392 and 0.315 ns in run 45 against 0.317 and
  0.261 ns in run 42 (limit 0.6 ns).
- A diode sits on the net of every SRAM input and every load of an SRAM
  output, but the legalizer and the ECO's buffers leave the nearest diode
  over 20 um from some pins (count and greatest distance in the section
  'Final layouts'). The antenna measure on the GDS passes with them. That
  measure is a copy of the kit's deck with a diode or driver counted only
  from the metal that joins it, lets a ratio up to 220 stand against the
  kit's 200, and takes about 30 minutes a layout.
- The kit's own TM2.bR rule reports nothing on two 10 um TopMetal2 lines
  3 um apart, so drc_recommended.sh measures it with its own deck
  (scripts/tm2_wide_space.drc). The kit's other recommended rules (Pad.fR,
  MIM.gR, npn13G2.bR) are not measured.
- The bench reads `CRC_ERRORS` against the partner's count, but where a
  symbol is no code word or a frame runs over 64 words the documents leave
  the count open, and the bench then allows a range (tb/README.rst,
  section 2).
- The clock tree stage's balance puts in about 70 delay cells (run 51),
  since the leaf gates beside the macros hang on the channel trees; the
  route stage and the ECO's first round then add about 100 more on their
  parasitics. The gates on the channel trees are clocked about 0.4 ns
  earlier than on the far branch, so their clock gate checks have that
  much less time: the grade's clock tree stage read -0.944 ns on them
  against run 48's -0.649 ns before the route stage and the ECO repaired
  them (run 51).
- About 20 of some 920 large clock buffers still share a rail with another
  within 30.24 um, where no free row lay within six (run 51).
- The grade's setup slack on the 63-step core was +0.024 ns (run 53).
- The grade's setup slack in run 66 is +0.038 ns at the slow corner (func
  and bist), on the retry timer's paths; the timing stage no longer
  repairs a setup margin that is met, since its repair lost 0.106 ns there
  at 39fbfae (runs/065_mode_hold.rst, section 3).
- Link loopback unit run `+seed=2 +error_rate=30` (tb/unit/link/run.sh)
  fails at 366f3bd: with about one word in fifteen dropped or corrupted,
  its last word arrives after 404,999 cycles against its bound of 400,000
  (233,999 at afa9821), because every replay is now sent whole behind a
  corrupted first frame. It stays in as a miss; the unit runs are outside
  CI and sign-off. signoff/pending holds its row.
- The latency run's replay checks under a short `ACK_TIMEOUT` cover one
  unacknowledged frame, after a lost ACK and after a NACK. A replay of
  several frames and a new frame cut between two timer replays are not
  reached, and the time from the loss to the first replay is bounded only
  through the count of one or two replays. The NACK comes from the
  partner refusing an intact frame, not from a CRC-16 error on the lane,
  and that the NACK's own replay arrived whole is shown through the
  refused copy accepted once with no replay cut. The partner's store of
  accepted frames holds one frame a sequence number, so a replay watch
  that spanned more than 16 new frames would take a new frame for a
  replay of its namesake from 16 numbers before. Each of the bench's
  two replay watches spans five new frames.
- The ECO's crossing rule puts its two delay gates ahead of every register
  with another domain's register in its fan-in, both ways, though only the
  lane side's capture registers missed hold in shift (run 39); erx_word and
  the core's synchronizers take 0.9 ns of cells too, which their hold in
  shift, launched from the later lane clocks, should not need (reasoned,
  not measured).
- In the ECO's first round one group of leaves came about 0.1 ns earlier
  (run 39: the transmit buffers' read capture registers); the next round
  delayed them again, and the cause was not traced.

Closed:

- Specification, interface, link protocol, design review table and
  integration notes; the Murphi models; the reference model and its vectors.
- Full RTL at STAGE_DEPTH 8, frozen at bcea780; the bench of twelve runs,
  coverage and mutants (29 of 30, and 19 of 20 in control logic, with the bist run sticking a read data bit of one macro). The two survivors are named in
  tb/README.rst with the reason each has no test.
- Constraints for func, shift and bist; crossings (603, each with its
  scheme) and structure.
- The flow from synthesis to GDS with scan (six chains, two lockup latches),
  the clk_core trunk, clock trees with their own branches in the channels
  beside the macro stacks, SRAM clock gates balanced by timing, no overflow,
  no router or antenna violation, an ECO and a last timing stage on the
  extracted routed database, the trunk stage, fill, seal ring and hand-off
  views (`make views`, doc/integration.rst, section 10).
- The clk_core trunk at twice the minimum width from the pad to the first
  branch, 19 of 19 pieces (1 piece narrow in release 1.0), by a metal-only
  ECO; skew 0.472 ns at slow with sign-off's 1.12 times capacitance,
  insertion 2.499 ns.
- Setup, hold, slew, parasitics, DRC, LVS, gate-level simulation,
  equivalence, power and IR drop of both peak loads on the release layout
  (runs 24 and 32); scan shift, four-state and memory BIST simulation of its
  final netlist; utilization.
- Release 2.0 at one commit (86c3aa2), each part from an empty build folder
  in a clean clone: `make signoff THREADS=8` and `make signoff GRADE=150
  THREADS=6` both exited 0, the 133 MHz part's layout and views came out as
  release 1.2's, and both whole runs ended SIGNOFF OPEN on the tool row
  alone (runs 32 and 33, runs/032_release_2_0.rst).
- The ECO's report parser stops on a line whose check state is damaged, as
  on any line it cannot read (runs/022_release_1_1.rst, section 7).
- The trunk ECO in its own configuration, whose frozen check and targets
  pass in the whole run (12 of 12 items, one net rerouted), with the GDS's
  fill and texts compared by check_base_layers.py.
- Current density at 1.25 times peak, at worst 74.7% of the 60% allowance,
  which is 44.8% of the LEF limit (a Metal1 rail among clustered clock
  buffers had reached 110.2% of the allowance on run 16's tree).
- The hand-off views: the LEF matches the GDS and the netlist, each corner's
  Liberty matches the flat timing within 1 ps with the clk_tx to tx_clk_fwd
  arcs, and the views' netlist is the final netlist byte for byte.
- Every pending row is true at the release commit.
- The 150 MHz grade's specification, RTL (frozen at 24bf03c), bench,
  coverage and mutants at both grades, configuration, constraints, CI, and
  its whole flow, with every sign-off check passing in run 33 but routing,
  which is open only under its tool row (section above).
- The hand-off SDCs written from the final database and checked against
  the mode files; the core period check in CI; power_em.py's shared-database
  selftest cases.

Open (signoff/pending lists each with its figure):

- routing:top_layer, a 'tool:' row for sfb_chip, sfb_chip_trunk_eco and
  sfb_chip_150. The command counts a padded chip's bond pads on TopMetal2 as
  ports above the top routing layer. scripts/check_routed_layers.tcl
  stands in, on each part's final routed database in `make signoff`: on
  runs 65 and 66 it finds every routed signal shape and via on Metal5 or
  below, and it fails with a net redrawn on TopMetal1. It has not been run
  on the layouts of releases 1.1 to 2.0, so their routed layers are
  unchecked. Tried again with signoff 1.6d in runs 65 and 66, with the same
  result (62 bond pads on TopMetal2). So neither part is signed off, and each release run fails on
  this row.

Weaknesses listed: the flow's fast-corner figures for the tx_sym ports mix
corners on the generated clock and are left to sign-off; the bench's macro
fault is on port B's read data of one macro only. The Liberty models leave
out the derates and hold only late clock-to-output figures; the integrator
applies them as doc/integration.rst, section 10.4, says. The views remove
the writer's opposite-edge tables of tx_clk_fwd by editing the Liberty text
(flow/sfb_chip/forwarded_model.tcl), and stop if they do not find exactly
four. check-views times no model under a top. The trunk stage handles a
narrow piece only in a pin access that climbs to Metal5 from an upright
Metal1 finger, and stops on any other. The 133 MHz trunk ECO's frozen layer
list names the layers that the trunk stage leaves alone, so the stage's
changes on Metal1 to Metal5 and Via1 to Via4 are bounded by the
nets_rerouted target alone, which counts nets and not shapes. The grade has
no frozen check at all, since its trunk stage changes nothing; a change
there would fail `make signoff GRADE=150` at its cmp of the two databases.
check-views holds each hand-off SDC to its mode file by slack, clocks and
case values, so a design rule limit (set_max_fanout) or an exception that
moves no endpoint's worst slack is not compared. Each SPEF view carries the
date of its build, so SPEF views of the same layout differ in that line. No
mutant lies in the grade's new read source select, which only its assertion
and the bench's data checks test. The survivors 19 and 104 have no test,
and the bench, held in the locked limits, cannot gain one. At the grade the
supply current density at 1.25 times peak is 98.2% of its allowance, a
margin of under 2%. The grade's Metal2
keep-out is written for a clk_core pad on the north side and stops the
route stage on any other.

Each core supply pad's current and share of its net at 1.25 times the BIST
load of the 133 MHz part (145.2 mA a net; power_em.py in run 32, the same
as the mended script on run 24's reports):

| Pad | VDD | VSS |
|---|---|---|
| south | 41.0 mA, 28.2% | 42.8 mA, 29.5% |
| west | 32.3 mA, 22.3% | 32.3 mA, 22.3% |
| east | 31.5 mA, 21.7% | 27.8 mA, 19.2% |
| north 1 | 23.1 mA, 15.9% | 23.0 mA, 15.8% |
| north 0 | 17.3 mA, 11.9% | 19.2 mA, 13.3% |
