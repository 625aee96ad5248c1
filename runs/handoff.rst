Views for chip integration
==========================

The macro goes to chip integration as the views below. ``make handoff`` collects them into
build/handoff/ from the final databases of both levels (build/nneq/final.* and
build/nneq_tile/final.*) and never starts the flow. ``make handoff-check`` checks each view once
against its source, and ``make handoff-check-selftest`` shows that the checks fail on bad views.
The figures here come from ``make handoff handoff-check``, run with 4 threads on the final
layout of release 1.2 (commit 338730d, the same layout as run release-8), which gave 77 checks
passed and none failed, and from ``make handoff-check-selftest`` on commit 338730d. On release
1.1's layout (commit 03968bd, run release-5) and on release 1.0's (commit 35218b5, run release-2)
the same targets had also passed all 77.

Views
-----

================================= =================================================================
File                              Content and source
================================= =================================================================
``nneq.gds``                      build/nneq/final.gds, the routed top with the tile's GDS merged
                                  in. The kit ships no layout for ``fakeram7_128x64``, so its LEF
                                  abstract stands in: 194 pin shapes on M4 (drawn and pin
                                  datatypes), 140 pin labels and the outline, nothing inside.
``nneq.lef``                      abstract written from build/nneq/final.odb by
                                  scripts/handoff_abstract.tcl
``nneq_ss.lib``, ``_tt``, ``_ff`` timing model of each corner, written by scripts/handoff_views.tcl
``nneq.v``, ``nneq_tile.v``       the final netlists of the top and the tile
``nneq_{ss,tt,ff}.spef``,         parasitics of the top and of the tile (one copy per tile
``nneq_tile_{ss,tt,ff}.spef``     instance, read with ``read_spef -path``)
``nneq_func.sdc``,                constraints of the functional and scan shift modes, as in sdc/
``nneq_shift.sdc``
``nneq_func_resolved_ss.sdc``,    the same constraints written back by scripts/handoff_sdc.tcl from
``nneq_shift_resolved_ss.sdc``    the routed top at SS, with the port budgets as plain figures
                                  against a reference register, so that they need no procedure of
                                  the sign-off installation
``SHA256SUMS``                    checksums of all of the above
================================= =================================================================

The abstract has the 743 pins of the DEF: 662 signal pins on M7 at the south and north edges, 79 on
M4 at the west edge, and ``VDD`` with 29 M9 straps and ``VSS`` with 30. M1 to M3, M5, M6 and M8 are
blocked over the whole outline. M4 is blocked except for one spacing around each west pin, open to
the edge. On M7 every third track (1,666 of 4,997, from x = 0.016 um) is left open over the full
height, with one spacing clear on each side of a wire of the least width, and the rest of M7 is
blocked except around the pins. M9 is blocked except for the supply pins and one spacing around
them, and the Pad layer above is left to the chip's grid. The layers with openings carry
``DESIGNRULEWIDTH`` of the least width, as the tile's abstract does. OpenROAD reads the file without
warnings.

Each timing model is written in a session with that corner's libraries alone, with the tile's
Liberty view of the same corner and the SRAM's typical view, from final.odb and final.spef and from
sdc/nneq_func.sdc without its ``set_driving_cell`` lines. As for the tile's views, ``scan_en`` is
left free, so the model also has the arcs of the enable and of the shift paths.

The kit has one set of extraction rules (``rcx_patterns.rules``, a single density model), so the
three SPEF files of each level are copies of the one extraction and carry the same checksum.

Checks
------

=========================== ============================================================ =======
Check                       What is compared                                             Result
=========================== ============================================================ =======
copies                      GDS, netlists, 6 SPEF files and 2 SDC files against their    pass
                            sources, by SHA-256
``lef/size``, ``lef/pins``  size, and every pin's name, layer and shapes against the     pass
                            placed pins of build/nneq/final.def
``lef/reserved_tracks``     no obstruction within a spacing of any reserved M7 wire      pass
``lef/blockage_M1`` .. M9   the open area of each layer lies within pin access and the   pass
                            reserved tracks, and no obstruction covers a pin
