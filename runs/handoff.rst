Views for chip integration
==========================

The macro goes to chip integration as the views below. ``make handoff`` collects them into
build/handoff/ from the final databases of both levels (build/nneq/final.* and
build/nneq_tile/final.*) and never starts the flow. ``make handoff-check`` checks each view once
against its source, and ``make handoff-check-selftest`` shows that the checks fail on bad views.
The figures here come from ``make handoff handoff-check``, run with 8 threads on the final
layout of release 1.1 (commit 03968bd, the same layout as run release-5), which gave 77 checks
passed and none failed, and from ``make handoff-check-selftest`` on commit 96b3b30. On release
1.0's layout (commit 35218b5, run release-2) the same targets had also passed all 77.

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

The abstract has the 743 pins of the DEF: 662 signal pins on M7 at the south and north edges, 79
on M4 at the west edge, and ``VDD`` and ``VSS`` with 32 M9 straps each. M1 to M3, M5, M6 and M8 are
blocked over the whole outline. M4 is blocked except for one spacing around each west pin, open to
the edge. On M7 every third track (1,810 of 5,429, from x = 0.016 um) is left open over the full
height, with one spacing clear on each side of a wire of the least width, and the rest of M7 is
blocked except around the pins. M9 is blocked except for the supply pins and one spacing around
them, and the Pad layer above is left to the chip's grid. The layers with openings carry
``DESIGNRULEWIDTH`` of the least width, as the tile's abstract does. OpenROAD reads the file
without warnings.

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
                            per master equal to the DEF's (39,524 of 81 masters), the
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
``smp_data[0]``      setup +828.35  +0.00   +787.20  +0.00   +759.14  +0.00
``smp_data[0]``      hold  -258.35  +0.00   -195.76  +0.00   -156.78  +0.00
``smp_data[215]``    setup +814.39  +0.00   +779.12  +0.00   +758.21  +0.00
``smp_data[215]``    hold  -255.37  +0.00   -191.87  +0.00   -156.33  +0.00
``smp_valid``        setup +794.45  +0.00   +769.22  +0.00   +747.35  +0.00
``smp_valid``        hold  -228.15  +0.00   -178.31  +0.00   -149.48  +0.00
``fec_llr[0]``       setup +170.40  -0.32   +304.13  -0.21   +380.89  -0.08
``fec_llr[0]``       hold  +410.64  -0.26   +298.99  -0.13   +233.47  -0.08
``fec_llr[431]``     setup +177.62  -0.27   +303.66  -0.23   +376.22  -0.07
``fec_llr[431]``     hold  +406.60  -0.34   +301.09  -0.16   +239.14  -0.11
``fec_valid``        setup +155.35  -0.39   +287.89  -0.19   +365.38  -0.11
``fec_valid``        hold  +430.80  -0.20   +316.12  -0.13   +249.48  -0.08
``cfg_in_tdata[0]``  setup +1926.57 +0.00   +1938.30 +0.00   +1943.18 +0.00
``cfg_in_tdata[0]``  hold  -59.18   +0.00   -49.23   +0.00   -44.42   +0.00
``cfg_out_tdata[0]`` setup +1522.27 -0.03   +1644.32 -0.24   +1712.94 -0.07
``cfg_out_tdata[0]`` hold  +222.20  -0.14   +159.00  -0.11   +122.17  -0.08
==================== ===== ======== ======= ======== ======= ======== =======

The inputs agree to the hundredth of a ps, since an ideal input edge falls on the first index of
the model's tables. The outputs differ by at most 0.39 ps, the interpolation at 5 fF. The 48
comparisons are listed in build/handoff/check.txt.

The model's delay arcs are nominal. Timed without the 5% derate, the model's outputs read 20 to
25 ps more slack than flat timing at SS on release 1.0's layout, and with it they agree; this was
not repeated on release 1.1's. Its setup and hold arcs already
hold the derated paths inside the macro. The chip should therefore derate the macro's arcs like
those of any cell.

The negative hold slacks at the inputs come from the macro's insertion delay. The port registers
see the clock well after the pin, and the port budgets count from that arrival (Ludlamite-NNEQ
integration notes, section "Port timing"). With the clock at the pin, the chip must hold the
sample inputs 149 to 258 ps after the clock edge (FF to SS, on the three sample ports compared)
and the configuration inputs 44 to 59 ps. The model's hold arcs carry these figures.

The netlists are checked against the RTL by the equivalence step of the release run release-5
(``make equivalence`` inside ``make signoff``), which proved both levels equivalent (exit 0) on the
netlists that are handed off.

The abstract, model and copy checks were each seen to fail once. ``make handoff-check-selftest``
moves ``smp_data[0]`` by two tracks in a copy of the abstract and lays an obstruction on the first
reserved track, which fails ``lef/pins``, ``lef/reserved_tracks`` and ``lef/blockage_M7``. It adds
50 ps to the tables of ``smp_data[0]`` in a copy of the SS model, which fails both of that port's
comparisons by -50.00 ps, and it compares the top's netlist with the tile's, which fails ``copies``.

Not checked
-----------

- DRC and LVS of the merged GDS were not run by these targets. The whole sign-off of run
  release-5 ran both on the same file (build/nneq/final.gds) and passed, the DRC on sampled windows.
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
