========================================
Run 12: the whole sign-off of the layout
========================================

Run 12 is ``make gds THREADS=8`` at commit f708161, which reran only the ECO
and GDS stages on run 10's routed database, followed by ``signoff run
signoff/sfb_chip.toml --record -j 11`` (every check, all three modes at all
three corners), a second power and IR run at the traffic load, the hand-off
views and the project's own scripts. The DRC deck run, about 100 minutes on
this die, had not ended when this record was written, so the run's verdict
and runs/signoff.csv are not in. On run 10's layout, which differs only by
the ECO, the same check passed: the 922 markers where the bond pads meet
their I/O cells lie inside the kit's black boxes and are not counted. The
deck's own report there also lists 4,138 Metal2 spacing (M2.b) and 16 NWell
(NW.b1) markers on the lines where the back-to-back SRAMs abut; the check
did not count them, and it names the SRAMs as black boxes. A gap of a row
between the pair members would remove them, and is the next floorplan
change.

1 Sign-off
==========

The table gives every check's verdict.

===========  ==========  ==============================================================
Check        Verdict     Figure or cause
===========  ==========  ==============================================================
lock         pass
design       pass
bench        pass        17 of 17 items
coverage     pass        98.97% of lines, 98.16% of branches
mutants      pass        three survivors named in the report
gatesim      pass        24 of 24, synthesized and final netlist, BIST run included
size         pass        45,483 synthesized cells
equiv        pass        compared with scan_en = 0
rtl          pass
structure    pass        the two lockup latches listed
crossings    pass        603 crossings, each with its scheme
placement    pass
macros       pass
grid         fail        IOVDD and IOVSS had no feed point; passes since in a run of
                         its own (``--only grid``) with their north pads as sources
routing      fail        top_layer only, a 'tool:' row
antenna      pass
power        pass        151.8 mW at the BIST load (49.7 to 88.2 us of its run)
ir           pass        0.77% on VDD, 0.79% on VSS
corners      pass
parasitics   pass
slack        fail        setup -0.058 ns (2 endpoints), hold -0.018 ns (1 endpoint)
clocks       pass
electrical   open        18 SRAM input pins over slew at slow, 10 at typical
sdc          pass
constrained  pass
exceptions   pass
lvs          pass
drc          not ended     the deck run had not ended when this record was written
===========  ==========  ==============================================================

The run read the pending list of run 4, whose rows for fixed items no longer
fail. The command fails each such row, so structure, crossings, antenna,
clocks, sdc and lvs show as failed in its output, each with every other item
passed, and the verdict is FAIL. The table gives them as passed. The list
now holds only the items above that fail.

The traffic load (``-D workload=test=workload,seed=1``) gave 109.6 mW and
0.56% and 0.52% of drop, so the BIST load is the peak.

2 Own scripts
=============

Each ran on run 12's final database, netlist or hand-off SPEF::

    PASS 6 chains shift 64 bits from scan_in to scan_out after their traced lengths
    PASS no output of sfb_chip is unknown from 64 to 320 clk_core cycles after a 100 ns reset
    PASS utilization 52.70%, target 52% within 1 point
    PASS clk_core insertion 2.669 ns, limit 3.500 ns
    FAIL clk_core skew 0.626 ns, limit 0.600 ns
    PASS clk_core trunk: 0 of 16 segments under 2 times the minimum width
    PASS current density under 60% of the LEF limit on every layer and cut, for every load

The worst current density at 1.25 times the BIST load is Metal1 at 81.8% of
60% of the LEF limit, beside the south VSS feed. With the rails joined to the
core ring (run 5's grid) the same place read 101% on the whole BIST run and
159% in its window; the rails now draw only through the strap stacks.

3 What is left
==============

- Two retry timer paths (-0.058 ns) and one BIST address pin at the fast
  corner (-0.018 ns): a further ECO round on sign-off's own parasitics.
- SRAM input slews: the BIST command nets reach all nine macros; a buffer
  tree per macro pair on them.
- clk_core skew: the registers beneath and west of the receive buffer stack
  are reached round the macros; a tap of their own from the trunk.
