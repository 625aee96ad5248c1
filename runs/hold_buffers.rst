Hold buffers of the tile and the top
====================================

At commit 1bc68ab the routed tile carried 1,140 hold buffers and the routed top 1,298. This record
shows where they went, why, and what three changes to the flow and the clock tree did about them.
All runs were made in one build folder with ``make THREADS=4 tile`` and ``make THREADS=4 top``. Run
hold-base is the build of 1bc68ab, whose sign-off figures equal those of release 1.0. Run
hold-final is the build of fc4bb94, which holds all three changes. The hold buffers of each
repair, with the slack of their ends just before it, come from
``make -f Makefile -f scripts/hold_trace.mk LEVEL=... hold-trace``, which runs the clock stage and
the routed ECO again from the placed and routed databases with every ``repair_timing`` call traced,
and reproduces the flow's counts exactly. Slack is hold at FF and setup at SS, in ps, with the
functional constraints and both corners loaded as in the flow.

Where the buffers were
----------------------

In hold-base the buffers sat on these ends:

=============================================== ========== ========== ========================
Ends                                            Tile       Top        Stage
=============================================== ========== ========== ========================
scan inputs (``SI``)                            915        142        mostly the clock stage
sample port registers (``u_align.port_data``)   -          700        routed ECO only
SRAM inputs and the gates that feed them        -          422        clock stage
window register (``window``)                    97         -          both
weight bus registers (``u_bank.beat_*``)        55         -          both
other ends                                      73         34
total                                           1,140      1,298
=============================================== ========== ========== ========================

So the tile's buffers were mostly on scan paths, not on ``win_data``. The top's were on the sample
inputs, as expected, but the SRAM took almost as many.

Causes
------

**Scan hops between clock gates (tile).** Every register stage of the tile has its own clock gate,
and the weight banks have two more. The chains were stitched by location alone, so 490 and 690 of
the 1,994 hops of each chain went from the flops of one gate to those of another. Such a hop shares
only the root of the tree, so the reconvergence credit was 3.7 ps, against 10 to 17 ps for a hop
behind one gate. Launch at FF came at about 100 ps (early) and capture at 117 to 124 ps (late), and
the direct ``QN`` to ``SI`` connection gives about 30 ps of data delay. Of the hops within 20 ps of
failing, 347 of 970 between gates missed the 5 ps margin, and none of the 1,278 behind one gate.
From the trace of hold-base, the clock stage of the tile::

  group                                       ends    hold   setup  launch capture credit  cells
  u_bank.g_bank.w1_store/SI                     68    -3.1   539.3   101.9   118.9   -3.7    135
  u_bank.g_bank.dfe_store/SI                    45     0.3   533.3   102.1   118.5   -3.7    105
  u_bank.w1/SI                                  46    -3.9   530.2   102.1   122.1   -3.7     71
  window/D                                      45   -16.3   157.4   102.6   121.4    0.0     55

**Padding by the repair (both levels).** With ``-hold_margin 5`` the repair also padded ends that
already met the margin. At the tile's clock stage 370 of the 824 buffers, and at the tile's ECO 292
of 309, went to ends that had 5 ps or more before. At the top's ECO 77 went to such ends, among them
19 on FEC register inputs with 31.5 to 38.3 ps of hold slack.

**Port inputs against the mean arrival (both levels).** An input's minimum delay of 0 counts from a
reference register near the mean clock arrival, and that reference gets no reconvergence credit
against the port register. Its early arrival is therefore compared with the port register's late
one, and with 5% derate on each the gap grows with the latency. In the tile it was 102.6 against
121.4 ps, and with 8 ps of uncertainty and 6 ps of hold time the window register needs about 33 ps
of data delay, where the input buffer gives about 27. At the top the latency is about twice as long,
and the sample registers needed about 50 ps where the pin wire and input buffer give 37::

  eco_2: hold repair, margin 5 ps: 773 hold cells
  u_align.port_data/D                          201   -24.0   231.4   184.9   214.2    0.0    697

The clock stage did not see this. The placement estimate gave the pin nets, which cross a tile row
on M7, the resistance of the lower layers, so the input buffer stage read 55.6 ps there against 30.0
ps routed. Hold at ``u_align.port_data[5]`` read +13.1 ps at the clock stage and -13.7 ps on the
routed layout, and all 697 buffers came in the ECO. The nets that the ECO reroutes run through the
spine, and on the layout of 4b207b4 the ECO took setup from +34.7 to +11.1 ps.

**The SRAM clocked late (top).** The SRAM's clock pin was taken off for the tree build and hung on
its clock gate after it, with a clock buffer between them. The gate's clock pin was balanced like a
register's, so the gate and the buffer came on top, and at FF the SRAM was clocked at 268.6 ps
(late) against launches at 198 to 210 ps (early). With the SRAM's hold time of 50 ps, its address
and data inputs missed by up to 53.4 ps and took 422 buffers.

