========================================================
Run 13: the verdict of the whole sign-off on run 12
========================================================

Run 13 is ``signoff run signoff/sfb_chip.toml -D build=build/sfb_chip
--record -j 10`` at commit 77b2d4f, on the layout of run 12 (``make gds`` at
f708161). It is the whole run of run 12 made again to its end, since the DRC
deck of run 12 had not ended when that run was recorded. The pending list
was first cut to the items that failed in run 12; its DRC row was taken
out, because run 10's check had passed on the same layout before the ECO.
The run took 7,177 s, nearly all of it in the DRC deck. Its figures are in
runs/signoff.csv.

1 Verdict
=========

The command's last line::

    SIGNOFF OPEN sfb_chip (not signed off): 26 passed; open: routing, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every check that the configuration names ran, func, shift and bist at the
slow, typical and fast corners. The table gives the three that are open,
each failing only under its pending row.

==========  =======  ==========================================================
Check       Verdict  Figure
==========  =======  ==========================================================
slack       open     setup -0.058 ns at slow in func and bist (retry timer);
                     hold -0.018 ns at fast in every mode (bist_cmd[3] into
                     u_txbuf0 B_BIST_ADDR[0])
electrical  open     18 SRAM input pins over slew at slow, 10 at typical,
                     worst u_txbuf2 B_BIST_MEN 1.108 ns of 0.595 ns
routing     open     top_layer, the 'tool:' row (bond pad pins on TopMetal2)
==========  =======  ==========================================================

The other 26 checks passed, among them drc (3 of 3 items), lvs (24 of 24),
rtl, gatesim, equiv, grid (11 of 11, with the I/O supplies fed at their
north pads), power (151.8 mW at the BIST load) and ir.

2 DRC
=====

The check passed. It did not count 922 markers where the bond pads meet
their I/O cells, inside the kit's black boxes::

    note: not counted: 922 markers inside black boxes, where a bond pad meets its
    I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck's own reports also hold 4,138 M2.b markers (back.lyrdb) and 16
NW.b1 markers (wells.lyrdb) on the lines where the back-to-back SRAM pairs
abut. The check did not count them either, and it names the SRAMs as black
boxes. They are real spacing errors between the two macros' edge shapes,
so the floorplan of run 14 puts a row (3.78 um) between the members of
each pair.

3 Not checked here
==================

The traffic load's power and IR and the project's own scripts were not run
again; their run 12 figures stand for this layout.
