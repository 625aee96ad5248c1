Ludlamite-NNEQ integration notes
================================

``nneq`` is the hard macro that equalizes one PAM4 receive lane, and the chip places it once for
each lane. It takes a word of 36 samples in every cycle of ``clk`` on its south edge, returns 36 LLR
pairs in every cycle on its north edge, and is configured over a pair of AXI4-Stream ports at
``fab_clk`` on its west edge. Inside, twelve hardened tiles stand in two rows of six with the
spine between them, and a column on the west edge holds the weight store SRAM and the configuration
logic. Its behavior at the ports and registers is specified in Ludlamite-NNEQ interface, and its
structure in Ludlamite-NNEQ plan.

Figures that depend on the top's floorplan (outline, pin coordinates, SRAM position, spine height,
region utilization, clock arrival and the measured drop) are collected in section "Floorplan
figures", from the final layout of the release. Everything else in these notes holds for any
outline.

Pins
----

Each group of pins stands on the edge that faces the logic behind it. The samples enter on the
south edge and the LLRs leave on the north edge, each over the tile column that uses it, so that
they cross the tile rows straight on M7 to the port registers in the spine. The configuration
streams and the fabric clock enter on the west edge north of the spine, and the compute clock, its
reset, the scan enable and chain 1 on the west edge level with the spine.

Budgets are maximum delays, counted from the mean clock arrival (section "Port timing"). Every
minimum delay is 0.

=================== ================== ===== ===== ============= ===== ========= ==================
Interface           Pin                Dir   Width Edge          Layer Clock     Budget
=================== ================== ===== ===== ============= ===== ========= ==================
samples             ``smp_data``       in    216   south         M7    clk       270 ps
samples             ``smp_valid``      in    1     south, middle M7    clk       270 ps
FEC                 ``fec_llr``        out   432   north         M7    clk       305 ps
FEC                 ``fec_valid``      out   1     north, middle M7    clk       305 ps
configuration in    ``cfg_in_tdata``   in    32    west, north   M4    fab_clk   1.0 ns
configuration in    ``cfg_in_tvalid``  in    1     west, north   M4    fab_clk   1.0 ns
configuration in    ``cfg_in_tlast``   in    1     west, north   M4    fab_clk   1.0 ns
configuration in    ``cfg_in_tready``  out   1     west, north   M4    fab_clk   1.0 ns
configuration out   ``cfg_out_tdata``  out   32    west, north   M4    fab_clk   1.0 ns
configuration out   ``cfg_out_tvalid`` out   1     west, north   M4    fab_clk   1.0 ns
configuration out   ``cfg_out_tlast``  out   1     west, north   M4    fab_clk   1.0 ns
configuration out   ``cfg_out_tready`` in    1     west, north   M4    fab_clk   1.0 ns
compute clock       ``clk``            in    1     west, spine   M4
compute clock       ``rst_n``          in    1     west, spine   M4    async     one ``clk`` period
fabric clock        ``fab_clk``        in    1     west, north   M4
fabric clock        ``fab_rst_n``      in    1     west, north   M4    async     one ``fab_clk`` period
scan                ``scan_en``        in    1     west, spine   M4    static
scan chain 0        ``scan_in[0]``     in    1     west, north   M4    fab_clk   1.0 ns
scan chain 0        ``scan_out[0]``    out   1     west, north   M4    fab_clk   1.0 ns
scan chain 1        ``scan_in[1]``     in    1     west, spine   M4    clk       300 ps
scan chain 1        ``scan_out[1]``    out   1     west, spine   M4    clk       300 ps
scan chains 2 to 7  ``scan_in[7:2]``   in    6     south         M7    clk       300 ps
scan chains 2 to 7  ``scan_out[7:2]``  out   6     south         M7    clk       300 ps
supply              ``VDD``, ``VSS``   inout       top face      M9
=================== ================== ===== ===== ============= ===== ========= ==================

"west, north" is the west edge north of the spine, "west, spine" the west edge level with the
spine, and "middle" the middle of the tile columns. In scan shift every budget is 3.0 ns and both
clocks run at 10 ns.

