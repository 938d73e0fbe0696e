=========================================================
Runs 14 to 16: flow timing that matches sign-off
=========================================================

Run 14 is ``make gds THREADS=8`` at commit 114157f in a fresh build folder,
followed by the whole ``signoff run signoff/sfb_chip.toml --record -j 8``
on its result. Run 15 is the same at commit b1ca7c2, with the fixes that
run 14 called for. Run 16 reruns only the ECO and GDS stages on run 15's
routed database, at commit dc2d2da.

1 Cause of the last misses
==========================

Run 13 left setup -0.058 ns on two retry timer paths, hold -0.018 ns on one
SRAM BIST address pin and 18 SRAM input pins over slew. The flow's ECO had
timed the same routed database at +0.35 ns on the retry timer paths and had
seen neither the hold miss nor most of the slews. Two causes were found.

The platform's RC script sets each via layer with ``set_layer_rc -via`` to
2 ohm (TopVia1 0.4, TopVia2 0.22), and OpenROAD writes that value into the
technology layers of the database. The kit's technology LEF gives 20 ohm a
cut (TopVia1 4, TopVia2 2.2), and sign-off's extraction sets those values
back before it extracts. The flow's SPEF was therefore made with a tenth of
the via resistance. A database read in the flow now takes each cut layer's
resistance from the technology LEF, for the estimates as well as for
extraction; the two extractions then agree.

The flow timed the functional mode alone, where ``bist_en`` is held at 0.
The BIST command nets to the SRAMs are then partly constant, so neither
hold repair nor electrical repair worked on them, while sign-off judges the
same pins in the bist mode and, since the BIST controller's registers are
not constant, in func and shift too. The flow now leaves ``bist_en`` free,
which times func and bist together; a hand-off view still loads func alone.

2 Run 14
========

