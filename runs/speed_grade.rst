Speed grade 112G
================

Release 1.3 adds the 112G grade: release 1.2's macro with ``clk`` at 640.0 ps for 112.5 Gb/s lanes,
in release 1.2's outline and pins (Ludlamite-NNEQ plan, "Speed grade 112G"). This record keeps the
attempts that closed it, the figures against release 1.2 at each stage, and the checks of the
grade. The levels are ``nneq_tile_112g`` and ``nneq_112g``; their flow is that of release 1.2 under
flow/grade_112g.mk and the constraints sdc/nneq_tile_112g_*.sdc and sdc/nneq_112g_*.sdc.

Flow figures (WNS, TNS, slack by group, SLVT counts, hold buffers) come from the flow's own reports
in build/LEVEL/reports and its DEFs, with the flow's extraction, which reads about 11% more
capacitance than sign-off's (runs/flow_slack.rst). Sign-off figures come from the whole sign-off of
each level in the release run release-10.

Attempts
--------

Both attempts keep LVT for synthesis, flops, clock buffers and hold buffers, let the setup repairs
pick SLVT cells, and swap every SLVT cell back to LVT after routing where the paths through it keep
3 ps of setup and 5 ps of hold (flow/common/vt_recovery.tcl). The dies are fixed at release 1.2's.

speed-a1
  The tile alone, in the first 112G build, from the working tree on 6bb6e9c before commit efe607f,
  with ``dec_state`` at 395 ps and every other tile budget as in release 1.2. The tile placed at
  +14.7 ps, but after the clock tree it read -18.9 ps, at global route -13.8 ps (TNS -171.5 ps) and
  after the routed ECO -5.0 ps (TNS -8.1 ps). The recovery left 1,267 of 21,359 logic cells in SLVT
  (5.9%). The two failing groups were the stage clock gates' enables and ``map_out``::

    Startpoint: win_valid (input port clocked by clk)
    Endpoint: g_stage[3].u_clock_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                            191.8  191.8   clock network delay (propagated)
                            380.0  571.8 ^ input external delay
                             25.4  617.8 ^ _23798_/Y (AND2x6_ASAP7_75t_SL)
                                   623.7   data arrival time
                             64.2  704.2   clock network delay (propagated)
                            -65.5  618.7   library setup time
                                    -5.0   slack (VIOLATED)

  Cause: ``win_valid`` and ``win_live`` enable the stage clock gates, whose check comes at the
  gate's own clock, 64 ps into the tree against the registers' mean of 192 ps, with the RVT gate's
  65 ps setup. The budget of 380 ps from the mean arrival leaves the tile 47 ps for the input buffer
  and the enable's AND gate, which SLVT does not close. Release 1.2's tile had +30.6 ps here, and its
  top delivered these inputs 35 ps inside the budget (the top's slack of +65.6 ps at the tile pin
  less the tile's +30.6 ps). ``map_out`` missed by 1.2 ps at its 480 ps budget, 2.8 ps under the
  +1.6 ps that release 1.2's routed +39.2 ps gives at 640 ps.

  Fix: the budget of ``win_valid`` and ``win_live`` from 380 to 360 ps, which leaves about 15 ps on
  each side (sdc/nneq_tile_112g_func.sdc, plan "Port budgets" of "Speed grade 112G").

speed-a2
  Both levels, as commit 3a1d449 builds them (and commit 16bff97, which changes no layout input).
  The tile reads +18.8 ps placed, +10.2 ps after the tree, +3.7 ps at global route and +2.5 ps after
  the routed ECO and the recovery, with no negative end at any stage. The top reads +46.5 ps placed,
  -16.5 ps at global route (the SRAM's address pins, seven ends) and +3.0 ps after the ECO. The
  recovery left 1,336 SLVT cells in the tile (6.2%) and 36 in the top (0.3%)::

    vt recovery: 7532 of 8868 SL cells back to L, 1336 kept; SL share of the logic cells 6.2% (1336 of 21542)
    vt recovery: 278 of 314 SL cells back to L, 36 kept; SL share of the logic cells 0.3% (36 of 12114)

  The largest groups that stay in SLVT are the trees' full adders (366 ``FAx1``) and inverters (195
  ``INVx1``), beside the gates of the ``dec_state`` fanout. On the worst ``dec_state`` path into
  ``llr_out`` the input buffer and the 36-load AND gate stay SLVT, while the selector that the held
  LLR table also drives (``OA331x1``, ``INVx1``) is LVT. No kept SLVT cell has less than 14.3 ps of
  hold at FF in the tile or 66.2 ps in the top, by the recovery's report. The 112G tile and top then
  went through the whole sign-off (release run release-10).

No third attempt was needed. The grade needed no later clock beyond release 1.2's buffers on the
gates of edges 12 and 13.

Against release 1.2
-------------------

Release 1.2's figures are those of its layout (run release-8's DEFs, rebuilt unchanged by the
grade's scripts); the 112G figures are run speed-a2's, whose DEFs the release run release-10
rebuilt. Setup at SS and hold at FF with OCV and uncertainty, in ps. SLVT counts are logic cells,
without fill, decap and taps.

==================================== ============== ============== ============== ==============
Figure                               Tile, 1.2      Tile, 112G     Top, 1.2       Top, 112G
==================================== ============== ============== ============== ==============
WNS placed                           +19.6          +18.8          +51.5          +46.5
TNS placed                           0              0              0              0
SLVT cells placed                    0              3,988 (18.8%)  0              145 (1.5%)
WNS at global route                  +9.7           +3.7           -5.5           -16.5
TNS at global route                  0              0              -16.2          -16.5
global-route overflow                0              0 (3 edges     0              0
                                                    one track over
                                                    the adjusted
                                                    capacity)
SLVT cells at global route           0              5,470 (25.4%)  0              166 (1.6%)
WNS routed, flow, after the ECO      +13.0          +2.5           +17.3          +3.0
TNS routed, flow                     0              0              0              0
hold at FF, flow, after the ECO      +5.2           +5.1           +6.7           +8.0
SLVT cells before the recovery       0              8,868          0              314
SLVT cells routed                    0              1,336 (6.2%)   0              36 (0.3%)
hold buffers                         311            259            1,075          2,138
placed cells, final                  23,017         21,542         11,168         12,122
setup at SS, sign-off                +15.2          +6.4             +21.8          +11.1
hold at FF, sign-off                 +4.7           +4.9              +5.4           +6.8
power, workload at TT (mW)           16.1           16.3              207.0          210.5
static IR drop                       0.22%          0.25%             1.77%          2.09%
==================================== ============== ============== ============== ==============

Release 1.2's global-route and ECO figures are those of runs/carry_save_source.rst (run
trees-dadda, the same layout). The SLVT counts at placement and global route are of the DEFs that
the placement and clock-tree stages write, since global routing adds no cell. The sign-off figures
are run release-10's.

