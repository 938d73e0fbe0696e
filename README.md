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

**The design is not signed off.** Run 13, the whole sign-off run on run
12's layout (func, shift and bist at all three corners), ended `SIGNOFF
OPEN`: 26 checks pass, DRC and LVS among them, and slack, electrical and
routing fail only under their pending rows. Runs 14 to 16 then made the
flow's timing agree with sign-off's and cleared the setup, hold and slew
misses. Run 14's whole run ended `SIGNOFF FAIL` on faults of its own ECO,
since mended, and its figures are the ones in runs/signoff.csv, written by
`signoff run --record`. Run 16, the latest layout, has been judged by the
timing, electrical, routing and LVS checks only (section "State").

The RTL is frozen at commit bcea780 (doc/plan.rst, section 8.1). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

The table gives each target against the latest measurement, with the run
that made it (runs/runs.rst). Run 16 is `make gds THREADS=8` at commit
dc2d2da, rerunning the ECO and GDS stages on run 15's route, judged by
`signoff run --only` for the checks named; run 14 is the whole sign-off run
at 114157f and run 13 the whole run at 77b2d4f on run 12's layout (`make
gds` at f708161). The bench figures come from the bench and design checks,
whose RTL and bench are unchanged since 710e014.

| Target | Limit | Measured | Run | Check |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 17 of 17 items pass | 14 | signoff bench |
| lane_clocks_per_word (burst) | at most 4 | 4 | 14 | signoff goals |
| spw_data_pct (lowest port and direction) | at least 90 | 95.05 | 14 | signoff goals |
| ACK latency at the pins | under 500 ns | 213 ns | 14 | bench figure |
| Replay latency at the pins | under 500 ns | 216.6 ns | 14 | bench figure |
| Coverage of lines and branches | 90% | 98.97% and 98.16% | 14 | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | pass | 14 | signoff mutants |
| Gate-level bench, synthesized and final netlist, BIST included | all pass | 24 of 24 | 14 | signoff gatesim |
| Equivalence, final to synthesized netlist | proved | proved | 14 | signoff equiv |
| Routed cells | about 33,000 planned | 53,357 (planned size corrected, plan 8.1) | 16 | flow |
| Utilization (cells and macros over core) | 52%, square | 52.78%, square | 16 | utilization.tcl |
| Core and die | 52% routed | 1,874.88 um core, 2,600.64 um die | 16 | plan 8.1 |
| Global route overflow, router violations | 0 | 0 and 0 | 16 | flow |
| Setup, every mode and corner | 0 | +0.113 ns | 16 | signoff slack |
| Hold, every mode and corner | 0 | +0.060 ns | 16 | signoff slack |
| Slew, capacitance and fanout | Liberty and SDC limits | 28 of 28 items pass | 16 | signoff electrical |
| Routing: opens, shorts, rules | none | none; top_layer open (tool row) | 16 | signoff routing |
| clk_core insertion delay, slow corner | under 3.5 ns | 2.836 ns | 16 | clock_tree.tcl |
| clk_core skew, slow corner | under 0.6 ns | 0.643 ns (miss) | 16 | clock_tree.tcl |
| clk_core trunk at 2x minimum width | every segment | 18 of 19 segments (miss) | 16 | clock_tree.tcl |
| Peak power (higher of the two loads) | | 151.7 mW, BIST on all nine macros; traffic under replay 109.8 mW | 14, 15 | signoff power |
| Static IR drop at the peak load | under 1.6% (2% at 1.25 x peak) | 0.76% VDD, 0.82% VSS at the BIST load | 14 | signoff ir |
| Supply current density at 1.25 x peak | under 60% of the LEF DC limit | 81.8% of it, Metal1 beside the south VSS feed | 12 | power_em.py |
| Scan shift through all six chains | pass | pass | 16 | scan_shift.sh |
| No output unknown after reset (four-state) | pass | pass | 16 | xprop_sim.sh |
| DRC of the GDS with seal ring and fill | clean | clean in run 13; run 14 only two M5.d markers at its open trunk net, since mended; not run on run 16 | 13, 14 | signoff drc |
| LVS | clean | clean, 24 of 24 items | 16 | signoff lvs |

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
  none ending on a synchronizer or an unreset register), the clk_core trunk,
  SRAM clock gates balanced by timing, no overflow, no router or antenna
  violation, fill, seal ring and hand-off views. The flow times func and
  bist together with the kit's via resistance and sign-off's corner
  capacitance, so its ECO's last figure equals sign-off's (run 16: +0.113
  ns in both).
- The whole sign-off run, recorded (run 13, `SIGNOFF OPEN`), and on the
  latest layout setup, hold, slew, parasitics, routing and antennas clean
  (run 16).
- The SRAM pair members stand a row apart, which removed the deck's 4,138
  M2.b and 16 NW.b1 markers at their abutment (run 14).
- Gate-level simulation of the final netlist, memory BIST on all nine macros
  included; equivalence; power of both peak loads and IR drop; the grid fed
  at the ten core supply pads; scan shift and four-state simulation on the
  final netlist; utilization.

Open (signoff/pending lists each with its figure):

- routing:top_layer, a 'tool:' row: the command counts the kit's bond pad
  pins on TopMetal2 as signal wiring above Metal5, at the 62 bond pad
  places. The floorplan check in CI (scripts/check_floorplan.tcl), which
  holds the router to Metal2 to Metal5 for signals, stands in.
- clk_core skew: 0.643 ns against 0.6 at the slow corner with sign-off's
  1.12 times capacitance (run 16); the latest registers lie beside the
  receive buffer stack.
- clk_core trunk: one Metal2 piece of 2.52 um at minimum width where the
  router reaches the third trunk buffer's input net from its driver pin
  (run 16); the own script judges pin stubs of at most 2 um only.
- Run 16 has not been through the whole sign-off run: DRC, power and IR,
  gatesim and the netlist checks were not run on it, and power_em.py's
  current density and pad shares come from run 12.
- The ECO's report parsers stop the stage on a line they cannot read, and
  its open-net and tx_sym gates stop it on a fault; only the tx_sym gate
  has been seen to fail (run 15), the parsers not yet on a bad report.

Each core supply pad's share of the peak current at 1.25 times the BIST load
(145.6 mA a net, from power_em.py on run 12, not yet repeated):

| Pad | VDD | VSS |
|---|---|---|
| south | 27.9% | 29.2% |
| west | 22.1% | 22.0% |
| east | 21.9% | 19.4% |
| north 1 | 16.1% | 16.1% |
| north 0 | 11.9% | 13.3% |