Sample i (bits 6i+5..6i of ``smp_data``) stands over tile column c = i / 6 (rounded down), the
column of tiles 2c and 2c + 1, and symbol i (bits 12i+11..12i of ``fec_llr``) over the same column,
in order from west to east. ``scan_in[2 + c]`` stands at the west end of tile column c and
``scan_out[2 + c]`` at its east end. The signal pins are 0.384 um deep and one wire wide (0.032 um
on M7, 0.024 um on M4), on free tracks at least two tracks apart. The M7 pins never sit on a
reserved track. Their coordinates are given in the LEF abstract and
listed in section "Floorplan figures".

The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives each data input and a ``BUFx8_ASAP7_75t_L``
each clock, and that each output sees at most 5 fF (about 20 um of wire and a repeater). A longer
connection needs a repeater near the pin.

Port timing
-----------

Each budget counts from the mean arrival of the port's clock at the macro's own registers, not from
the clock pin. The registers inside the tiles are not counted. The constraints take as reference the
register whose clock arrives nearest that mean at every corner (``at_mean_arrival`` in
``sdc/nneq_func.sdc``), and the port registers stand within 5% of the period of that mean (33.9 ps
for ``clk``). An input budget of 270 ps, for example, means that the data may arrive up to 270 ps after
the clock reaches those registers. The Liberty views give the same paths from the clock pin, with
the macro's insertion delay included, and the chip's timing should use them. The insertion delays
themselves depend on the clock tree and are listed in section "Floorplan figures".

A minimum delay of 0 means that the macro's hold at its ports assumes that external data changes no
earlier than the clock reaches its port registers. The two resets are asynchronous. Each enters a
two-flop synchronizer of its own clock, its wire is held within one period of that clock without
clock latency, and its hold is not timed. ``scan_en`` is a constant in each mode (low in functional
mode, high in scan shift) and is not timed as data.

The budgets are met on the release 1.2 layout at SS, TT and FF by the sign-off's slack check
(``signoff run --only slack,clocks``), with 20 ps of setup uncertainty on ``clk``, 50 ps on
``fab_clk``, 8 ps of hold uncertainty and 5% on-chip variation.

Clocks
------

=============== ============================================== ========================================
Pin             Function                                       Period
=============== ============================================== ========================================
``clk``         compute clock: stream, tiles, register block,  677.6 ps, and 10 ns in scan shift
                weight store and loader
``fab_clk``     fabric clock: packet parser, response sender   2.0 ns, and 10 ns in scan shift
                and their side of the crossings
=============== ============================================== ========================================