The top's tree reaches its registers about 30 ps later in the 112G grade (mean arrival at the
registers of ``clk`` 409.9 ps after the tree, against 377.7 ps in release 1.2; the tree's latency
175 to 406 ps against 161 to 376 ps), and the tiles' clock pins about 12 ps later. Paths from the
tiles into the top gain, and the FEC port register's hold from the tiles' ``llr_out`` loses: the
hold repair put 421 chains on ``u_fec_out.llr`` (119 in release 1.2), and the top holds 2,138 hold
buffers against 1,075.

The prefix path
---------------

The top's limiting path runs from the far tiles' ``map_out`` through the four prefix levels of
``nneq_decide`` into ``pre_map``. Flat timing of release 1.2's layout, less the 37.6 ps, puts it at
-19.1 ps (u_tile0), -14.9 (u_tile10), -11.7 (u_tile11) and -4.8 (u_tile1) at 640 ps. In the 112G
layout the top's setup repairs sized and rebuffered the prefix levels and left one of them in SLVT,
and the tree clocks ``pre_map`` 14 ps before the far tile's ``map_out`` register. Flat timing of
speed-a2 at SS (``make flat-timing-112g``)::

    map_out    u_tile0      setup        4.1
    map_out    u_tile3      setup        4.3
    map_out    u_tile1      setup        4.5
    map_out    u_tile10     setup        7.5
    map_out    u_tile11     setup        9.3

All 76 paths of flat timing at SS and FF are positive; the least setup slacks of the other
sections are ``dec_state`` +67.1 ps (u_tile1), ``pre_map`` +61.4 ps (u_tile10), the word-wrap
samples +36.3 ps (u_tile11) and ``history`` +41.3 ps, and the least hold slack is ``map_out`` into
u_tile0's prefix at +39.6 ps (FF). Release 1.2's flat timing at 677.6 ps read the prefix path at
+18.5 ps, and its other sections at +81.3 ps and more.

Checks
------

The grade's checks, in run release-10 unless named otherwise:

=================================== ==========================================================
Check                               Result
=================================== ==========================================================
whole sign-off, ``nneq_tile_112g``  SIGNOFF PASS, 26 checks passed
whole sign-off, ``nneq_112g``       SIGNOFF PASS, 28 checks passed
flat timing, SS and FF, 640 ps      76 paths, none negative
scan shift through every chain      passes at both levels
four-state run at 640 ps            passes (``make xcheck-112g``)
equivalence with the RTL            passes at both levels
floorplan targets                   pass at both levels; the tile placed at 69.9%, within
                                    70 +/- 8%
SLVT share                          6.2%     tile, 0.3%    top, 5.9%     of the macro,
                                    against 32%
top utilization                     30.9%  against 59%, open and listed
                                    (``top_utilization_112g``)
constraint periods                  ``clk`` and the three bounds at 640 ps, no 677.6
abstract against release 1.2's      equal: 319.788 x 199.8 um, 743 pins, 800 port shapes on
                                    M4, M7 and M9
hand-off views                      77 of 77 checks pass (``make handoff-check-112g``)
decision-state loop                 setup +67.1 ps (u_tile1), hold +90.3 ps (u_tile7, FF),
                                    runs/decision_loop_112g.rst
=================================== ==========================================================

Excerpts of the two whole sign-off runs are runs/signoff/nneq_tile_112g.txt and
runs/signoff/nneq_112g.txt, and the routed top of the grade is runs/nneq_112g_routed.png.

Not checked
-----------

- The SRAM has a typical view only; its paths in the flow (+26.5 ps at its address pins after the
  ECO, -16.5 ps at global route) and in sign-off are estimates on that view with twice the derate.
- The DRC deck runs on sampled windows, as for release 1.2.
- Power and IR drop are those of the ``workload`` run at 640 ps on the typical corner; leakage at SS
  is about seven times the typical.
- The recovery's margins hold in the flow's timing; sign-off's timing of the final netlist is the
  check of record.
- The grade's RTL is release 1.2's, so the bench, coverage and mutants of the grade are release
  1.2's; the sign-off runs them again on the 112G netlists and views.
