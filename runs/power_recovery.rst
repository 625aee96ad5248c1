Power recovery for release 1.4
==============================

Release 1.4 cuts the macro's power in both grades without a change of its function, ports,
latency, throughput, outline or pins. The measure is the sign-off's own ``power_mw`` of each top
on the bench's workload at TT: release 1.3 (run ``release-10``) reads 207.0 mW in the 106G grade and
210.5 mW in the 112G grade, and the goal was at most 192.5 mW and 195.7 mW, 7% less. Release 1.4
(run ``release-12``, ``make signoff`` from a clean clone of commit 7cd40ed) reads 196.3 mW and
197.5 mW, 5.1% and 6.2% less. Both grades miss the goal after three attempts, and the miss is
listed in section "What misses", with the 112G top's setup, which misses the +5 ps floor.

How it was measured
-------------------

A tile's figure comes from ``signoff run signoff/LEVEL.toml --only power``, which runs the
top's workload on the tile's final netlist with its parasitics, as the whole sign-off does, in
about six minutes. The same partial run of a top leaves the tiles out of ``power_mw`` (only a
whole run counts a hardened block at its own figure), so a top during the attempts is its own
cells and the SRAM plus twelve times the tile's figure. Layout changes were first judged with the
flow's estimate, ``make flow-power``, which reads a stage's DEF and the activity of the level's
last sign-off; on release 1.3's 106G tile it reads 16.30 mW against the sign-off's 16.11 mW, and
it was used only to compare layouts of one netlist. ``make power-report`` splits each sign-off
figure by class (runs/power_report.rst).

Attempts
--------

Run names are those of runs/runs.rst. Figures are mW from the sign-off's power of each tile, and of
each top's own cells and SRAM, except where the flow's estimate is named.

========================================== ========== ========== ============ ============
Run                                        106G tile  112G tile  106G top,    112G top,
                                                                 own + SRAM   own + SRAM
========================================== ========== ========== ============ ============
release-10 (release 1.3)                   16.108     16.284     13.69        15.12
power-0: size recovery on release 1.3      15.994     16.301     -            -
power-1: gated RTL, size recovery, early   15.585     15.363     -            -
FEC leaves (112G)
power-2: tile leaves of 64, early FEC      15.319     15.408     12.72        13.29
leaves in both grades
power-3: 106G top leaves of 24             -          -          -            -
release-12 (release 1.4, the layout of     15.312     15.351     12.59        13.28
power-4)
========================================== ========== ========== ============ ============

Power-3 was judged by the flow's estimate alone, and its 106G tile failed the electrical check in
run release-11 (below). Power-4 is the layout of commit 7cd40ed, which release-12 rebuilt with the
same final DEFs, so its figures are the release's.

**power-0.** Size recovery alone, on release 1.3's RTL. The stage (flow/common/resize.tcl) first
tried the router's own power recovery (``repair_timing -recover_power``), which took every change
back as saving no area. The stage now swaps each cell to the smallest drive of its function at
which every path through it and its drivers keeps 10 ps of setup (15 ps at the top) and 5 ps of
hold on the global route's wires. In the 106G tile it took 1,901 of 2,472 cells down (434 XOR2x2
to x1, 393 INVx2 to x1, 168 BUFx3 to x2, 57 scan flops x2 to x1), for 0.11 mW. In the 112G tile,
whose paths have little to give, it took 674 of 794 and gained nothing. Hold repair in the same
stage, on the global route's wires, put 1,553 hold buffers into the 106G top against 714 at the
routed repair alone, so hold is left to the routed repair.

**power-1.** The two RTL changes of doc/plan.rst, section "Power recovery for release 1.4": the
stage weight gates in the tile and the FIFO slot gates at the top, with the early FEC leaves at
112G. The tile's registers fell from 5.56 to 5.15 mW (106G) and from 5.86 to 5.37 mW (112G). The
112G tile's clock tree also fell, from 2.06 to 1.76 mW, but the 106G tile's tree grew from 175 to
224 buffers, 1.82 mW, because the builder's default clusters split the new gated branches finely.