The two clocks need no phase or frequency relation. Every signal between them passes through a
two-flop synchronizer or a Gray-pointer FIFO inside the macro (Ludlamite-NNEQ plan, section "Clocks
and resets"), so the chip need not align them. The ``clk`` tree runs from the pin to the spine and
along it to the twelve tile clock pins and the top's own flops, balanced against the tiles' own
insertion delay.

Resets
------

``rst_n`` resets the compute domain and ``fab_rst_n`` the fabric domain. Both are active low and
asynchronous, and both clocks must run during a reset and after it, because each reset is
acknowledged through the other domain. After power-up the chip applies both:

#. Start ``clk`` and ``fab_clk``.
#. Drive ``rst_n`` and ``fab_rst_n`` low. ``rst_n`` must stay low for at least 4 cycles of ``clk``
   (2.71 ns) and ``fab_rst_n`` for at least 4 cycles of ``fab_clk`` (8 ns), so holding both low for
   8 ns meets both.
#. Release them in either order. The compute domain leaves reset on the second rising edge of
   ``clk`` after ``rst_n`` rises. Words taken from the third rising edge on are processed, and
   earlier ones are ignored.
#. Wait for ``cfg_in_tready`` to rise before the first packet. It rises at most 12 rising edges of
   ``fab_clk`` after ``rst_n`` rises, and at most 200 ns after ``fab_rst_n`` rises.
#. Configure the macro as in section "Configuration". ``fec_valid`` stays low until a weight set
   has been loaded and swapped in.

The edge counts assume that every synchronizer settles at once. A synchronizer that resolves late
adds one edge of its own clock for each crossing on the way. Later, either reset may be applied
alone. What each one clears, and how packets in flight are answered, is given in Ludlamite-NNEQ
interface, section "Resets".

Configuration
-------------

The chip's host configures the macro with packets on ``cfg_in`` and receives one response for each
packet on ``cfg_out``, in order. After the resets no word is live, and ``fec_valid`` stays low until
a weight set has been loaded into the tiles and swapped in. A typical bring-up sends:

#. ``MEM_WRITE`` of store words 0 to 15, which hold set 0
#. ``LOAD`` 0, which copies set 0 into the inactive bank of every tile
#. ``SWAP``, after which every word that enters the tiles uses set 0 and is live
#. ``REG_READ`` 1, whose STATUS shows the active bank, the loaded sets and ``HIDDEN``

Packets run one at a time in the order received, so the host need not wait for a response before it
sends the next packet. The packet format, the registers, the set format and the rules of loads and
swaps are given in Ludlamite-NNEQ interface, sections "Configuration packets", "Registers", "Weight
store and weight sets" and "Loads and swaps".

A word is processed only when the next valid word arrives, because its last symbols need the first
samples of that word. At the end of a burst the last word therefore waits in the macro until the
stream resumes (Ludlamite-NNEQ interface, section "Sample and FEC ports").

Power grid
----------

The chip connects to the macro's supply pins on M9. Every M9 strap of the macro's grid is a pin
shape of its net and runs the full height of the core, so the chip can join any of them, either with
its own M9 straps on the same centres or from the layer above (``Pad`` in the kit's technology LEF).
Below M9 the grid is the macro's own:

======= ========= ============ ========= ================================ =====================
Layer   Direction Width        Pitch     Centres, from the die's origin   Role
======= ========= ============ ========= ================================ =====================
M9      N-S       1.6 um       10.8 um   VSS at x = 2.54 + 10.8 k um,     supply pins
                                         VDD at x = 7.94 + 10.8 k um
M8      E-W       1.6 um       10.8 um   VSS at y = 2.54 + 10.8 k um,     top grid
                                         VDD at y = 7.94 + 10.8 k um
M7      N-S       0.032 um     5.376 um  one VSS and one VDD strap in     to the tiles' M6 pins
                                         every 84 tracks, on free tracks
M6, M5  E-W, N-S  0.288, 0.024 5.4 um    in the spine and the column      row straps, SRAM on M5
M2, M1  E-W       0.018 um     0.54 um   along the rows                   cell rails
======= ========= ============ ========= ================================ =====================

The widths, pitches and offsets are set in ``flow/nneq/floorplan.tcl`` and read back from the DEF of
the last complete build. The straps of each net are 5.4 um apart (3.8 um of space), and the pattern
starts 2.0 um inside the core, whose edge lies 0.54 um inside the die. The number of straps follows
the outline and is listed in section "Floorplan figures". The M7 straps are one track wide because
the reserved tracks leave no room for a wider wire. The tiles join the grid from their M6 straps
through M7, and the SRAM from its M4 pins through M5. The spine's M5 straps start afresh in each
tile column, 0.768 um into it, at the phase that keeps them farthest from the tile pins, 0.132 um
from the nearest one in the release 1.2 layout.

The specification's 3% static IR drop on each rail is shared between the levels. The drop in the
chip's own grid, up to the macro's M9 pins, is outside these shares:

=========== ========== ============================================== ==============================
Level       IR share   Counted from                                   Measured
=========== ========== ============================================== ==============================
top grid    2.5%       the M9 pins to each tile's M6 straps, the      1.94% (VDD), run release-12
                       SRAM and the top's cells
inside tile 0.5%       the tile's M6 supply pins to its cells         0.21% (VDD), run release-12
=========== ========== ============================================== ==============================

The analysis is static, at 0.70 V with the TT activity of the ``workload`` run, each tile counted at
the 15.31 mW of its own run (release-12) and the SRAM at 3.19 mW (section "Weight store SRAM"). The
supply was
fed with ideal sources at all the M9 pin shapes of each net, not at the chip's bump positions,
because the repository has no bump map. A chip that feeds the macro from fewer points sees more drop
inside it and should repeat the analysis with its own bumps.

Reserved M7 tracks
------------------

The chip reserves every third M7 track over the outline for its lane-to-lane buses. M7 runs north to
south on the kit's track grid, 0.064 um apart from x = 0.016 um, and the reserved tracks are those of
index 0, 3, 6 and so on: x = 0.016 + 0.192 n um from the die's west edge. Each one carries an M7
obstruction of one wire width (0.032 um) over the full height of the die. No signal wire, pin or
supply via of the macro lies on them, and the grid's M7 straps stand one spacing off them.

Over the macro, the chip's signals may use the reserved M7 tracks and nothing else, since the macro
routes its own signals on M1 to M7 and M8 and M9 carry its grid. The tiles route on M1 to M6, and
the top routes over them on M7.

The phase holds for the orientations N and MX, placed with the die's origin on the chip's M7 track
grid. Mirrored about the vertical axis (MY or R180) the tracks fall at the die width less those
positions, which in general lie off the grid.

Scan
----

The kit's scan flops replace every flop after the floorplan, and the chains are stitched after a
first placement, one clock gate at a time. Each chain holds the flops of one clock, so shifting
never passes data between the domains.

======= ========= ===================================================== ====== ======================
Chain   Clock     Flops                                                 Count  Ports
======= ========= ===================================================== ====== ======================
0       fab_clk   the top's fabric-domain registers: packet parser,     582    west, north, M4
                  response sender, their side of the FIFOs and of the
                  reset handshake
1       clk       the top's compute-domain registers                    1,604  west, spine, M4
2 + c   clk       both chains of tile 2c, then both chains of tile      6,036  south, M7, at the
                  2c + 1 (c = 0..5), four tile chains of 1,509                 ends of tile column c
======= ========= ===================================================== ====== ======================

The counts come from ``make scan-shift`` on the release 1.2 layout, which shifts every chain
through the routed netlists, and chains 0 and 1 add up to the top's 2,186 registers. No top chain
inverts its data. Both tile chains do (1,509 flops, with 232 and 202 inverters), and each top chain
through the tiles passes four of them.

``scan_en`` must be low in functional mode, where ``scan_in`` is ignored. In scan shift it is high,
every clock gate is open, both clocks run at 10 ns, and every port has a budget of 3.0 ns. Chain 0
shifts on ``fab_clk`` and the others on ``clk``. The macro gives ``scan_en`` a buffer tree of its
own, so the chip drives only its pin.

Weight store SRAM
-----------------

The weight store is one ``fakeram7_128x64`` of the ASAP7 platform. The kit has a typical Liberty view
of it only, and no layout.

Sign-off reads the typical view at all three corners. To cover the missing SS and FF views, the
constraints of both modes give its cell delays twice the on-chip derate, 0.90 early and 1.10 late
against 0.95 and 1.05 for every other cell (``sdc/nneq_func.sdc``, ``sdc/nneq_shift.sdc``). In
release 1.0 the top's worst setup path at SS ended at the SRAM's address pins. On the release 1.2
layout those pins keep +39.7 ps at SS in the flow's final report, and sign-off's worst path
(+21.8 ps, run release-8) runs from ``map_out`` of tile 10 to the word map, but every slack at the
SRAM still rests on the estimate.

The SRAM's clock is gated and opens only for store accesses and loader reads. Its typical view gives
0.18 mW on the ``workload`` run, 0.13 mW of it leakage. The IR analysis counts it at 3.18 mW, which
is that figure with the 3 mW that ``signoff/nneq.limits.toml`` sets for the SRAM added on top.

The GDS carries the SRAM's LEF abstract in its place, so the chip must merge the real SRAM layout
and check the DRC at its pin edge (section "Open items").

Hand-off views
--------------

``make handoff`` delivers these views. Their checks are recorded in runs/handoff.rst, and
``make handoff-check`` passes all 77 of them on the release 1.2 layout.

=========== ========================================================================================
View        Content
=========== ========================================================================================
GDS         the whole macro, with the GDS of the twelve tiles merged in and the SRAM's LEF abstract
            standing in for its layout
LEF         the abstract: outline, signal pins, the M9 supply pins, and obstructions that leave only
            the reserved M7 tracks open to the chip's signals
Liberty     one timing model for each corner: SS (0.63 V, 100 C) for setup, TT for power and FF for
            hold, with the macro's clock insertion delay in its arcs
netlist     the routed Verilog netlists of the top and of the tile, with the SRAM as a macro
SPEF        the parasitics of the routed top and tile, for flat timing
SDC         the constraints of each mode, functional (``func``) and scan shift (``shift``)
=========== ========================================================================================

The Liberty views are written from the constraints without driving cells, so the chip times its own
drivers into the macro's pins.

Floorplan figures
-----------------

The figures below come from the final layout of release 1.2 (``build/nneq/final.def`` and the
floorplan log of the top's flow) and, for clock arrival, port skew and IR drop, from the top's
whole sign-off in run release-8. Coordinates are in um from the die's south-west corner.

================================ ==================================================================
Figure                           Value
================================ ==================================================================
die width x height, area         319.788 x 199.800 um, 63,894 um2
aspect ratio                     1.60
tiles                            columns at x 18.576 + 50.112 c (c = 0..5), tiles 49.788 um wide
                                 with a gap of 0.324 um east of each column; tile 2c at y 0.540
                                 (N), tile 2c + 1 at y 104.760 (MX, FS in the DEF)
``smp_data`` pins                M7, south edge, x 20.240 to 317.328
``fec_llr`` pins                 M7, north edge, x 19.472 to 318.096
``smp_valid``, ``fec_valid``     M7, x 168.848 on the south and north edges
``scan_in[2..7]``                M7, south edge, x 18.896 + 50.112 (c - 2) for chain c
``scan_out[2..7]``               M7, south edge, x 67.664, 117.776, 167.952, 218.000, 268.112 and
                                 318.224 for chains 2 to 7
west pins                        M4, x 0 to 0.384: ``scan_in[1]``, ``rst_n``, ``clk``, ``scan_en``,
                                 ``scan_out[1]`` at y 95.676 to 98.844; ``fab_clk``,
                                 ``fab_rst_n``, ``scan_in[0]``, ``scan_out[0]`` at y 106.764 to
                                 110.460; ``cfg_in_*`` at y 111.660 to 153.276; ``cfg_out_*`` at
                                 y 154.476 to 196.044
SRAM origin and orientation      (0.540, 73.440), mirrored about the y axis (MY, FN in the DEF),
                                 pins facing east, top edge at y 95.040
spine                            y 95.040 to 104.760, 9.72 um (36 rows)
M9 and M8 straps                 VDD 29 on M9 and 18 on M8, VSS 30 on M9 and 19 on M8
reserved M7 tracks               1,666 of 4,997
top-region utilization           whole top 29.6%, spine 32.4%, west column 32.1% with the SRAM
                                 (``make region-utilization``), against 64%
``clk`` mean arrival, SS TT FF   348.0, 256.7, 204.3 ps
``fab_clk`` mean arrival         109.8, 81.4, 65.0 ps (SS, TT, FF)
port registers from the mean     11.9 ps at most (limit 33.9 ps)
static IR drop of the top        1.77% (12.4 mV, VDD) in the spine and 1.49% (VSS) at the SRAM,
                                 with the tiles' 0.22% inside them, fed at the M9 pins
================================ ==================================================================

Pin positions are the centres of the pin shapes.

Speed grade 112G
----------------

Release 1.3 delivers a second grade of the macro for 112.5 Gb/s lanes, with ``clk`` at 640.0 ps
(1.5625 GHz). It is the same design and drops into the same slot: ``make lef-compare`` finds the
grade's abstract (build/handoff_112g/nneq.lef) equal to release 1.2's in outline, pin names,
directions, layers and shapes, so every pin, the supply straps on M9 and the reserved M7 tracks of
the sections above hold unchanged, and so do the ports' functions, the configuration and the
resets. What differs:

- Constraints: the grade's constraints are sdc/nneq_112g_func.sdc and sdc/nneq_112g_shift.sdc,
  handed off as build/handoff_112g/nneq_func.sdc and nneq_shift.sdc. ``clk`` has a period of 640.0
  ps, and so have the bound on ``rst_n`` and both bounds of the crossings between ``clk`` and
  ``fab_clk``. The port budgets are the same absolute figures (``smp_*`` 270 ps, ``fec_*`` 305 ps,
  ``cfg_*`` 1.0 ns, ``scan_*`` as before), so the chip's side of each port keeps its time and the
  macro takes the 37.6 ps. Scan shift is unchanged at 10 ns.
- Timing models: build/handoff_112g/nneq_ss.lib, nneq_tt.lib and nneq_ff.lib, each written in a
  session with its corner alone. ``make handoff-check-112g`` finds each within 2 ps of flat timing
  at its corner with the derate (77 checks), and runs/handoff_derate_112g.txt shows the outputs 7.0
  to 24.3 ps more optimistic without it, as in release 1.2. The port registers stand 9.8 ps at most
  from the mean arrival of ``clk`` at SS (limit 32.0 ps, 5% of the period), which is 375.7 ps at SS,
  277.2 ps at TT and 220.6 ps at FF.
- Cells: both levels use SLVT cells where the setup repairs needed them, 6.2% of the tile's cells
  and 0.3% of the top's (5.9% of the whole macro), with LVT elsewhere and RVT in the clock gates.
  The GDS and the netlists hold all three flavours; the chip's DRC and LVS decks must read the SLVT
  cells' implant layers.
- Power and IR drop: 210.5 mW for the macro on the ``workload`` run at 640 ps at TT (release 1.2:
  207.0 mW at 677.6 ps), of which 16.3 mW in each tile. The static drop is 0.25% in the tile and
  2.09% at the top, against shares of 0.5% and 2.5%.
- Hold at the FEC port register: the grade's top tree reaches the top's registers about 30 ps later
  than release 1.2's, relative to the tiles, and the top holds 2,138 hold buffers (1,075 in release
  1.2), the largest group of them on the FEC port register's inputs from the tiles (421 chains,
  against 119).

The 112G figures are those of run release-10 (runs/release.rst, runs/speed_grade.rst), for release
1.3; section "Power in release 1.4" gives what release 1.4 changes.

Link monitor
------------

From release 1.5 the macro counts, over a window of live words, the levels of the symbols on
``fec_llr`` and the symbols of low margin, an estimate of the lane's error rate before the FEC
decoder. The monitor only reads the FEC port; it changes neither the port's timing nor its data.
Its registers are reached by ``REG_WRITE`` and ``REG_READ`` like the others:

====== ========== ====== =====================================================================
Number Name       Access Contents
====== ========== ====== =====================================================================
3      MON_CTRL   RW     bits 5..0 THRESHOLD; every write starts a window
4      MON_WORDS  RW     bits 23..0, the window's length in live words
5..8   MON_LEVEL  RO     symbols at level 0 to 3 in the window
9      MON_LOW    RO     symbols with an LLR of magnitude at most THRESHOLD
1      STATUS     RO     bit 12 MON_BUSY, bit 13 MON_DONE
====== ========== ====== =====================================================================

A bring-up or field measurement sends:

#. ``REG_WRITE`` 4 with the window's length, for example 1,000,000 words (about 0.7 ms of a
   continuous stream at 1.4757 GHz)