``gds/*``                   one top cell, outline equal to the DEF die, instance count   pass
                            per master equal to the DEF's (34,602 of 75 masters), the
                            tile and SRAM cells present
``lib/ss``, ``tt``, ``ff``  slack of 8 ports, setup and hold, through the model against  pass
                            flat timing of both levels at the same corner (below)
equivalence                 the netlists against the RTL (not rerun, see below)          pass
=========================== ============================================================ =======

For the timing models, scripts/handoff_timing.tcl times both the flat design (both final netlists,
the top's parasitics and the tile's under every copy, sign-off's 5% OCV) and a netlist that holds
the model once. Both get the clocks at the pins, their uncertainty, zero port delays, ideal input
edges and 5 fF loads, so each slack counts from the clock pin, as the chip will time the model. The
tolerance is 2 ps. The table gives the worst slack of each port through flat timing and the model's
difference from it (model less flat), in ps.

==================== ===== ======== ======= ======== ======= ======== =======
Port                 Check Flat SS  Diff SS Flat TT  Diff TT Flat FF  Diff FF
==================== ===== ======== ======= ======== ======= ======== =======
``smp_data[0]``      setup +847.71  +0.00   +799.40  +0.00   +768.78  +0.00
``smp_data[0]``      hold  -276.52  +0.00   -207.36  +0.00   -166.14  +0.00
``smp_data[215]``    setup +840.67  +0.00   +793.49  +0.00   +765.62  +0.00
``smp_data[215]``    hold  -274.62  +0.00   -201.43  +0.00   -160.36  +0.00
``smp_valid``        setup +866.68  +0.00   +815.55  +0.00   +781.57  +0.00
``smp_valid``        hold  -298.51  +0.00   -224.44  +0.00   -181.84  +0.00
``fec_llr[0]``       setup +164.72  -0.44   +299.26  -0.28   +375.92  -0.20
``fec_llr[0]``       hold  +415.48  -0.24   +303.69  -0.14   +238.18  -0.07
``fec_llr[431]``     setup +157.67  -0.45   +288.58  -0.30   +365.00  -0.23
``fec_llr[431]``     hold  +425.89  -0.30   +314.49  -0.12   +248.93  -0.05
``fec_valid``        setup +146.93  -0.39   +282.41  -0.28   +362.01  -0.24
``fec_valid``        hold  +437.44  -0.15   +320.38  -0.11   +251.98  -0.03
``cfg_in_tdata[0]``  setup +1927.79 +0.00   +1939.13 +0.00   +1944.21 +0.00
``cfg_in_tdata[0]``  hold  -61.69   +0.00   -51.42   +0.00   -45.60   +0.00
``cfg_out_tdata[0]`` setup +1520.37 -0.08   +1643.21 -0.05   +1711.42 -0.12
``cfg_out_tdata[0]`` hold  +220.55  -0.21   +158.01  -0.16   +121.64  -0.10
==================== ===== ======== ======= ======== ======= ======== =======

The inputs agree to the hundredth of a ps, since an ideal input edge falls on the first index of
the model's tables. The outputs differ by at most 0.45 ps, the interpolation at 5 fF. The 48
comparisons are listed in build/handoff/check.txt.

The model's delay arcs are nominal. Each output's arc is the delay from ``clk`` to the output
through the whole path inside the macro (tree, clock to output, logic and wires), and in the
wrapper ``set_timing_derate -cell_delay`` scales it like any cell's, 1.05 late and 0.95 early. That
rebuilds the path that flat timing derates piece by piece. The inputs' arcs are setup and hold
checks, written from the derated paths inside the macro, and a cell-delay derate does not touch
them. ``make handoff-derate`` times each model once more without the derate and sets both beside
flat timing, which keeps sign-off's derate (runs/handoff_derate.txt, written on the release 1.2
layout). Model less flat, in ps:

====== ======= ================= ===================
Corner Ports   With the derate   Without the derate
====== ======= ================= ===================
SS     outputs -0.45 to -0.08    +11.81 to +23.95
SS     inputs  0.00              0.00
TT     outputs -0.30 to -0.05    +8.57 to +17.60
TT     inputs  0.00              0.00
FF     outputs -0.24 to -0.03    +6.71 to +13.85
FF     inputs  0.00              0.00
====== ======= ================= ===================

Without the derate the outputs read more slack in proportion to their arrival: output setup at SS
by 20.4 to 24.0 ps, as on release 1.0's layout (20 to 25 ps), and output hold at SS by 11.8 ps for
``cfg_out_tdata[0]``, whose path is shorter, up to 23.3 ps for the FEC outputs. With the derate
every comparison agrees within 0.45 ps. The chip should therefore derate the macro's arcs like
those of any cell.

The negative hold slacks at the inputs come from the macro's insertion delay. The port registers
see the clock well after the pin, and the port budgets count from that arrival (Ludlamite-NNEQ
integration notes, section "Port timing"). With the clock at the pin, the chip must hold the
sample inputs 160 to 299 ps after the clock edge (FF to SS, on the three sample ports compared)
and the configuration inputs 46 to 62 ps. The model's hold arcs carry these figures.

The netlists are checked against the RTL by the equivalence step (``make equivalence`` inside
``make signoff``) of run release-8, the release run of release 1.2, which proved both levels
equivalent (exit 0) on the netlists that are handed off.

The abstract, model and copy checks were each seen to fail once. ``make handoff-check-selftest``
moves ``smp_data[0]`` by two tracks in a copy of the abstract and lays an obstruction on the first
reserved track, which fails ``lef/pins``, ``lef/reserved_tracks`` and ``lef/blockage_M7``. It adds
50 ps to the tables of ``smp_data[0]`` in a copy of the SS model, which fails both of that port's
comparisons by -50.00 ps, and it compares the top's netlist with the tile's, which fails ``copies``.

Not checked
-----------

- DRC and LVS of the merged GDS were not run by these targets. The whole sign-off of run
  release-8 ran both on the same file (build/nneq/final.gds) and passed, the DRC on sampled windows.
  The SRAM's inside is absent from the GDS. The GDS check compares the outline and the instance
  counts, not the geometry, and it was not run on a bad GDS.
- The models were compared on 8 ports only, with ideal input edges and 5 fF loads, and in
  functional mode. Shift-mode arcs, power and the tables away from those points were not compared.
- The model leaves out the constraints' exceptions with ``-to`` (the clock crossings and their
  false hold paths), as its writer warns. They lie inside the macro and give no port arc.
- The SRAM has a typical view only, which stands in at every corner.
- The abstract has no antenna figures, and no chip router has yet been run over the reserved tracks.
- The SDC files as in sdc/ source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``)
  for the port budgets from the mean clock arrival. The resolved files need none. They were
  written once and read back by the same tool, and were not compared with the sign-off's timing.
