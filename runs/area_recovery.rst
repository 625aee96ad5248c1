Area recovery of the tile
=========================

The top's outline goal was open in release 1.0 (run ``release-2``: 72,450 um2 against 67,900 um2),
and only a smaller tile can close it. The tile floorplan sizes the core from the synthesized cell
area with every flop at its scan twin's area, at 70%, in whole sites and an even row count, and
the top rounds the column pitch to 0.432 um. Worked through the same rules (the floorplan scripts'
arithmetic, in the table below), the top comes to at most 67,900 um2 near 1.6:1 only while that
area is at most 3,386 um2, against 3,658.2 um2 in release 1.0. At 3,390 um2 a tile gains a row
pair and the top reaches 68,105 um2. Hold and repair buffers come after the floorplan, so they do
not count.

============ ======================= ====================== ==========================
Cell area    Tile die                Column pitch           Top die
============ ======================= ====================== ==========================
3,658.2 um2  53.406 x 100.980 um     53.568 um              340.524 x 212.760 um, 72,450 um2
3,386 um2    51.462 x 97.200 um      51.840 um              330.156 x 205.200 um, 67,748 um2
3,390 um2    51.462 x 97.740 um      51.840 um              330.156 x 206.280 um, 68,105 um2
============ ======================= ====================== ==========================

Stage budget at SS
------------------

From the routed paths of release 1.0 at SS: a flop's clock to output takes 68 to 125 ps (the
latter with a fan-out of 12 across the three copies), setup 16 to 25 ps, the uncertainty 20 ps,
and the gated branches of two neighbouring stages arrive up to 30 ps apart, against the data.
That leaves about 510 ps of logic in the 677.6 ps period. A 3:2 level costs 35 to 50 ps (a full
adder's inverted carry plus, every other level, an inverter), a two-input gate 15 to 40 ps.

A hidden sum has 7 products of a signed 4-bit weight and a signed 6-bit sample. In the
Baugh-Wooley form each product is 24 bits of positive weight, at most 4 a column, and the signs
become one constant. The tallest column holds 28 bits, which the Dadda method takes to two rows
in 7 levels (28, 19, 13, 9, 6, 4, 3, 2): one AND level and 7 3:2 levels, 280 to 390 ps, within the
510 ps. The bias and the constant are added after the register, beside the carry-propagate add,
in a stage that had +13.4 ps with 8 operands and now takes 4. A logit has 5 products of a signed
4-bit weight and an unsigned 4-bit activation, 20 bits in its tallest column, also 7 levels. So
the cut could go straight after the products without recoding the weights, and Booth recoding was
left out. The bias stays on its own stage register at edge 4 and is added after the cut, so a
swap still takes effect for the whole word (``swaps`` bench run).

Steps
-----

Each step was laid out from synthesis to the routed ECO (``make tile`` in a build folder of its
own, 4 threads) and judged at placement and global route. The area report (``make area-report``,
runs/area_report.rst) named the sources: the registers of every product (1,530 flops, 558 um2
with scan twins) and, after the first step, the banks' hold multiplexers in ``u_bank``.

1. Carry-save cut (commit b99dca1). The products of each hidden sum and of each logit are reduced
   in their own stage by a Dadda tree (rtl/nneq_reduce.v, written by scripts/reduce_gen.py) and
   only its two rows are registered: 24 bits for a hidden sum in place of 70, 19 for a logit in
   place of 40. Logits are kept at 11 bits and their differences at 12, the widths their ranges
   need. 972 fewer flops.
2. Bank field clock gates (commit 2af2863). Each field of each bank runs on its own clock gate,
   which the beat that writes it enables, so the 784 bank registers need no hold multiplexer. 62
   gates in place of 2.
3. Synthesis settings (commit 4078646). The area goal of synthesis (``-goal area``) saved a
   further 17 um2 but ended at -0.4 ps after the ECO, and four tries kept by the estimate gained
   nothing. After step 2 the routed slack was +0.3 ps, limited by two paths that the steps did not
   touch: dec_state into ``llr_out`` and the hypothesis stage's margin adders, which synthesis
   had built as ripple chains. Effort max costs 13 um2 of the recovered area and builds those
   adders faster, and one buffer behind the last stage's clock gate moves ``llr_out``'s clock
   about 20 ps towards the mean arrival from which dec_state's budget counts.

============================ =========== =========== =========== =========== ============
Figure                       release 1.0 step 1      step 2      goal area   step 3
============================ =========== =========== =========== =========== ============
commit                       1bc68ab     b99dca1     2af2863     (not kept)  4078646
cells (synthesis)            23,569      22,355      21,095      20,991      20,964
registers                    3,990       3,018       3,018       3,018       3,018
area, scan twins (um2)       3,658.2     3,288.7     3,196.0     3,178.9     3,209.4
tile die (um)                53.406 x    50.706 x    50.004 x    49.842 x    50.112 x
                             100.980     96.120      94.500      94.500      95.040
top die (um2)                72,450      65,982      63,894      63,894      64,239
WNS at placement (ps)        +23.4       +25.6       +25.2       +22.8       +21.5
WNS at global route (ps)     +3.1        -2.3        -8.1        -6.5        +8.2
global route overflow        0           0           0           0           0
WNS after the ECO (ps)       +10.8       +4.9        +0.3        -0.4        +12.0
hold at FF, clock stage (ps) +6.6        +7.5        +6.3        +6.1        +5.2
hold buffers, routed         1,140       1,043       686         723         719
============================ =========== =========== =========== =========== ============

The slacks are the flow's own at SS (``*_summary.rpt``); global route stops on any overflow, so
each of these routed with none. The top die of steps 1 and 2 and of the goal-area run comes from
the floorplan rules above; that of release 1.0 and step 3 from the top's floorplan script on the
built tile. The routed area of the tile fell from 3,972 to 3,457 um2.

Step 3's layout gave these sign-off figures (``signoff run --only slack,clocks``): tile setup
+15.0 ps and hold +7.4 ps, every port register within 6.3 ps of the mean arrival; top setup
+21.8 ps and hold +5.3 ps. With step 2's layout the tile had signed off at +4.6 ps, but its SS
view gave a minimum period 0.025 ps over the clock, which failed the top's slack check.

The stage copies of the bank (w1, b1, w2, b2 and the shift, 296 flops) and the LLR candidate delay
line (3 x 144 flops from edge 10 to edge 13) were read and left. Reading the bank through the
word's tag in each stage would put a 2:1 multiplexer at the start of the two tree stages, which
w1 and w2 feed and which have 14 and 19 ps of routed slack; b1, b2 and the shift are 76 flops
(28 um2) and were left with them. The delay line holds the four entry states' pairs until
``pre_map`` arrives, which the top's timing fixes, and carrying the copies' pairs and the
decisions instead takes 160 bits in place of 144.

In release 1.1
--------------

The release layout keeps step 3's synthesis and outline (20,964 cells, 3,209.4 um2 with scan
twins, a 50.112 x 95.040 um tile and a 64,239 um2 top). Hold repair that pads only the ends that
miss its margin, the chains stitched one clock gate at a time, stage 12 clocked late and M5 straps
at 2.7 um then give, in the release run release-5 (runs/release.rst): 282 hold buffers, a routed
cell area of 3,393.0 um2, and sign-off setup +15.0 ps and hold +4.6 ps in the tile; setup +16.6 ps
and hold +5.7 ps at the top.