#. ``REG_WRITE`` 3 with THRESHOLD, for example 4, which starts the window on the next live words
#. ``REG_READ`` 1 until STATUS shows MON_DONE
#. ``REG_READ`` 5 to 9, the five counts

The four level counts add up to 36 times the window's length. A window waits while no word is live,
for example after a swap to a bank without a set. A read of a count takes 44 cycles of ``clk`` in
the macro, well under the time of a packet on ``cfg_in``. Every case (a start during a window, a
length of 0, resets) is given in Ludlamite-NNEQ interface, section "Link monitor".

Power in release 1.4
--------------------

Release 1.4 lowers the macro's power on the ``workload`` run at TT without a change of its ports,
pins, outline, timing budgets or behaviour at the ports:

=============== ============== ============== ==============================================
Grade           Release 1.3    Release 1.4    Of which
=============== ============== ============== ==============================================
106G, 677.6 ps  207.0 mW       196.3 mW       12 tiles at 15.31 mW, the SRAM at 3.19 mW and
                                              the top's own cells at 9.40 mW
112G, 640.0 ps  210.5 mW       197.5 mW       12 tiles at 15.35 mW, the SRAM at 3.19 mW and
                                              the top's own cells at 10.09 mW
=============== ============== ============== ==============================================

What changed for the chip: the tiles' stage weights and the configuration FIFO slots are clocked only
when their values can change, and the tiles' and the top's trees are built anew, so the clock
arrival figures of each grade's views differ from release 1.3's. The static drop is 1.94% at the top
and 0.21% in the tile in the 106G grade, 1.97% and 0.23% in the 112G grade. The power goal of 7%
less was missed in both grades (runs/power_recovery.rst). A chip that budgets eight macros should
take the figures above, which are those of run release-12.

