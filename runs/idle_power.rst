Idle power of the tops in release 1.6
=====================================

Release 1.5 added the link monitor and missed the idle power bound of both tops: the sign-off's
``power_mw`` on the workload run, with the monitor idle, read 198.24 mW against 197.3 mW (106G) and
199.08 mW against 198.5 mW (112G) in run release-14. The tiles and the SRAM did not change, so the
whole miss was in the tops' own cells, 11.31 and 11.68 mW. The monitor's own cells take 17 uW idle,
and the rest was the layout around it. This record covers the three attempts on it, each started
from a cause read in the per-instance power (``make power-report``) and the layout, and the layout
that went into release 1.6.

Each attempt is a layout of both tops in a work tree of its own, from the release 1.5 database of
the stage that the change touched, judged by the flow's estimate (``make LEVEL-flow-power`` with the
sign-off's activity of release-14), the flow's own timing, and a partial sign-off:
``--only slack,clocks,electrical,placement,routing,parasitics,corners,size,structure`` for timing and
``--only power,ir`` for power and IR drop. Power figures of the whole top are the partial run's
own cells and SRAM plus the tiles' release 1.5 sign-off figures (12 x 15.312 mW and 12 x 15.351 mW),
since the tiles' final DEFs are unchanged.

Where the power went
--------------------

By class, from ``make power-report`` on the sign-off's per-instance table (mW):

===================== ========= ========= ========= =========
Class                 106G, 1.5 106G, 1.6 112G, 1.5 112G, 1.6
===================== ========= ========= ========= =========
registers             3.338     3.316     3.515     3.487
clock tree and gates  1.724     1.723     2.170     2.169
other logic           1.766     1.460     2.002     1.644
repair buffers        3.194     3.114     3.000     3.148
hold buffers          1.286     0.676     0.971     0.547
own cells             11.312    10.293    11.676    11.011
hold buffers, cells   2,996     1,656     2,520     1,370
repair buffers, cells 3,061     3,255     2,813     2,990
===================== ========= ========= ========= =========

The 1.5 columns are run release-14, the 1.6 columns the partial runs of the layout of commit
14b1be9 (attempt 3 below), which the release run repeats.

Attempt 1: hold buffers
-----------------------

**Cause.** The hold repair of the routed top was traced with
``make -f Makefile -f scripts/hold_trace.mk LEVEL=nneq hold-trace`` on release 1.5's databases,
which reproduces the flow's 2,996 hold cells. The first routed repair put 1,920 of them in, and
1,089 of those on ends that already met the 5 ps margin, 966 of them on FEC register inputs:

::

    eco_2: hold repair, margin 5 ps: 1920 hold cells
      group                                       ends    hold   setup  launch capture credit  cells
      u_fec_out.llr/D                                0                                           966
      u_align.port_data/D                          209   -20.9   222.6   225.1   263.2    0.0    812
      ...
      ends under the margin: 220; cells on ends that met it before: 1089

The FEC inputs had 9.4 to 40 ps of hold slack at FF before the repair (median 23.9 ps), and 44.5
ps at sign-off after it. The top's settings cleared the repair's option that keeps it to the ends
under the margin, because sign-off had read the sample port registers' hold lower than the repair
did. So the skew at the FEC registers needed nothing. The padding came from the repair mode.

**Fix.** The top's hold repair pads only the ends under its margin, as the tile's does, with the
margin raised from 5 to 7 ps at 106G (the 112G grade had 7 ps already). The first layout (a1) took
the 106G top to 1,281 hold cells and 10.3 mW of own cells and SRAM by the flow's estimate, against
2,996 and 11.2 mW, and the 112G top to 1,050 and 10.6 mW. Sign-off then read the 112G top's sample
inputs at -6.7 ps of hold at FF (``smp_valid`` into ``u_align.port_valid``), where the flow's
session read +9.6 ps. Over the 218 sample port registers the sign-off read 6.4 to 17.3 ps lower
(median 12.5 ps). Two causes were found: sign-off takes the reference register of the port budgets
(``at_mean_arrival``) after its extraction, and the flow when it reads the constraints, which here
gave ``u_regs.data[34]`` at 224.2 ps against ``u_align.hold_data[54]`` at 231.4 ps; and its
extraction gives the clock nets about 7% more capacitance, which put the capture clock 8 ps later.
Setting the cut layers' resistance before extraction, as sign-off does, changed nothing, since the
technology LEF already gives it. The routed repair of the top therefore pads the sample inputs
against a minimum input delay of -15 ps in its own session (flow/nneq/eco.tcl), and the SDC keeps 0
(a1c).

The same trace of the release 1.6 layout reproduces its 1,656 hold cells. The sample port registers
now take most of the routed repair's cells, against the tightened input delay, and the FEC register
inputs one:

::

    eco_2: hold repair, margin 7 ps: 826 hold cells
      group                                       ends    hold   setup  launch capture credit  cells
      u_align.port_data/D                          216   -42.3   191.7   216.4   257.1    0.0    784
      u_regs.u_store.u_ram/wd_in                     9    -9.2   353.9   219.7   285.2   -8.4     11
      ...
      u_fec_out.llr/D                                1     6.5   312.9   105.2   266.6   -5.0      1
      ends under the margin: 258; cells on ends that met it before: 0

