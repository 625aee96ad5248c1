Launch clock
------------

This part is written by hand and included in the generated loop reports of both grades. It
explains why the ``dec_last`` copies were clocked late in release 1.5 and what the clock stage does
about it from release 1.6 on. Figures are at SS with propagated clocks, timed as
scripts/decision_loop.tcl times the loop, on the routed tops of run release-12 (release 1.4) and
run release-14 (release 1.5).

The release 1.4 figures that the release 1.5 records compared against (+85.2 ps, with the launch
clock at 373.1 ps and the capture clock at 329.2 ps at 106G, and +67.1 ps at 112G) were release
1.2's: at commit 7cd40ed both loop reports still held that run, and only the release 1.4 records
regenerated them on release-12's layout. Against release 1.4 itself the loop changed as follows:

===== =========== ================= =============== ================
Grade Layout      Least setup, ps   Launch clock ps Capture clock ps
===== =========== ================= =============== ================
106G  release 1.2 +85.2 (u_tile10)  373.1           329.2
106G  release 1.4 +110.1 (u_tile1)  398.8           336.9
106G  release 1.5 +32.7 (u_tile1)   460.9           368.9
112G  release 1.2 +67.1 (u_tile1)   395.3           338.2
112G  release 1.4 +33.8 (u_tile10)  412.4           341.3
112G  release 1.5 +36.9 (u_tile1)   425.8           356.2
===== =========== ================= =============== ================

So the 106G loop lost 77.4 ps from release 1.4 to 1.5, and the 112G loop gained 3.1 ps. At 106G
the copies were clocked 62.1 ps later, but the tiles' pins hang from the same root and came 32.0 ps
later too, so the clock's net cost was 28.5 ps. The other 49 ps are in the spine's data path into
u_tile1 (INVx1 and three BUFx2 against INVx1 and two BUFx3), which is a sizing matter and was not
analysed.

Cause
~~~~~

Release 1.5 adds 891 registers to the tree of ``clk`` (838 of them the link monitor's, 48 the weight
stages') and 24 clock gates, most of them in the spine beside u_decide. The settings of the tree
builder did not change, and neither did the placement of the copies (x 166.7 to 169.3 um, inside
the mid-spine box). What changed is what shares their branch. From the clock stage's log:

========================================= ============= ============= ============= =============
Tree of clk at the clock stage            106G 1.4      106G 1.5      112G 1.4      112G 1.5
========================================= ============= ============= ============= =============
sinks                                     1,617         2,508         1,617         2,508
clock buffers                             129           229           179           276
path depth                                3 to 10       3 to 11       3 to 10       3 to 10
latency, ps                               165.1 - 399.9 179.9 - 473.1 181.5 - 424.0 164.5 - 481.9
skew of the tree, ps                      34.7          98.7          57.5          127.2
========================================= ============= ============= ============= =============

At 106G three things add up to the 62.1 ps:

- The root is slower. ``clkbuf_0_clk`` drives 34.3 fF on a 157 um net against 25.4 fF on 126 um, and
  its output comes 18.7 ps later. This part is shared with the tiles' pins.
- The east half of the spine now carries the monitor's east half. Below ``clkbuf_1_1__f_clk`` stand
  361 monitor registers and 11 of its gates, the first levels came out weaker (BUFx8 and BUFx4 where
  release 1.4 had two BUFx12), and the branch reaches its seventh level at 353.3 ps against 295.8 ps.
- The copies' leaf (``clkbuf_leaf_53_clk``, 24 registers) hangs under two leaf buffers that also
  clock monitor gates (``u_monitor.u_slice3.u_sums_gate`` and ``u_monitor.u_east.u_window_gate``).
  The builder balances ungated registers against those behind gates, which arrive at 446 to 455 ps,
  so the copies end at the tenth level against the ninth, 106.9 ps below level 7. The window gate
  stands in the monitor_east box, right against the mid-spine box, which is most likely why it
  shares the branch.

No clock gate lies on the copies' own path. At 112G the trunk is faster in release 1.5, but the
copies' branch takes three levels below level 7 where release 1.4 took one, and one of them also
clocks ``u_monitor.u_east.u_receive_gate``.

The launch branch to ``u_decide.dec_last_0[1]`` at 106G in release 1.5, from the port (output times
are late arrivals at SS; the last column counts the u_decide, u_align and u_fec_out registers, the
monitor's registers and the clock gates below each stage):

===== ====================== ====== ====== ======= ========= ===========================
Level Cell                   Type   Fanout Load fF Output ps Spine / monitor / gates below
===== ====================== ====== ====== ======= ========= ===========================
1     ``clkbuf_0_clk``       BUFx12 2      34.3    88.6      1002 / 838 / 31
2     ``clkbuf_1_1__f_clk``  BUFx8  4      25.3    155.9     603 / 361 / 11
3     ``clkbuf_2_3_0_clk``   BUFx4  2      12.8    216.8     603 / 361 / 11
4     ``clkbuf_3_3_0_clk``   BUFx4  1      3.0     260.3     320 / 31 / 4
5     ``clkbuf_4_4_0_clk``   BUFx4  1      0.9     289.3     320 / 31 / 4
6     ``clkbuf_5_1_0_clk``   BUFx8  2      9.9     320.8     320 / 31 / 4
7     ``clkbuf_6_3__f_clk``  BUFx4  1      1.2     353.3     214 / 16 / 2
8     ``clkbuf_leaf_26_clk`` BUFx12 5      15.1    385.1     214 / 16 / 2
9     ``clkbuf_leaf_40_clk`` BUFx12 4      9.1     420.8     71 / 1 / 1
10    ``clkbuf_leaf_53_clk`` BUFx8  24     15.4    460.2     24 / 0 / 0
===== ====================== ====== ====== ======= ========= ===========================

Fix
~~~

From release 1.6 the clock stage gives the eight copies a leaf buffer of their own
(``clkbuf_loop_clk``, LOOP_CLOCK_REGISTERS in flow/nneq/config.mk), fed from the net two levels
above the leaf that the tree builder gave them. Moving the copies' pins in a timing session of the
release 1.5 netlist sized the choice: one level up gave the loop +75.4 ps at 106G and +71.5 ps at
112G, and two levels up +113.9 ps at 106G with -15.6 ps of hold at FF on the copies' scan outputs,
which hold repair pads with a few cells. Moving the whole shared leaf instead left ``word_map``
short of setup (-5.2 ps at 106G, -20.2 ps at 112G). The paths into the copies keep their setup in
the routed layout, and the figures of this report's tables above are those of the new leaf.

The copies are still clocked after the tiles' capture registers, by 65 ps at 106G and 39 ps at 112G
on the release 1.6 layout. Taking them earlier still would cost the paths into them (from the
tiles' ``map_out`` through ``word_map``) their setup at 112G and more hold cells on their scan
outputs, and the loop keeps more than 50 ps at both grades as it is. The skew groups that would let
the builder keep the monitor's gated registers off u_decide's branch are not available in the
OpenROAD tree builder, and moving the monitor_east box is a floorplan change that was not tried.