Fixes
-----

Four commits change the flow and the top's clock tree, and one before them (1f8d6de) passes the
two options of the layout tool that they need, ``HOLD_REPAIR_ARGS`` and ``CTS_ARGS``, from
tools/tools.mk. Each was judged on the routed layout of both levels.

- 89ccdec stitches each chain one clock gate at a time (``flow/common/scan_stitch.tcl``). Each
  gate's flops in a chain's share form one run, down one half of the share and back up the other,
  and the runs go from the northernmost gate south in alternating sense. The tile's chains now cross
  between gates 12 and 13 times. The chains are longer, 5.3 and 5.1 mm against 4.7 and 4.3 mm at
  placement, and scan shift passes at both levels. The first version put the runs in name order, and
  the jump from the last stage's run to the window register's pulled one window flop 30 um north,
  deepened that gate's tree, and left the enable of the stage 3 clock gate at -10.5 ps. Ordering the
  runs north to south cured it.
- 4b207b4 gives both repairs ``HOLD_REPAIR_ARGS``, so that only ends under the margin get hold
  cells, and raises the tile's margin from 5 to 10 ps. With the padding gone, sign-off read the
  window register's hold 3.3 ps below the flow (+2.2 ps at a 5 ps margin), and 10 ps brings it back
  to +8.3 ps.
- 1f51080 puts the SRAM's clock buffer in before the tree is built and sets a latency of 0 on the
  SRAM's clock pin, which the tree builder turns into tree (``CTS_ARGS``). At FF the SRAM is then
  clocked at about 254 ps (late) against launches at about 234 ps (early), its inputs take 81
  buffers, and its address setup is +63.0 ps. fc4bb94 then raises the top's margin to 8 ps, since
  sign-off read the SRAM inputs' hold 2.2 ps below the flow at 5 ps.

Results
-------

============================== =============== =============== =============== ===============
Figure                         Tile, base      Tile, final     Top, base       Top, final
============================== =============== =============== =============== ===============
hold buffers, clock stage      831             136             525             151
hold buffers, routed ECO       309             19              773             403
on scan inputs                 915             23              142             74
on sample port registers       -               -               700             392
on SRAM inputs                 -               -               422             81
cell area (flow), um2          3,972           3,851           66,785          66,711
flow setup WNS, final, ps      +10.8           +10.7           +16.9           +22.6
flow hold WNS, final, ps       +9.3            +10.2           +6.4            +7.4
sign-off setup SS, ps          +13.0           +16.3           +24.5           +22.4
sign-off setup FF, ps          +114.9          +115.1          +229.9          +214.8
sign-off hold SS, ps           +28.8           +20.4           +20.5           +11.7
sign-off hold FF, ps           +8.4            +8.3            +5.2            +5.1
power, workload, mW            18.815          18.562          13.953          13.642
============================== =============== =============== =============== ===============

The sign-off figures come from ``signoff run signoff/NAME.toml --only slack,electrical`` (all items
pass in all four runs; the final runs are in build/signoff_hold_tile and build/signoff_hold_top),
and power from ``--only power``, the tile's at ``dut.u_tile0`` and the top's for its own cells, with
tiles and SRAM as their views give them. The ``clocks`` check passes on both final layouts (tile
skew 18.2 ps, top port skew 16.2 ps). In the whole macro the tile's change counts twelve times:
11,820 hold buffers, 1,450 um2 of cell area and about 3 mW less. The final layouts were built twice,
before and after the commits were reworded to take the tool's options from tools/tools.mk, and came
out the same (equal checksums of both final DEF files in the sign-off reports), so every final
figure holds for fc4bb94.

The steps, with the flow's own figures of each routed layout:

========= =========== ========== ============ ========== ===================================
Commit    Tile cells  Tile WNS   Top cells    Top WNS    Sign-off, setup SS / hold FF
========= =========== ========== ============ ========== ===================================
1bc68ab   1,140       +10.8      1,298        +16.9      tile +13.0 / +8.4, top +24.5 / +5.2
89ccdec   346         +10.0      1,466        +25.7      tile +15.7 / +9.1
4b207b4   155         +10.7      529          +11.1      tile +16.3 / +8.3
1f51080   155         +10.7      502          +32.0      top +32.7 / +2.7
fc4bb94   155         +10.7      554          +22.6      top +22.4 / +5.1
========= =========== ========== ============ ========== ===================================

