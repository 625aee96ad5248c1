Area baseline
=============

The tile must lose about 268 um2 of synthesized cell area, counted with scan flops, for the top to
meet its outline: from 3,658.2 um2 to about 3,390 um2. ``make area-report`` is the instrument for
that work. It counts the cell area of each level's synthesized and final netlist by class, by unit
and by register bus, into build/area/LEVEL_synth.txt and LEVEL_final.txt. This record holds its
baseline on release 1.0.

Run area-baseline: the design of commit 1bc68ab, built in an empty build folder with ``make
THREADS=4 tile`` and then ``make THREADS=4 top``, and reported with ``make area-report`` from
commit 3c56081, which adds the report and changes no design or flow file.

How the figures are counted
---------------------------

scripts/area_report.py reads one flat netlist and takes each cell's area from the SIZE of its LEF
macro (the kit's cells, and at the top the tile's abstract and the SRAM's LEF). The figure "with
scan" counts every DFFHQNx<n> at the area of its scan twin SDFHx<n>, as the tile's floorplan does
when it sizes the outline, so the tile's synthesized figure is the floorplan log's 3,658.2 um2. In
the final netlists every flop is already a scan flop, and both figures are the same.

Registers and hard macros count to the unit of their instance name. Any other cell counts to the
units of the registers, hard macros and output ports that its fan-out cone reaches first, in equal
parts when it reaches several. The clock gates and the clock tree thus go to the units whose
registers they clock, and the logic in front of an output port goes to the level itself. The
units of the tile are the three network copies, ``u_bank`` and ``u_resolve``. At the top, the
twelve tiles form one unit and the SRAM (``u_regs.u_store.u_ram``) another, and every other unit
is the first name of the instance path.

A register bus is the register's name without its bit index and the synthesis suffix (such as
``$_DFF_P_``), with generate indexes written as ``[*]``. The three network copies and the two
weight banks are therefore summed in one row.

The final netlists hold no tap, fill or decap cells, because the layout writes physical-only cells
to the DEF alone, so these are not counted. Buffers and inverters are also split by the names that
the layout gives them, which shows how much of the final area is clock tree, hold and repair.

Tile
----

Every area is in um2, and the synthesized area is given with scan flops.

=============================== ============ ============= ========== ============
Class                           Synthesis    Synthesis     Final      Final
                                cells        area          cells      area
=============================== ============ ============= ========== ============
registers                       3,990        1,455.3       3,990      1,455.3
clock gates (ICG)               13           3.4           13         3.4
adder cells (FA, HA, MAJ)       4,077        815.9         4,089      816.3
inverters                       5,120        235.0         5,680      274.8
buffers                         2            0.1           1,963      183.8
clock tree buffers                                         249        44.9
hold buffers                                               1,140      86.7
repair buffers                                             574        52.2
other logic                     10,366       1,148.4       10,742     1,205.6
tie cells                       1            0.0           0          0.0
all                             23,569       3,658.2       26,477     3,939.3
=============================== ============ ============= ========== ============

Without scan twins the synthesized registers take 1,164.4 um2 and the tile 3,367.3 um2. The final
inverters include 646 from rebuffering (41.0 um2) and 148 from remapping (6.5 um2).

=============================== ============ ============= ========== ============
Unit                            Synthesis    Synthesis     Final      Final
                                registers    area          cells      area
=============================== ============ ============= ========== ============
``g_copy[0].u_copy``            772          917.1         6,652      961.4
``g_copy[1].u_copy``            772          920.0         6,671      964.4
``g_copy[2].u_copy``            772          920.9         6,793      973.7
``u_bank``                      1,272        685.3         4,817      790.2
``u_resolve``                   332          184.9         1,127      195.9
tile level                      70           30.0          418        53.5
=============================== ============ ============= ========== ============

The three copies take 75.4% of the synthesized area (2,758.0 um2), so a cut in the copy counts
three times over. The twelve largest register buses hold 3,320 of the 3,990 registers. Their
synthesized area with scan flops:

======================================= ====== ==========
Bus                                     Bits   Area um2
======================================= ====== ==========
``g_copy[*].u_copy.product``            1,050  382.7
``g_copy[*].u_copy.logit_product``      480    175.0
``u_bank.g_bank[*].w1_store``           280    102.1
``g_copy[*].u_copy.difference``         234    85.3
``u_bank.g_bank[*].dfe_store``          192    70.0
``g_copy[*].u_copy.hidden_sum``         180    65.6
``u_bank.dfe_difference``               168    61.4
``u_bank.g_bank[*].w2_store``           160    58.3
``g_copy[*].u_copy.llr_candidates``     144    52.5
``g_copy[*].u_copy.logit``              144    52.5
``u_resolve.entry_llr``                 144    52.5
``u_resolve.entry_llr_held``            144    52.5
======================================= ====== ==========

Top
---

The top holds 13 hard macros of 65,076.4 um2 (twelve tiles of 5,392.9 um2 and the SRAM of
361.2 um2) in both netlists. The tables give its standard cells, in um2, with scan flops in the
synthesized netlist (1,124.3 um2 without).

=============================== ============ ============= ========== ============
Class                           Synthesis    Synthesis     Final      Final
                                cells        area          cells      area
=============================== ============ ============= ========== ============
registers                       2,186        796.9         2,186      796.9
clock gates (ICG)               3            0.8           3          0.8
adder cells (FA, HA, MAJ)       5            1.0           5          1.0
inverters                       2,238        99.3          2,270      111.3
buffers                         2            0.1           3,546      339.3
clock tree buffers                                         231        30.6
hold buffers                                               1,298      108.9
repair buffers                                             2,017      199.7
other logic                     3,086        385.5         3,330      411.8
tie cells                       2            0.1           8          0.3
all standard cells              7,522        1,283.7       11,348     1,661.3
=============================== ============ ============= ========== ============

=============================== ============ ============= ========== ============
Unit                            Synthesis    Synthesis     Final      Final
                                registers    area          cells      area
=============================== ============ ============= ========== ============
``u_tile*``                     0            11.4          759        56.8
``u_regs.u_store.u_ram``        0            3.6           443        36.9
``u_align``                     452          205.4         2,119      306.2
``u_fec_out``                   433          218.5         1,293      235.5
``u_rsp_fifo``                  416          213.2         1,201      226.8
``u_cmd_fifo``                  372          194.2         1,125      203.0
``u_decide``                    115          136.8         1,506      194.2
``u_regs``                      172          133.8         1,035      149.7
``u_cfg_tx``                    111          92.3          679        97.5
``u_cfg_rx``                    89           46.0          310        52.6
six synchronizers               12           4.7           43         7.0
top level                       14           23.7          835        94.9
=============================== ============ ============= ========== ============

The final cells of ``u_tile*`` (759 besides the tiles) and of the SRAM (443) are mostly the buffers
in front of their pins. The twelve largest register buses, with scan flops:

======================================= ====== ==========
Bus                                     Bits   Area um2
======================================= ====== ==========
``u_fec_out.llr``                       432    157.5
``u_rsp_fifo.slot``                     392    142.9
``u_cmd_fifo.slot``                     348    126.8
``u_align.hold_data``                   216    78.7
``u_align.port_data``                   216    78.7
``u_decide.pre_map``                    88     32.1
``u_cfg_rx.data``                       64     23.3
``u_regs.data``                         64     23.3
``u_cfg_tx.data_high``                  32     11.7
``u_cfg_tx.data_low``                   32     11.7
``u_cfg_tx.status_beat``                32     11.7
``u_regs.scratch``                      32     11.7
======================================= ====== ==========

Checks
------

``make area-report-selftest`` passed at both levels on commit 3c56081. The report failed on a copy
of each synthesized netlist with the first cell's master renamed to one that no LEF has (``FAIL
masters``), on a copy cut in half (``FAIL netlist``, the netlist ends inside a statement) and on a
module without cells, and it passed on the netlist itself. With the top's final.v moved away,
``make area-report`` stopped with ``FAIL netlist`` and left no report for it. The landing checks
(``make check``), which now run the self-test after the top's bench, were not run.
