Top floorplan, placement and routing
====================================

Runs top-place, top-route and top-signoff-1 build the top (``make LEVEL=nneq layout``, 8 threads,
about 75 s) around the tile of run tile-route.

Floorplan
---------

The measured areas, with flip-flops at their scan size, are 632 um2 of spine logic, 1,039 um2 of
west-column logic and the SRAM's 361 um2. The east-west nets at the six column cuts, counted from
the netlist, are 88, 214, 248, 380, 172 and 138 from west to east, and the mid-spine cut is the
worst. Its 380 nets at 70% of the horizontal tracks of M2, M4 and M6 (22.2, 20.8 and 13.6 a micron)
need a spine of 9.58 um, while 632 um2 at 64% would need only 3.05 um, so the tracks set the spine
at 36 rows (9.72 um), within the 10 um channel limit. The west column is set by the SRAM (16.72 um)
and a 5.4 um access strip for its pins, 22.36 um on the grid, against 10.3 um for its logic at 64%.
With a column pitch of 54.0 um, six columns and two rows of tiles, the core is 346.356 x 211.680 um
and the die 347.436 x 212.760 um, an aspect ratio of 1.63.

The top's own regions are far below 64%: 25.8% over all at the floorplan, 26.9% in the spine and
23.9% in the column after placement. The SRAM sets the column's width over the full height of both
rows, and the track count sets the spine, so the measured top logic of about 1,700 um2 cannot fill
them. The plan's estimate of 20,000 top cells was not met by the RTL (7,788 cells at the first
synthesis, runs/sizing.rst), and we left the top unpadded.

Every third M7 track over the die (1,810 of 5,429) carries an M7 obstruction, made after the grid so
that the grid's vias keep clear of it. The grid's M7 straps are one track wide on free tracks, and
M8 and M9 carry 1.6 um straps at 10.8 um, joined to the tiles' M6 pins and the SRAM's M4 pins.

Placement and clock tree
------------------------

The west-column logic is held in a region over the column. Without it the placer pulled most of
the spine logic into the empty column, and WNS went to -80 ps and then -200 ps. The word map and the
``dec_last`` copies are boxed at mid-spine and the history register beside tile 0.

=================== ======== ======= ======== ======== ===== ==========
Stage               WNS ps   TNS ps  Hold ps  Overflow DRC   Area um2
=================== ======== ======= ======== ======== ===== ==========
place               +30.3    0       -        0        -     -
clock tree          +18.3    0       +7.1     -        -     -
routed, extracted   +10.55   0       -        0        0     -
ECO                 +10.5    0       +6.2     0        0     -
=================== ======== ======= ======== ======== ===== ==========

The ``clk`` tree reaches 1,617 sinks, the twelve tile clock pins among them, which are early by the
tiles' own insertion of 163 to 203 ps. The port registers stand within 9.1 ps of the mean arrival
after routing, against 5% of the period.

First whole sign-off
--------------------

Run top-signoff-1 failed on six checks:

::

    FAIL  crossings   758 crossings with no [[crossing]] entry
    FAIL  drc         rule/M4.S.2: 68 of 'Min. horizontal spacing between M4 : 40nm' at (17.21, 99.90)
    FAIL  slack       setup/func/SS: -0.0036 ns, smp_valid to u_align.port_data[29]; 11 of 5568 endpoints
    FAIL  electrical  slew/func/SS: u_regs.u_store.u_clock_gate.u_icg/GCLK 0.3831 ns (at most 0.32)
    FAIL  levels      nneq_tile changed since: rtl/nneq_align.v
    ERROR record      runs/signoff.csv has no row for nneq

The crossings are now listed with their schemes. The sample port register loads every cycle, since
its enable from ``smp_valid`` fanned out to 216 registers within the 270 ps input budget, and the
top now has 7,522 cells. The SRAM's gated clock was rebuffered in the clock stage, and a slew repair
on the routed database was added to the ECO stage after a data net showed 358 ps. After that,
``--only slack,electrical`` passes with setup +21.0 ps and hold +3.0 ps.