**power-2.** The tile's leaves take up to 64 registers. By the flow's estimate on the power-1
netlist, leaves of 32, 40, 48 and 64 read 15.9, 15.5, 15.5 and 15.5 mW against 15.8 mW at 106G, a
leaf of 15 um at most 15.9 mW, and leaves of 48 built only of BUFx4 and BUFx8 15.7 mW. Leaves of
64 also had the most setup slack (+7.6 ps flow). At 112G leaves of 48 and 64 read the same 15.6 mW
as the default, and 64 was kept for one setting in both grades. The sign-off's figure of the 106G
tile fell by 0.27 mW; the 112G tile's rose by 0.05 mW, within what a new tree moves. The early FEC
leaves went into the 106G top too. The tops' own cells now read 9.53 mW (106G) and 10.10 mW (112G)
against 10.51 and 11.93, which gives 196.55 mW and 198.19 mW for the macros.

**power-3.** The 106G top held 1,889 hold buffers against release 1.3's 1,075, most of them on the
sample port registers' inputs, which the new tree clocked 15.9 ps after the mean arrival at SS
(release 1.3: 9.2 ps). Of four trees tried on the power-2 layout (skew limits of 15 and 35 ps,
leaves of 12 and 24), leaves of 24 gave 1,499 hold buffers and the lowest estimate, 9.00 mW for the
top's own cells against 9.45. With the early FEC leaves held to 24 ps ahead of the mean on the
placed tree, the FEC register leads by 22.5 ps at SS (limit 33.9 ps) and the sample port
registers lag by 3.0 ps; the top holds 1,451 hold buffers. In the 112G top leaves of 24 gave 2,890
hold buffers and no less power, so that grade keeps leaves of 16.

**power-4.** Run release-11, ``make signoff`` from a clean clone of power-3's commit, failed the
106G tile's electrical check: size recovery judges timing alone, and its smaller buffers on the scan
enable's tree left 639 pins at up to 535 ps against 320 ps at SS. The stage now repairs slew and
load after the swaps in the tile. At the top, whose routed repair already does that, the same
repair on the global route's wires built chains of nine buffers to the far tiles and missed setup
by 86 ps after routing, so it is left out there. Then the 112G tile's sign-off read +4.6 ps of
setup (the hidden sum rows), under the +5 ps floor, with and without size recovery, and +4.7 ps
(``dec_state`` into ``llr_out``) once its routed repair and SLVT swap-back kept 4 ps in the flow's
count: with leaves of 64 the tile's mean arrival moved later against the late branch of edge 13.
The 112G tile therefore keeps the builder's own clusters, which gave no less power there, and runs
without size recovery, which gained nothing there in power-0; it reads +6.9 ps. The new tiles'
views changed both tops' trees again: the 106G top holds 1,916 hold buffers (power-3: 1,451).

Release 1.4 against release 1.3
-------------------------------

Power by class from ``make power-report`` on runs release-10 and release-12, in mW, release 1.3
first:

========================= ================ ================ ================ ================
Class, mW, 1.3 / 1.4      106G tile        106G top         112G tile        112G top
========================= ================ ================ ================ ================
registers                 5.56 / 5.20      4.06 / 3.15      5.86 / 5.37      4.26 / 3.29
clock tree                1.79 / 1.57      1.69 / 1.41      2.06 / 1.76      1.99 / 1.46
clock gates               0.06 / 0.06      0.00 / 0.01      0.06 / 0.06      0.00 / 0.01
adders                    2.60 / 2.67      0.00 / 0.00      2.79 / 2.78      0.00 / 0.00
other logic               4.86 / 4.65      1.56 / 1.26      4.30 / 4.31      1.74 / 1.51
repair buffers            1.15 / 1.09      2.78 / 2.78      1.14 / 0.99      2.94 / 2.83
hold buffers              0.09 / 0.08      0.41 / 0.80      0.08 / 0.08      0.98 / 0.98
own cells                 16.11 / 15.31    10.51 / 9.40     16.28 / 15.35    11.93 / 10.09
========================= ================ ================ ================ ================


The top's ``registers`` row holds the FIFO slots (0.9 mW less), and its ``own cells`` exclude the
tiles and the SRAM. Timing and size from the same runs:

=============================== ================ ================ ================ ================
Figure, 1.3 / 1.4               106G tile        106G top         112G tile        112G top
=============================== ================ ================ ================ ================
setup at SS, ps                 +15.2 / +13.2    +21.8 / +15.7    +6.4 / +6.9      +11.1 / +2.6
hold at FF, ps                  +4.7 / +3.7      +5.4 / +3.8      +4.9 / +3.6      +6.8 / +4.1
flat timing, least, ps          +18.5 / +13.0    (across levels)  +4.1 / +5.2      (across levels)
hold buffers                    311 / 263        1,075 / 1,916    259 / 263        2,138 / 2,110
placed cells                    23,017 / 22,541  11,168 / 10,602  21,542 / 21,629  12,122 / 11,066
static IR drop                  0.22% / 0.21%    1.77% / 1.94%    0.25% / 0.23%    2.09% / 1.97%
power, mW                       16.11 / 15.31    207.0 / 196.3    16.28 / 15.35    210.5 / 197.5
=============================== ================ ================ ================ ================

Some lines of the reports. The 106G tile's sign-off (runs/signoff/nneq_tile.txt)::

  PASS  power        3 of 3 items passed
  figures: power_mw=15.312 setup_slack_ns=0.013221 hold_slack_ns=0.003749

The 112G top's worst setup path (its slack check)::

  setup/func/SS 0.002617 ns (at least 0), u_regs.u_loader.wt_addr[5]$_DFFE_PP_/QN to u_tile11/wt_addr[5]

The size recovery reports of release-12 (build/LEVEL/reports/size_recovery.rpt) for the 106G
tile, the 106G top and the 112G top::

  size recovery: 1523 of 2248 cells to a smaller drive
  size recovery: 1442 of 1726 cells to a smaller drive
  size recovery: 1090 of 1234 cells to a smaller drive

The tile's clock tree and registers fell as planned. The 106G tile's registers fell by 0.36 mW and
the 112G tile's by 0.49 mW against the 0.50 mW that the plan counted for the stage weights, since
the ten new state flops and five gates run every cycle. The 106G top's own cells fell by 1.11 mW,
of which the FIFO slots 0.91 mW, while its hold buffers rose by 0.39 mW.

What misses
-----------

- The power goal, in both grades. The 106G macro reads 196.3 mW against 192.5 mW, 3.8 mW over:
  with the top's own cells at 9.40 mW each tile would have to reach 14.99 mW, and reaches 15.31 mW.
  The 112G macro reads 197.5 mW against 195.7 mW, 1.8 mW over: the tile would have to reach
  15.20 mW, and reaches 15.35 mW.
- The 112G top's setup at SS, +2.6 ps against the +5 ps floor, on the weight bus into
  ``u_tile11``. The sign-off passes. It was found in the release run, and no later run was made.
- What remains, with why it stayed:

  - ``u_bank.w1`` (140 flops, 0.22 mW a tile, 2.6 mW a macro) stays on its stage gate, since its
    tag comes from the ``win_bank`` port and a gate's enable from that port misses at 640 ps
    (finding P1).
  - The top's hold buffers, 0.80 mW at 106G against 0.41 mW in release 1.3, follow where its tree
    places the sample port registers against the mean, which moved with every new tile view.
  - The top's repair buffers, 2.8 mW, drive the spine's long wires.
  - The tile's clock tree, 1.57 mW, is mostly the clock-pin capacitance of 3,028 flops.
  - The datapath's registers and logic switch with the data; only the two RTL changes were allowed.
  - The top's other registers with enables (``u_fec_out.llr``, ``u_align.hold_data``, the
    configuration registers) could take clock gates from synthesis. That was not tried, since it
    needs the scan enable on every inferred gate and proofs of its own.

What went unchecked
-------------------

- The flow's power estimate reads the activity of an earlier sign-off, so cells that a new layout
  adds take the activity that the timer propagates. It was used to compare layouts of one netlist
  only, and every kept change was measured again by the sign-off.
- Glitch power is not counted: the sign-off's activity comes from a run without cell delays.
- The SRAM's power is its model's figure with the 3 mW of the locked limits on top, so it does not
  move.
- The trees of power-2 and power-3 were chosen from the flow's estimate of four to six variants
  each, not from a sign-off of each, and power-3's gain at the 106G top did not survive the new
  tile views of power-4.
- The 112G top's setup floor was checked only in the release run.