With the kit's via resistance the ECO found the routed design at
-1.605 ns on the extracted parasitics, against +0.127 ns in the route
stage's own session, on the same link_tx word-select nets as in run 10::

    before the ECO: setup -1.605 ns, hold -2.463 ns
    u_core.u_link_layer.u_link_tx.arrive_word[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.10   10.70   -1.60 (VIOLATED)

(The hold figure is the flow's tx_sym port figure; see section 4.) The ECO
put 96 buffers beside slow drivers, 25 buffers ahead of SRAM inputs over
0.45 ns and 4 delay cells ahead of hold misses. Sign-off then found no setup
or hold miss at any cell pin, so the setup and hold rows of the pending list
had nothing under them. It found three new faults:

=====================================  ==================================================
Item                                   Figure and cause
=====================================  ==================================================
output_hold tx_sym[2], typ and fast    -0.057 and -0.163 ns: both delay cells ahead of
                                       the pad were gone, removed as buffers by the
                                       route stage's timing repair
routing opens, lvs opens, parasitics   clk_core_trunk3 in two pieces after the ECO's
                                       detailed route; two Min_Area markers on Metal5
                                       at its loose ends
electrical, slow corner                test_mode's input pad drives 1.557 ns (limit 1.2);
                                       u_rxbuf1 A_DIN[11] 0.650 ns and A_BIST_MEN
                                       0.638 ns (limit 0.595) after the ECO's reroute
=====================================  ==================================================

The delay cells had been marked with ``set_dont_touch`` under the name
given to ``insert_buffer``, which appends a number to it, so the mark never
reached them; in run 12 one cell of tx_sym[0] was lost the same way, with
hold still met. They are now marked in the database itself. The ECO now
runs in rounds: each extracts the routed result, reads its SPEF at both
corners, and repairs slow drivers (input pads included), SRAM inputs over
0.45 ns, hold misses and setup, and routes again every net that extraction
reaches only in part. It ends when a round finds nothing, and fails if a
net is still open after three.

The floorplan of run 14 puts a row between the members of each SRAM pair.
The deck's reports then hold no M2.b and no NW.b1 marker (4,138 and 16 in
run 13). The drc check failed only on two M5.d (minimum Metal5 area)
markers at the loose ends of the open trunk net::

    fail rule/M5.d: 2 of 'Min. Metal5 area (um2) = 0.144' at (1264.80, 1630.44) in sfb_chip,
    (928.32, 1630.44) in sfb_chip

Run 14's verdict was ``SIGNOFF FAIL``: 23 checks passed; routing, drc, lvs
and parasitics failed on the open trunk net, slack on tx_sym[2]'s output
hold and on the setup and hold rows of the pending list, under which
nothing failed any more; electrical stayed open on the three slews above.
Peak power at the BIST load was 151.7 mW.

clk_core skew, measured by the project's script on the route stage's
SPEF, came to 0.588 ns with the seven registers that the tree builder had
hung on branch buffers given a leaf of their own (they were 0.1 ns ahead of
every leaf in run 12).

3 Run 15
========

The ECO took three rounds::

    round 0: setup -1.600 ns, 0 open nets, 99 slow drivers, 46 slow SRAM inputs, 3 hold misses
    round 1: setup 0.375 ns, 1 open nets, 3 slow drivers, 3 slow SRAM inputs, 4 hold misses
    round 2: setup 0.365 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses

The open net of round 1 was clk_core_trunk3 again, broken by round 0's
detailed route near the trunk buffer and routed whole in round 1. The tx_sym
delay cells were all kept (26 of 26 after the tree, against 25 in runs 12
and 14). The first ECO run stopped at its own final gate, which took the
route stage's repair buffers ahead of tx_sym[0] and tx_sym[2] for a lost
delay cell; the gate now allows a buffer or inverter in the chain, and the
stage was run again with the same result.

The whole sign-off run was stopped once its routing check had failed,
with DRC still running; the checks that had ended gave:

===========  =======  ===================================================
Check        Verdict  Figure
===========  =======  ===================================================
electrical   pass     28 of 28 items, no pin over slew in any mode
parasitics   pass     every loaded net annotated
slack        fail     setup -0.054 ns at slow in func and bist, 3 endpoints
                      (u_rxbuf3.running into u_rxbuf0.desc); hold met at
                      every pin and port in every mode and corner
routing      fail     8,629 Min_Area markers on Metal2, 859 on Metal3, 225
                      on Metal4, 10 Metal2 spacing markers; top_layer
lvs          pass     24 of 24 items; the trunk net is whole again
===========  =======  ===================================================

The other 22 checks that ended passed, among them gatesim, equiv, rtl,
power and ir; the traffic load gave 109.8 mW.

Both failures came from the ECO rounds. Sign-off reads the slow corner's
SPEF with a capacitance unit of 1.12 pF and the fast corner's with 0.88 pF
(the kit's rules being nominal), while the flow read the nominal file at
both corners, so the flow's +0.365 ns was -0.054 ns at sign-off. And
extraction drops the router's patch wires from the database in memory; the
route stage extracts after it saves, but the ECO rounds extracted in the
same session and went on to save, so every patch outside the rerouted nets
was lost. The ECO now extracts each round in a separate run on the saved
database, and reads the slow and fast copies of the SPEF with the same
capacitance units as sign-off. The hand-off SPEFs are scaled the same way.

4 Run 16
========

With corner capacitance in the flow, the ECO started from -2.400 ns on the
route of run 15 and took four rounds::

    round 0: setup -2.400 ns, 0 open nets, 169 slow drivers, 56 slow SRAM inputs, 6 hold misses
    round 1: setup 0.327 ns, 1 open nets, 1 slow drivers, 0 slow SRAM inputs, 6 hold misses
    round 2: setup 0.109 ns, 0 open nets, 2 slow drivers, 1 slow SRAM inputs, 4 hold misses
    round 3: setup 0.113 ns, 0 open nets, 0 slow drivers, 0 slow SRAM inputs, 0 hold misses

It added 172 buffers beside slow drivers (one beside test_mode's pad), 57
ahead of SRAM inputs and 16 delay cells ahead of hold misses; the trunk net
was broken by round 0's route once more and routed whole in round 1.
``signoff run --only parasitics,slack,electrical,routing,antenna,clocks,
placement,grid,macros,corners`` and ``--only lvs`` judged the result:

==============  =======  ===================================================
Check           Verdict  Figure
==============  =======  ===================================================
slack           pass     60 of 60 items; setup +0.113 ns, hold +0.060 ns
electrical      pass     28 of 28 items
parasitics      pass     every loaded net annotated
routing         open     top_layer only, the 'tool:' row
antenna         pass
clocks          pass     27 of 27 items
placement,      pass
grid, macros,
corners
lvs             pass     24 of 24 items
==============  =======  ===================================================

The flow's last setup figure, +0.113 ns, is sign-off's to the picosecond.
The project's scripts on run 16: scan shift and four-state simulation pass,
utilization 52.78%, clk_core insertion 2.836 ns, skew 0.643 ns (limit 0.6)
and one trunk piece of 2.52 um at minimum width (Metal2, at the driver pin
of the third trunk buffer's input net), all with the hand-off SPEF that now
carries the slow corner's 1.12 times capacitance. At run 15's route the
skew read 0.598 ns with nominal capacitance. DRC, power, IR and the
netlist checks were not run on run 16, and neither was the whole run.

4 Known differences between flow and sign-off
=============================================

With both corners loaded in one session, OpenSTA gives tx_clk_fwd at the
fast corner the slow corner's source latency, so the flow reports tx_sym
output hold at about -2 ns where sign-off, one corner at a time, measures
the real figure. The flow's hold repair therefore stops on those ports
with RSZ-0064, and the ECO leaves ports to the tx_sym delay cells.
