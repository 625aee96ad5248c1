Power baseline
==============

The 106G macro takes 207.0 mW in its sign-off run (test=workload, mode func, corner TT), and release
1.4 must cut that figure by 7%, or 14.5 mW. The twelve tiles carry 193.3 mW of it, so most of the
cut has to come from the tile. With the top left as it is, each tile must lose 1.21 mW, or 7.5% of
its 16.11 mW. The 112G grade's 210.5 mW asks for 14.7 mW in the same way. ``make power-report`` is
the instrument for that work. It sums the per-instance table that the sign-off run writes for each
level (LEVEL/power/instances.tsv) by class, by unit and by register bus, into build/power/LEVEL.txt.
This record holds its baseline on release 1.3.

Run release-10 is ``make signoff`` from a clean clone of commit 16bff97, with the whole sign-off
of all four levels. Its sign-off folder was reported with ``make power-report POWER_SIGNOFF=FOLDER``
(FOLDER being that run's build/signoff) and scripts/power_report.py of commit 80d334d, which
changes no design or flow file.

How the figures are counted
---------------------------

Every figure is the sign-off run's own, summed from its table, and the report adds nothing to it.
A cell is classed by its master first: registers (DFF, SDF and latches), clock gates (ICG), adders
(FA, HA, MAJ) and physical cells (tap, fill, decap, tie). Buffers and inverters that the layout
inserts are then classed by the flat names it gives them:

================ =============================================================================
Class            Instance names
================ =============================================================================
clock tree       ``clkbuf_*`` and ``clkload*``, and the clock scripts' own ``late_clock*``
                 (tile) and ``sram_clock_buffer*`` (top)
hold buffers     ``hold<n>``
repair buffers   ``rebuffer<n>``, ``split<n>``, ``input<n>``, ``output<n>``, ``load_slew<n>``,
                 ``max_length<n>`` and ``wire<n>``
================ =============================================================================

Every other standard cell is other logic, including the 959 gates (0.33 mW) that the layout
remaps in the tile under ``remap<n>`` names. A master that is neither a kit cell nor one of the
design's macros stops the report.

At the top, the tiles' rows in the table read 0, because the top's figure counts each tile at the
power_mw of the tile's own run. The SRAM's row holds 0.185 mW from its Liberty view, and the
sign-off adds the 3.0 mW that its limits give for the SRAM (``power.macro_mw``). The report reads
the report.json beside the table and stops unless the classes sum to power_mw less macro_power_mw.
At all four levels they agree to within rounding. The sign-off's clock_power_mw is exactly our
clock tree and clock gates, and its sequential_power_mw our registers.

By class
--------

Power in mW. Repair buffers include the inverters that rebuffering inserts, which the line below
them shows on their own.

=================== ======== ======== ======== ========
Class (106G)        Tile              Top
------------------- ----------------- -----------------
\                   cells    mW       cells    mW
=================== ======== ======== ======== ========
registers           3,018    5.56     2,186    4.06
clock tree          175      1.80     214      1.69
clock gates         73       0.06     3        0.00
adders              4,030    2.60     5        0.00
other logic         13,903   4.86     5,362    1.56
repair buffers      1,507    1.15     2,315    2.78
repair inverters    767      0.36     0        0.00
hold buffers        311      0.09     1,075    0.41
physical            15,813   0.00     23,429   0.00
all but macros      38,830   16.11    34,589   10.51
=================== ======== ======== ======== ========

=================== ======== ======== ======== ========
Class (112G)        Tile              Top
------------------- ----------------- -----------------
\                   cells    mW       cells    mW
=================== ======== ======== ======== ========
registers           3,018    5.86     2,186    4.26
clock tree          197      2.06     259      1.99
clock gates         73       0.06     3        0.00
adders              4,030    2.79     5        0.00
other logic         12,613   4.30     5,386    1.74
repair buffers      1,352    1.14     2,137    2.94
repair inverters    706      0.45     0        0.00
hold buffers        259      0.08     2,138    0.98
physical            16,759   0.00     23,499   0.00
all but macros      38,301   16.28    35,613   11.93
=================== ======== ======== ======== ========

A register takes 1.84 uW in the 106G tile, so the 3,018 flops are a third of the tile. In the
tile's other logic, inverters take 1.17 mW and XOR and XNOR gates 0.92 mW.

The top's figure splits into the tiles at their own figure, the SRAM and the top's own cells:

======================== ====================== ======================
\                        106G                   112G
======================== ====================== ======================
top (power_mw)           206.99                 210.53
twelve tiles             12 x 16.11 = 193.30    12 x 16.28 = 195.41
SRAM                     3.18                   3.19
top's own cells          10.51                  11.93
======================== ====================== ======================

Units
-----

Only the registers and clock gates keep their unit's path in the final netlist. Synthesis names
the rest of its cells ``_<n>_`` and the layout gives its cells flat names, so those stand in rows
of their own and are not traced to a unit. In the tile that flat logic takes 7.13 mW (44%), which
the table cannot split. The area report's fan-out shares (runs/area_report.rst) show how it would
divide.

============================== ========= ========= =========
Tile unit                      Registers 106G mW   112G mW
============================== ========= ========= =========
``g_copy[0].u_copy``           448       1.26      1.34
``g_copy[1].u_copy``           448       1.24      1.33
``g_copy[2].u_copy``           448       1.26      1.34
``u_resolve``                  332       0.83      0.84
``u_bank``                     1,272     0.81      0.85
``window``                     54        0.16      0.16
``g_stage[*]`` (clock gates)   0         0.02      0.03
``stage_live``, ``stage_tag``  16        0.03      0.03
flat synthesis names           0         7.13      7.07
clock tree                     0         1.80      2.06
repair buffers                 0         1.15      1.14
remapped logic                 0         0.33      0.02
hold buffers                   0         0.09      0.08
============================== ========= ========= =========

The top's units have the same form. The six synchronizers and the flat handshake registers
(``compute_*``, ``fabric_*``, ``tile_rst_n``) take 0.04 mW together and are left out.

============================== ========= ========= =========
Top unit                       Registers 106G mW   112G mW
============================== ========= ========= =========
``u_align``                    452       1.44      1.50
``u_fec_out``                  433       1.17      1.19
``u_rsp_fifo``                 416       0.74      0.79
``u_decide``                   115       0.27      0.34
``u_cmd_fifo``                 372       0.25      0.25
``u_cfg_tx``                   111       0.07      0.07
``u_cfg_rx``                   89        0.06      0.06
``u_regs``                     172       0.03      0.04
flat synthesis names           0         1.53      1.73
repair buffers                 0         2.78      2.94
clock tree                     0         1.69      1.99
hold buffers                   0         0.41      0.98
============================== ========= ========= =========

Register buses of the tile
--------------------------

A bus is the register's name without its bit index and synthesis suffix, with generate indexes as
``[*]``, so the three copies sum in one row. These are the ten largest by power in the 106G tile:

========================================================================== ====== ======= =======
Bus                                                                        Flops  106G mW 112G mW
========================================================================== ====== ======= =======
``g_copy[*].u_copy.difference``                                            216    0.65    0.74
``g_copy[*].u_copy.hidden_sum``                                            180    0.52    0.55
``g_copy[*].u_copy.g_hidden[*].u_reduce.u_tree.g_row[*].g_second.held``    180    0.51    0.54
``g_copy[*].u_copy.g_hidden[*].u_reduce.u_tree.g_row[*].g_first.held``     180    0.47    0.51
``g_copy[*].u_copy.llr_candidates``                                        144    0.40    0.38
``g_copy[*].u_copy.logit``                                                 132    0.40    0.43
``u_resolve.entry_llr_held``                                               144    0.36    0.36
``u_resolve.entry_llr``                                                    144    0.36    0.36
``g_copy[*].u_copy.g_logit[*].u_reduce.u_tree.g_row[*].g_second.held``     108    0.30    0.31
``g_copy[*].u_copy.g_logit[*].u_reduce.u_tree.g_row[*].g_first.held``      120    0.29    0.30
========================================================================== ====== ======= =======

The weight stores (``u_bank.g_bank[*].w1_store``, ``dfe_store`` and ``w2_store``, 632 flops) take
0.01 mW in all, because each field's clock gate runs only for the beat that writes it, and the
workload loads no weights.

Against the expected figures
----------------------------

The 106G figures agree with those expected for the tile (registers 5.56 mW in 3,018 flops, clock
gates 0.06 mW) and for the top's own 10.51 mW (registers 4.06, repair buffers 2.78 in 2,315 cells,
clock tree 1.69, logic 1.56, hold buffers 0.41), and the SRAM comes to 3.18 mW. Two lines of the
tile differ by what the names count:

- The clock tree holds 175 buffers at 1.80 mW, the 173 ``clkbuf_*`` buffers (1.79 mW) and the two
  ``late_clock`` buffers (0.01 mW) that the tile's clock script puts on the gated clock nets.
- The repair buffers hold 767 inverters named ``rebuffer<n>`` (0.36 mW). Counted as logic, they
  give logic with adders of 7.83 mW and repair and hold buffers of 0.88 mW (0.78 repair, 0.09
  hold), as expected. We keep them in repair, since the layout's timing repair put them there, so
  our logic with adders is 7.46 mW and repair and hold 1.24 mW.

What the record does not show
-----------------------------

- Leakage is tiny at TT (0.03 mW of the tile's 16.11 mW), and the table holds no other corner.
- The SRAM's 3.18 mW is its model's figure, not a measured one: 3.0 mW from the sign-off limits
  and 0.19 mW from its Liberty view.
- The activity comes from one workload in a run without cell delays, so glitch power is left out,
  and any mode that wakes the weight stores is not covered.
- The flat logic of each level is not split into units.

Checks
------

``make power-report-selftest`` passed on commit 80d334d at both levels. It reads committed samples
of run release-10's tables (scripts/testdata/power) and fails, each on its own fault, on a copy with
the last line cut short, a value that is no number, the header taken out, an empty file, a cell
that no class takes and a missing table. Its sample itself passes. A copy of the tile's report.json
with power_mw raised by 0.1 mW stopped the report with ``FAIL total``. The landing checks
(``make check``) were not run.
