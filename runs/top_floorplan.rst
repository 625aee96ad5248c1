Top outline attempts
====================

The locked goal puts the top's die at 67,900 um2, from twelve tiles at 70% and the top's logic with
the SRAM at 64%. The outline at RTL freeze was 73,920 um2. Three attempts worked it down, each run
through placement, global route, detailed route and the routed ECO of the top flow, with the tile's
views unchanged, and each judged first at placement and global route. Runs A1 to A3s55 were made
with ``make LEVEL=nneq BUILD=... THREADS=4 place clock route eco`` and the settings named below,
run A3 again at ``THREADS=8`` in the main build, which gave the same figures.

The table gives the flow's own figures: WNS is setup at SS after global route (GR), after detailed
route (routed) and after the routed ECO (final), hold is the worst at FF after the ECO, and the
congested gcells are those that the global router reports at or over capacity. The utilization is
that of the placed top's own regions, with the SRAM in the column.

========== ========= =============== ====== ====== ====== =========== ========= ======= ======= ======= ====== =======
Run        Commit    Die um          Area   Aspect Spine  Column      Column /  GR      GR WNS  Routed  Final  Hold
                                     um2           um     um          spine %   gcells  ps      WNS ps  WNS ps ps
========== ========= =============== ====== ====== ====== =========== ========= ======= ======= ======= ====== =======
freeze     f884419   347.436 x       73,920 1.63   9.72   22.356      23.8 /    3       -21.8   +15.1   +10.7  +3.5
                     212.760                                          25.5
A1         de93561+  343.116 x       73,001 1.61   9.72   18.036      29.6 /    2       +0.1    +30.4   +22.5  +6.4
                     212.760                                          26.5
A1b        de93561+  343.116 x       73,001 1.61   9.72   18.036      29.6 /    2       -11.0   +5.6    +7.1   +6.2
                     212.760                                          26.5
A2         de93561+  343.116 x       72,168 1.63   7.29   18.036      29.9 /    87      -15.8   -210.1  -432.8 +5.3
                     210.330                                          35.1
A2s65      de93561+  343.116 x       72,353 1.63   7.83   18.036      29.8 /    84      -12.0   -34.9   -159.7 +7.0
                     210.870                                          32.5
A2s60      de93561+  343.116 x       72,538 1.62   8.37   18.036      29.7 /    31      -25.4   -26.4   -62.0  +7.8
                     211.410                                          30.5
A3s55      7b6f962   340.524 x       72,266 1.60   9.18   18.036      29.6 /    17      -3.1    +20.4   -45.0  +8.2
                     212.220                                          28.3
A3         7b6f962   340.524 x       72,450 1.60   9.72   18.036      29.6 /    0       -5.5    +14.2   +0.4   +5.9
                     212.760                                          26.7
A3m        4cc3312   340.524 x       72,450 1.60   9.72   18.036      29.6 /    0       -5.5    +14.2   +16.9  +6.4
                     212.760                                          26.7
========== ========= =============== ====== ====== ====== =========== ========= ======= ======= ======= ====== =======

A commit marked with + had the floorplan changes of the runs in the working tree, before they were
committed in 7b6f962.

A1: the west column narrowed to the SRAM
----------------------------------------

At freeze the column was the SRAM's 16.72 um plus a 5.4 um strip of rows beside its pins, over the
whole height, and the placed picture showed the column about three quarters empty. The SRAM's pins
are 24 nm squares on M4 at its east edge, and its obstructions cover only M1 to M4, so its nets can
leave on M5 right beside each pin. The strip was cut to 1.3 um (``SRAM_ACCESS_WIDTH``), which the
column's grid rounds to 1.316 um, and the column's logic moved above and below the SRAM. The die
lost 4.32 um of width (919 um2), the column rose from 23.8% to 29.6%, and timing improved.

A1b and A2: the spine from the router's own track count
-------------------------------------------------------

The spine's height came from an estimate of 379 east-west nets at 70% of the M2, M4 and M6 tracks.
``scripts/spine_tracks.py`` counts, on the routed DEF, the nets that have a horizontal wire across
each vertical cut through the spine. In A1 the worst cut (315 nets, 52% of 605 tracks) lay at the
west end, and a third of it was the leaf nets of the west column's clock trees::

  x   23.976  M2  93  M4 130  M6  92  total 315 of 605   52.1%
  clknet_leaf_#_fab_clk 45, clknet_leaf_#_clk 38, clknet_leaf_#__#_ 10

The tree builder had legalized every leaf buffer of the column's registers outside the column's
region, in the spine beside it (``clkbuf_leaf_12_fab_clk`` at x 24.0 um, its registers at x 1.5
to 24.0 um). In A1b each clock buffer whose loads all lie in one region joins that region at their
centre, and the west-end cut fell to 237 nets. The worst cut then lay near mid-spine, 281 nets
(46%).

A2 sized the spine from that count. At 70% of the tracks, 281 nets ask for 7.08 um, 27 rows
(7.29 um). Global route left 87 gcells at capacity between x 180 and 210 um and one edge over it,
the detailed route took 372 s and ended at -210 ps, and the routed ECO at -433 ps. At 65% (29 rows)
84 gcells were at capacity and the final WNS was -160 ps, and at 60% (31 rows) 31 gcells and
-62 ps. The busy cuts are just east of the mid-spine registers, where the prefix network's gates sit
close together. Of the 281 nets at x 186 um in A1b, 140 join only gates, and half of those span less
than 20 um, so the local wiring of the prefix network takes as many tracks as the east-west nets do.
Every shortened spine also raised the ECO's hold repair at the sample ports (1,150 to 1,290 buffers
against 773 at full height), whose reroutes cost the setup margin that the detailed route had left.
The spine stays at 36 rows (9.72 um). The clock-buffer fix is kept.

A3: column pitch on the track and site grid
-------------------------------------------

The columns stood at a pitch of 54.0 um, the tile's 53.406 um rounded up to a multiple of the
5.4 um supply strap pitch, so that one set of M5 straps along the spine fell into the same gaps
between every tile's pins. A3 sets the columns at the least multiple of the M5 pitch and the site
width (0.432 um) that holds a tile, 53.568 um, and gives each tile column its own M5 straps at the
same place against its tile's pins (0.816 um into the column, 60 nm from the nearest pin). The die
lost 2.59 um of width (551 um2). With the full spine (A3) global route reported no congested gcell
and the final WNS was +0.4 ps. With 34 rows (A3s55, 9.18 um) the detailed route met timing at
+20.4 ps, but the ECO's 1,150 hold buffers at the sample ports left -45 ps on ``u_tile11/win_data``.

A3m: setup margin in the routed ECO
-----------------------------------

A3 met timing by the flow's own count with +0.4 ps left at the ``pre_map`` registers, and sign-off's
timing checks (``signoff run signoff/nneq.toml --only timing``) gave +9.4 ps of setup at SS and
+5.1 ps of hold at FF. A3m is A3 with 15 ps of setup margin in the routed repair
(``ECO_SETUP_MARGIN``): the flow's figure rose to +16.9 ps and sign-off's to +24.5 ps of setup, with
+5.2 ps of hold.

Result
------

A3m is kept: 340.524 x 212.760 um, 72,450 um2, aspect ratio 1.60, channels of 0.162 um. It misses the
goal by 4,550 um2 (6.7%). doc/plan.rst, "Top floorplan", shows why no arrangement of two rows of six
tiles with a full-height SRAM column can reach the goal. Not tried: a ring narrower than 0.54 um, and
spreading the prefix network's gates to free tracks at mid-spine.