The top's counts swing from layout to layout with the sample registers' place in the tree. These
registers took 697, 768, 54, 379 and 391 buffers in the five layouts of the table, and the layout
with 54 is the one where the tree happened to clock them 18.5 ps before the mean at SS. The final
top's routed ECO still reads::

  eco_2: hold repair, margin 8 ps: 403 hold cells
  u_align.port_data/D                          199   -14.4   226.8   216.3   237.9    0.0    391

What was tried and dropped
--------------------------

The sample registers were clocked 15 ps early on purpose, on top of 4b207b4, by a latency of
-15 ps at their clock pins that the tree builder built as tree. Their inputs then took 114 buffers,
against 54 on the layout of 4b207b4, and the hold register behind them (``u_align.hold_data``) took
127 more, since its hold from the sample registers shrank by as much. Clocking the sample registers
earlier only moves the gap to the next stage, and the change was not kept.

Repairing hold at the top's clock stage on global routes, so that the pin nets read as routed, put
658 buffers on the sample registers where the ECO had put 379, and left setup at +17.0 ps against
+32.0 ps. A latency on the pin of the SRAM's clock gate, instead of the SRAM's own, was not built
into the tree and left the gate's clock ideal (setup -110 ps). Neither was kept.

Not checked
-----------

The whole sign-off of either level was not run, nor equivalence, the bench on the routed netlists,
DRC, LVS or IR drop. ``make scan-shift``, ``make nneq-flat-timing`` (76 paths, none negative, the
least hold +7.5 ps at ``map_out`` of ``u_tile0``) and ``make check-floorplan`` (19 checks) pass on
hold-final. The tile's chains now hold 160 and 140 inverters, so the plan's figure of 128 each (run
sizing-h5) is out of date, and the plan's account of the stitching describes location alone. Both
were left for the merge, since this branch changes only flow/, tools/, scripts/ and runs/. The
tile's RTL change on main will move these counts, since its pipeline registers are the ends of most
of them.

On the recovered tile
---------------------

Merged with the smaller tile (runs/area_recovery.rst), the branch was laid out again and judged
with ``signoff run --only slack,clocks`` at both levels. Two of its settings did not carry over:

- In the tile, a 10 ps margin put a hold buffer on the gate that both the held LLR table and
  ``dec_state`` pass into ``llr_out``, since that stage is now clocked late, and sign-off setup fell
  to +7.7 ps. At 5 ps the tile takes 129 hold buffers, setup is +17.7 ps and the least hold
  +4.6 ps (a scan input at FF), with the window register's inputs at +14.2 ps (SS) and +5.9 ps (TT).
- At the top, the SRAM clocked with the registers, the 8 ps margin and the repair of missing ends
  only left the sample port registers short at sign-off: -11.6 ps at FF over 175 ends, and still
  -1.0 ps at a 15 ps margin (1,037 buffers) and -4.5 ps with every end padded. The top therefore
  keeps release 1.0's clock stage and 5 ps margin and pads every end near it, with the chains
  stitched a clock gate at a time. Its sign-off reads setup +18.9 ps and hold +6.8 ps, with 1,316
  hold buffers.

The SRAM's late clock and its input buffers (about 420) are therefore back at the top, and the
sample port registers still take most of the rest.

In release 1.1
--------------

The release run ``release-3`` (runs/release.rst) failed the tile's IR drop limit, and the tile's
M5 straps went from 5.4 to 2.7 um (commit 4f598ad). In the same commit the clock gate of stage 12,
the held LLR table ``entry_llr_held``, joins stage 13's behind the late clock buffer, so that the
table launches late enough for repair to leave the mux into ``llr_out``, which ``dec_state`` also
passes, without a hold buffer. The price is hold buffers on the table's own inputs, which now
capture late. Counted by the register that each hold buffer ends on, in the tile's final netlist
of run release-5:

=================================== ======= ====================================================
Register, pin                       Buffers Why
=================================== ======= ====================================================
``u_resolve.entry_llr_held``, D     138     its clock is now late (stage 12)
``window``, D                       55      the tile's sample inputs
``u_bank.beat_data``, D             33      the tile's configuration inputs
``u_bank.beat_addr``, D             13      the tile's configuration inputs
``u_bank.b1``, D                    10      inside the bank
scan inputs (SI), all registers     23      scan hops, 8 of them into ``llr_out``
other                               10      beat tag and valid (3), one weight bit (1), and
                                            two input buffers' inputs (6)
=================================== ======= ====================================================

The tile takes 282 hold buffers (129 with stage 13 alone late) and its whole sign-off reads setup
+15.0 ps at SS and hold +4.6 ps at FF (a scan input). The top takes 1,432 hold buffers and reads
setup +16.6 ps and hold +5.7 ps (run release-5, commit d40cc6a). The table was counted by a short
script on build/nneq_tile/final.v that follows each hold buffer's output through further hold
buffers to the first other cell; it is not in the repository.
