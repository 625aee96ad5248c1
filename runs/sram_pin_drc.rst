SRAM pin spacing at the top (rule M4.S.2)
=========================================

The top places its SRAM ``fakeram7_128x64`` (``u_regs.u_store.u_ram``) mirrored (MY) at
(0.540, 79.920) um, flush with the core's west edge, so that its 138 signal pins face east. Each
signal pin is a 24 x 24 nm square of M4 at the macro's edge, at x 17.236 to 17.260 um in the top.
The kit has no layout for the SRAM, so the GDS stream (flow/common/stream.py) draws the pin shapes
of its LEF abstract in its place, the supply straps among them.

Run top-signoff-2 was open on one DRC class only: 68 markers of rule/M4.S.2 (M4 end-to-end
spacing, 40 nm), all at that edge. Run sram-pin-drc, on the commit that adds this record, finds
the cause in the stand-in and corrects it there.

Cause
-----

The markers come in pairs of vertical edges 24 nm long, one at x 17.212 um and one at x 17.236 um,
each pair at the height of one signal pin. From violations.txt of top-signoff-2::

    M4.S.2 17.212 99.888 17.212 99.912
    M4.S.2 17.236 99.888 17.236 99.912
    M4.S.2 17.212 79.968 17.212 79.992
    M4.S.2 17.236 79.968 17.236 79.992

The M4 shapes of final.gds at the first pair (pin ``addr_in[3]``) are these:

=================================== ====================== ======================
Shape                               x (um)                 y (um)
=================================== ====================== ======================
SRAM stand-in, VSS strap            0.588 to 17.212        99.888 to 99.984
SRAM stand-in, pin ``addr_in[3]``   17.236 to 17.260       99.888 to 99.912
router's wire of ``net3108``        17.236 to 17.448       99.888 to 99.912
=================================== ====================== ======================

Both edges of the marker belong to the SRAM's own abstract. In the macro's own coordinates the
LEF draws its VDD and VSS straps (56 shapes, 96 nm high) from x 0.048 to 16.672 um and its signal
pins from x 0 to 0.024 um, so every strap end lies 24 nm from the pins in its row. We compared the
LEF with the report: 34 of the 138 signal pins overlap a strap in y, and those 34 places, two edges
each, are exactly the 68 markers, with none left over on either side. Another 123 of the 158
markers of M4.S.3 (tip-to-tip on neighbouring tracks, which sign-off does not judge) come from the
same strap ends against pins one or two tracks away.

The router is not involved. The pins lie on the M4 tracks (``TRACKS Y 12 ... STEP 48`` in
final.def, pin centres at 79.980 + 0.144 k um, which is track 1666 + 3 k), and its wires begin at
the pin's inner edge, flush with it, so the marker is the same with or without the wire. The router
treats the macro as one obstruction on M1 to M4 and never checks spacing inside it. The stand-in,
however, puts both abstract shapes into the GDS as metal, and the deck then sees a 24 nm gap that
no real layout of the SRAM would have.

Fix
---

The stream now cuts back the supply shapes of a macro abstract before drawing it. Each end of a
supply shape is moved to the layer's end-to-end spacing from any signal pin that lies within two
pitches across, which is the reach of the deck's tip-to-tip rule. The spacing, pitch and direction
of each routing layer are read from the technology LEF (``ENDTOEND`` of the ``LEF58_SPACING``
property, 40 nm on M4), and the supply pins from the macro's LEF (``USE POWER`` or ``USE
GROUND``). For the SRAM, 53 of the 56 straps now begin at x 0.064 um in the macro's coordinates
instead of 0.048 um. The grid's V4 vias on those straps lie at x 2.124 to 13.116 um in the top,
more than 4 um away from the cut, so no connection changes. A supply shape that would vanish stops
the stream with an error. We saw that happen on a small test LEF whose ground strap sat 24 nm from
two signal pins.

