# sfb_chip: SpaceFibre-to-SpaceWire bridge router

sfb_chip carries the traffic of four SpaceWire links (2 to 44 Mbit/s) onto one
SpaceFibre lane of 10-bit symbols at 100 MHz to an external SerDes. Packets are
routed by logical address onto four virtual channels, framed with sequence
numbers and CRCs, kept for replay until acknowledged, scrambled and 8B/10B
coded. It is built in IHP SG13G2 with a 133 MHz core clock, nine SRAM macros and
an 80-pad ring, for a 15-year mission at 125 C junction.

![Routed layout](runs/sfb_chip_routed.png)

The specification is in doc/: doc/plan.rst (design, floorplan, clocking and
budgets), doc/interface.rst (pins, formats, protocol, resets and registers),
doc/link_protocol.rst (link protocol rules and the Murphi models' cases),
doc/design_review.rst and doc/integration.rst. The run table and run records
are in runs/.

**The design is not signed off.** The whole sign-off run of run 13 (every
check, func, shift and bist at all three corners, on run 12's layout) ended
`SIGNOFF OPEN`: 26 checks pass, DRC and LVS among them, and slack,
electrical and routing fail only under the rows of signoff/pending, which
are listed under "Open" below. Its figures are in runs/signoff.csv.

The RTL is frozen at commit bcea780 (doc/plan.rst, section 8.1). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

The table gives each target against the latest measurement. The layout
figures come from run 12 (runs/runs.rst): `make gds THREADS=8` at commit
f708161, the whole `signoff run signoff/sfb_chip.toml` on its result (run
13, at 77b2d4f) and the project's scripts. The bench figures (throughput and latencies) come from
`signoff run --only design,bench` on the same RTL and bench at 710e014.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 17 of 17 items pass | signoff bench |
| lane_clocks_per_word (burst) | at most 4 | 4 | signoff goals |
| spw_data_pct (lowest port and direction) | at least 90 | 95.05 | signoff goals |
| ACK latency at the pins | under 500 ns | 213 ns | bench figure |
| Replay latency at the pins | under 500 ns | 216.6 ns | bench figure |
| Coverage of lines and branches | 90% | 98.97% and 98.16% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | pass | signoff mutants |
| Gate-level bench, synthesized and final netlist, BIST included | all pass | 24 of 24 | signoff gatesim |
| Equivalence, final to synthesized netlist | proved | proved | signoff equiv |
| Routed cells | about 33,000 planned | 53,166 (planned size corrected, plan 8.1) | flow |
| Utilization (cells and macros over core) | 52%, square | 52.70%, square | utilization.tcl |
| Core and die | 52% routed | 1,874.88 um core, 2,600.64 um die | plan 8.1 |
| Global route overflow, router violations | 0 | 0 and 0 | flow |
| Setup, slow corner, func and bist | 0 | -0.058 ns, 2 endpoints (miss) | signoff slack |
| Hold, every corner and mode | 0 | -0.018 ns, 1 SRAM BIST pin at fast (miss) | signoff slack |
| Slew and capacitance | Liberty limits | 18 SRAM input pins over slew (miss) | signoff electrical |
| clk_core insertion delay, slow corner | under 3.5 ns | 2.669 ns | clock_tree.tcl |
| clk_core skew, slow corner | under 0.6 ns | 0.626 ns (miss) | clock_tree.tcl |
| clk_core trunk at 2x minimum width | every segment | 16 of 16 segments | clock_tree.tcl |
| Peak power (higher of the two loads) | | 151.8 mW, BIST on all nine macros; traffic under replay 109.6 mW | signoff power |
| Static IR drop at the peak load | under 1.6% (2% at 1.25 x peak) | 0.77% VDD, 0.79% VSS at the BIST load | signoff ir |
| Supply current density at 1.25 x peak | under 60% of the LEF DC limit | 81.8% of it, Metal1 beside the south VSS feed | power_em.py |
| Scan shift through all six chains | pass | pass, chains of 1,414 to 1,415 | scan_shift.sh |
| No output unknown after reset (four-state) | pass | pass | xprop_sim.sh |
| DRC of the GDS with seal ring and fill | clean | clean in run 13 (922 markers where bond pads meet their I/O cells, inside the kit's black boxes, not counted; the deck also lists M2.b and NW.b1 markers where back-to-back SRAMs abut, see runs/013_whole_signoff_verdict.rst) | signoff drc |
| LVS | clean | clean | signoff lvs |

## Building and testing

Tools: the installed `signoff` command, which is the project's sign-off,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, rumur
(apt package), Python 3, and the IHP SG13G2 kit in $PDK_ROOT.

The test command is `make ci`. It runs `signoff run signoff/sfb_chip.toml
--only lock,design,bench,mutants,coverage`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
check with its fault cases. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make gds` | the flow to each stage, one database a stage under build/sfb_chip |
| `make views` | hand-off views: GDS, Liberty per corner, netlist, SPEF, SDC, LEF |
| `make signoff` | every stage from a clean checkout, the whole sign-off run (BIST load), the traffic load's power and IR, and the project's own scripts |
| `make pictures` | the layout pictures in runs/ |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make vectors` | checks the committed test vectors against the reference model |

The project's own scripts in scripts/ cover what the sign-off command does
not measure: clock insertion, skew and trunk width (clock_tree.tcl), current
density and each core supply pad's share of current (power_em.py),
utilization (utilization.tcl), a four-state reset simulation (xprop_sim.sh)
and a scan shift simulation through every chain (scan_shift.sh).
scripts/selftest.sh shows each of them failing on a bad input; `make
signoff` runs it too.

## State

Closed:

- Specification, interface, link protocol, design review table and
  integration notes; the Murphi models; the reference model and its vectors.
- Full RTL at STAGE_DEPTH 8, frozen at bcea780 after the transmit descriptor
  register; the bench of twelve runs, coverage (in CI) and mutants.
- Constraints for func, shift and bist, with output budgets stated against
  the clk_core pin; crossings (603, each with its scheme) and structure.
- The flow from synthesis to GDS with scan (six chains, two lockup latches,
  none ending on a synchronizer or an unreset register), the clk_core trunk
  at twice minimum width, SRAM clock gates balanced by timing, no overflow,
  no router or antenna violation, fill, seal ring and hand-off views.
- Gate-level simulation of the final netlist, memory BIST on all nine macros
  included; equivalence; power of both peak loads and IR drop; the grid fed
  at the ten core supply pads; scan shift and four-state simulation on the
  final netlist; utilization.

Open (signoff/pending lists each with its figure):

- Setup: two retry timer paths miss by 0.058 ns at the slow corner.
- Hold: one BIST address pin of u_txbuf0 misses by 0.018 ns at the fast
  corner.
- Slew: 18 SRAM input pins at the slow corner and 10 at typical, on the BIST
  command nets that reach all nine macros and on a few data inputs (worst
  1.108 ns against the macro's 0.595 ns).
- clk_core skew: 0.626 ns against 0.6; the latest registers lie below and
  west of the receive buffer stack, where the tree reaches them round the
  macros.
- routing:top_layer, a 'tool:' row: the command counts the kit's bond pad
  pins on TopMetal2 as signal wiring above Metal5, at the 62 bond pad
  places. The floorplan check in CI (scripts/check_floorplan.tcl), which
  holds the router to Metal2 to Metal5 for signals, stands in.
- The deck's M2.b and NW.b1 markers where the back-to-back SRAMs abut
  (runs/013_whole_signoff_verdict.rst), which the drc check does not count:
  the pair members now stand a row apart in the flow.

Each core supply pad's share of the peak current at 1.25 times the BIST load
(145.6 mA a net, from power_em.py on run 12):

| Pad | VDD | VSS |
|---|---|---|
| south | 27.9% | 29.2% |
| west | 22.1% | 22.0% |
| east | 21.9% | 19.4% |
| north 1 | 16.1% | 16.1% |
| north 0 | 11.9% | 13.3% |