Power in release 1.5
--------------------

With the link monitor idle, as in the ``workload`` run, the macro takes about 198.2 mW in the 106G
grade and 199.1 mW in the 112G grade, 1.9 and 1.6 mW more than release 1.4 and above the bound of
1.0 mW more; the monitor's own cells take 17 uW of it, and the rest is the top's larger layout
(runs/link_monitor.rst). With a window counting through the run the macro takes about 200.8 mW and
202.0 mW, and the static drop at the top rises from 2.09% to 2.23% (106G) and from 2.17% to 2.28%
(112G), within its 2.5% share. A chip that budgets eight macros should take the counting figures
for a lane whose monitor runs.

Open items
----------

The open items of signoff/pending, and the limits of the analysis, with their effect on the chip:

- The top's own regions are used to 42.9% against 64% (``top_utilization``), although its
  outline, 63,894 um2, meets the goal of 67,900 um2, and to 41.6% in the 112G grade, which keeps
  the same outline (``top_utilization_112g``). Ludlamite-NNEQ plan, "Top floorplan", shows why.
  This keeps both grades of release 1.5 from being signed off, and has no effect on the chip.
- The tops' mutant checks are listed: six survivors of the main draw change no port, and the
  sign-off's prover cannot read the design to show it (runs/link_monitor.rst, "Mutants"). This has
  no effect on the chip.
- The SRAM has no layout in the kit, and its LEF abstract stands in the GDS, with its supply straps
  cut back to 40 nm from the signal pins on M4, where the abstract leaves 24 nm (runs/sram_pin_drc.rst).
  The chip must merge the real layout and repeat the DRC at its pins.
- The SRAM's timing and power are estimates from its typical view (section "Weight store SRAM").
  Paths that touch it should be checked again once SS and FF views exist.
- The IR drop was fed at all the M9 pin shapes, not at the chip's bumps (section "Power grid").
- The hand-off SDC files source a procedure of the sign-off installation for their port budgets.
  Each mode is also handed off with those budgets resolved against the routed top
  (``nneq_func_resolved_ss.sdc``, ``nneq_shift_resolved_ss.sdc``), which need nothing else.

What is signed off, and the measured results, are listed in the README's status, which should be
read before any view is used.