The change works in the macro's own frame, so it holds for any position and orientation of the
SRAM, and the floorplan and routing scripts are unchanged. All of it is in flow/common/stream.py:

- ``import re`` at the top.
- A new block after the pruning of the top cells: the table ``end_rules`` from the technology LEF,
  and the functions ``supply_pins`` and ``clear_supply_ends``.
- In the loop over ``MACRO_LEFS``, the abstract is read with its pin names as properties
  (``produce_pin_props``, ``pin_property_name``), ``clear_supply_ends`` runs on each empty macro
  cell before ``copy_shapes``, and the log line gives the number of shapes cut back. The function
  also drops the pin names, so the GDS carries no properties.

Results
-------

``make THREADS=4 LEVEL=nneq layout`` reran synthesis and the floorplan (the thread count is part of
the synthesis stamp), found the floorplan unchanged and so kept the placed and routed top, and then
streamed the GDS again in 22 s. The DEF is the one that top-signoff-2 checked, and so are the 154
windows that the deck drew out of 770. Before the fix, the old stream gave a GDS byte for byte the
same as the one that top-signoff-2 read.

Markers by rule, from violations.txt of top-signoff-2 (before) and of
``signoff run signoff/nneq.toml -j 4 --only drc`` (after, 1,696 s on 4 cores, against 835 s for
the same check within the whole run top-signoff-2):

=============== ======== ======= ======================================
Rule            Before   After   Judged by sign-off
=============== ======== ======= ======================================
M4.S.2          68       0       yes
M4.S.3          158      35      no (stock), none left at the SRAM
GATE.ACTIVE.S.4 10       10      no (stock)
GATE.S.1        594      594     no (stock)
LIG.LISD.S.7    32       32      no (stock)
LIG.S.4-5       7,917    7,917   no (stock)
M1.S.2          7,988    7,988   no (stock)
M4.S.4          9        9       no (stock)
M4.S.5          2,417    2,417   no (stock)
M5.S.5          680      680     no (stock)
V0.S.1          28       28      no (stock)
V2.M3.AUX.2     6,538    6,538   no (stock)
V3.M4.AUX.2     3,238    3,238   no (stock)
V4.M5.AUX.2     13,076   13,076  no (stock)
V5.M6.AUX.2     15,082   15,082  no (stock)
V7.M8.AUX.2     10,272   10,272  no (stock)
=============== ======== ======= ======================================

The after run's DRC check gave ``drc_violations`` 0 and failed on one item only, the pending row
that no longer had a failure under it::

    FAIL  drc          3 of 4 items passed, 1696 s
            fail pending/rule/M4.S.2: nothing fails under the pending row nneq:drc:rule/M4.S.2: remove the row

The row is removed from signoff/pending. ``--only slack,routing`` passes as before, with setup
+21.0 ps, hold +3.0 ps and 178,391 um of wire, the same figures as top-signoff-2 (90 s). ``--only
lvs`` on the new GDS passes all 7 items (126 s), with the SRAM traced to its pins, so the shorter
straps still carry every supply connection.

Not checked
-----------

- No whole sign-off was run. The deck checked 154 of the 770 windows, which hold the whole SRAM
  edge. Over all 138 pins of the stand-in, the smallest gap from a strap end to a signal pin within
  two pitches is now 40 nm (24 nm before), by a direct count of the shapes in the GDS.
- The pins are on the M4 tracks only because the SRAM's origin y (79.920 um) is a multiple of
  0.048 um. With the tracks at 0.012 + 0.048 n um, that holds for an origin y of 0 mod 0.048 um in
  R0 and MY, and of 0.024 mod 0.048 um in MX and R180. The new floorplan must keep it, since an
  off-track pin is a different fault, which this fix does not cover.
- ``make THREADS=4 top`` was not used. It would rebuild the whole tile, because tools/tools.mk
  changed after the tile's build and every stage's stamp includes it.