The clock stage's repair adds 660 (721 in release 1.5), mostly on the SRAM's data and address
inputs, whose clock arrives 56 to 79 ps after the registers that drive them, behind the SRAM's
clock gate and its buffer (flow/nneq/clock.tcl). That skew was left as it is.

Attempt 2: repair and port buffers
----------------------------------

**Cause.** Release 1.5 turned size recovery off. Its 432 FEC port buffers stood at BUFx6f to BUFx10
and took 1.39 mW, against 1.04 mW for BUFx2 in release 1.4, and the spine's inverters and repair
buffers kept the drives that the setup repair gave them.

**Fix.** Size recovery on the global route is back on, with the fanout of the monitor's and the
weight stages' registers kept at its drives, since those are the long spine nets that the routed
repair of release 1.5's attempts could not mend once recovery had weakened them
(runs/link_monitor.rst, "Attempts"). It took 1,317 of 1,526 candidates down a size at 106G and 1,024
of 1,162 at 112G, and the port buffers fell to BUFx2 (0.996 mW). The routed slew repair then put a
buffer behind 215 of the sample nets' inverters from ``u_align.hold_data`` (0.56 mW), so a variant
(a4) kept that fanout out of recovery as well. It kept 6,510 cells instead of 5,443 and read 10.1 mW
by the flow's estimate against 9.87 mW, so it was dropped.

Attempt 3: the clock tree
-------------------------

**Cause.** The 106G tree has 286 cells against 182 in release 1.4, for 891 more registers, and the
112G tree, with leaves of 16, 361 cells and 0.72 mW more than release 1.4's. The decision-state
copies sat at the foot of a branch that the builder balanced against the monitor's gated registers
(runs/decision_loop_clock.rst).

**Fix.** The copies get a leaf of their own two levels up (LOOP_CLOCK_REGISTERS in
flow/nneq/config.mk). It adds one buffer and gives the loop +55.9 and +78.8 ps of setup, from +32.7
and +36.9 ps, with no change in power. Leaves of 24 at 112G took the tree from 359 to 330 cells and
the grade's estimate down 0.2 mW (a3), but sign-off read +2.4 ps of setup at SS from
``u_align.hold_data[213]`` into ``u_align.history[15]``, under the 5 ps floor, so the 112G grade
keeps leaves of 16.

Figures
-------

Flow estimate of own cells and SRAM (mW), hold cells of the routed top, and the partial sign-off's
setup at SS and hold at FF (ps) and whole-top power (mW):

=========================================== ======= ======= =============== =============== ================= ================= ========== ==========
Layout                                      106G mW 112G mW 106G hold cells 112G hold cells 106G setup / hold 112G setup / hold 106G power 112G power
=========================================== ======= ======= =============== =============== ================= ================= ========== ==========
release 1.5 (release-14)                    11.2    11.3    2,996           2,520           +15.7 / +7.9      +6.6 / +4.9       198.24     199.08
a1: ends under the margin                   10.3    10.6    1,281           1,050           +13.7 / +5.0      +4.8 / -6.7       -          -
a1c: and sample inputs padded               10.4    10.8    1,579           1,316           +8.4 / +5.0       +0.3 / +6.2       -          -
a2c: and size recovery                      9.85    10.4    1,679           1,422           +12.0 / +5.4      +6.2 / +3.6       197.21     -
a3: and the loop leaf, leaves of 24 at 112G 9.87    10.2    1,664           1,659           +12.5 / +4.9      +2.4 / +6.3       -          -
a3b: the loop leaf alone (release 1.6)      9.87    10.3    1,656           1,370           +17.6 / +4.4      +5.7 / +5.8       197.22     198.41
bound                                                                                       +5 / +3           +5 / +3           197.3      198.5
=========================================== ======= ======= =============== =============== ================= ================= ========== ==========

Attempt a3b is the layout of release 1.6. Against the floors it keeps setup at SS of at least +5 ps
and hold at FF of at least +3 ps in both grades, flat timing of +11.2 ps (106G) and +3.7 ps (112G,
``map_out`` of u_tile2), 0.51% SLVT at the 112G top and 5.47% over the macro, and static IR drop of
2.08% and 2.18% against the top's 2.5%. The tiles' final DEFs are those of release 1.4 and 1.5
(c495fcb3 and c1b5d2e7). Both bounds are met, by 0.08 and 0.09 mW.

What limits it, and what was not checked
----------------------------------------

The margins on both bounds are below a tenth of a milliwatt, so any later change to the top's layout
will have to be judged against them again. The largest remaining classes are the repair buffers
(3.1 mW, mostly the spine's sample nets and the FEC port buffers) and the clock tree, which is as
large as in release 1.5. The 112G grade's leaves of 16 stay, for setup. The workload's activity was
that of release-14's sign-off for the flow's estimates, and the counting mode's power was not run
for these attempts. The hold cells' fall at 112G from 2,520 to 1,370 was not traced by endpoint
group.
