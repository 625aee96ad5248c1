Ludlamite-NNEQ integration notes
================================

``nneq`` is the hard macro that equalizes one PAM4 receive lane, and the chip places it once for
each lane. It takes a word of 36 samples in every cycle of ``clk`` on its south edge, returns 36 LLR
pairs in every cycle on its north edge, and is configured over a pair of AXI4-Stream ports at
``fab_clk`` on its west edge. Its behavior at the ports and registers is specified in Ludlamite-NNEQ
interface, and its structure in Ludlamite-NNEQ plan.

Views
-----

The macro is handed to chip integration as these views:

=========== ========================================================================================
View        Content
=========== ========================================================================================
GDS         the whole macro, with the twelve tiles and the SRAM merged in
LEF         the abstract: outline, signal pins, supply pins, and obstructions on M1 to M7 that leave
            the reserved M7 tracks open
Liberty     one timing model for each corner, SS (0.63 V, 100 C) for setup, FF for hold and TT for
            power, each with the macro's clock insertion delay in its arcs
netlist     the routed Verilog netlist of the top and of the tile, with the SRAM as a macro
SPEF        the parasitics of the top and of the tile for each corner, for flat timing
SDC         the constraints of the functional and scan shift modes
=========== ========================================================================================

The Liberty views are written from the constraints without driving cells, so the chip times its own
drivers into the macro's pins. The SRAM has a typical model only, so figures of paths through it are
estimates and carry twice the derate.

Pins and edges
--------------

Each group of pins stands on the edge that faces the logic behind it:

======== ====================================== ==================================================
Edge     Pins                                   Behind them
======== ====================================== ==================================================
south    ``smp_data``, ``smp_valid``            the sample port registers in the spine, reached
                                                across the south row of tiles on M7
north    ``fec_llr``, ``fec_valid``             the FEC port registers in the spine, reached across
                                                the north row of tiles on M7
west     ``cfg_in_*``, ``cfg_out_*``            the configuration logic and the SRAM in the west
                                                column
======== ====================================== ==================================================

The samples and LLRs are spread along their edges over the tile columns that use them. The places
of the clock, reset and scan pins are set by the top floorplan and given in the LEF.

A word is processed only when the next valid word arrives, because its last symbols need the first
samples of that word. At the end of a burst, the last word therefore waits in the macro until the
stream resumes (Ludlamite-NNEQ interface, section "Sample and FEC ports").

Routing and power
-----------------

The macro routes signals on M1 to M7. The tiles inside it route on M1 to M6, and the top routes over
them on M7. The chip reserves every third M7 track over the outline for its lane-to-lane buses, and
the top leaves those tracks empty over the whole macro (M7 runs north to south at a pitch of 0.064
um). Over the macro, the chip's signals may use the reserved M7 tracks and nothing else, since M8 and
M9 carry the macro's power grid.

The supply pins of that grid (``VDD``, ``VSS``) are on M9, where the chip's grid connects. Inside,
the grid reaches the M6 supply pins of every tile through M7, clear of the reserved tracks. The
specification's 3% static IR drop per rail is shared between the levels:

=================== ========== ==============================================================
Level               IR share   Counted from
=================== ========== ==============================================================
top grid            2.5%       the M9 supply pins to each tile's M6 straps and the top's cells
inside a tile       0.5%       the tile's M6 supply pins to its cells
=================== ========== ==============================================================

The SRAM is counted at 3 mW. The drop in the chip's own grid, up to the macro's supply pins, is
outside these shares.

Clocks and resets
-----------------

=============== ============================================== =====================================
Pin             Function                                       Timing
=============== ============================================== =====================================
``clk``         compute clock                                  677.6 ps, and 10 ns in scan shift
``fab_clk``     fabric clock, asynchronous to ``clk``          2.0 ns, and 10 ns in scan shift
``rst_n``       compute reset, asynchronous, active low        held low for at least 4 cycles of
                                                               ``clk``
``fab_rst_n``   fabric reset, asynchronous, active low         held low for at least 4 cycles of
                                                               ``fab_clk``
=============== ============================================== =====================================

The two clocks need no phase or frequency relation. Both resets must be applied after power-up, and
either one may later be applied alone. Each reset is synchronized by its own clock and acknowledged
through the other domain, so both clocks must run during a reset and after it, until
``cfg_in_tready`` rises. The reset lengths and what each reset does are given in Ludlamite-NNEQ
interface, section "Resets".

``scan_en`` must be low in functional mode, where ``scan_in`` is ignored. In scan shift it is high
and both clocks run at 10 ns. Chain 0 holds the fabric-domain registers, and the other seven chains
the compute-domain registers.

Configuration
-------------

The chip's host configures the macro with packets on ``cfg_in`` and receives one response for each
packet on ``cfg_out``, in order. After the resets, no word is live and ``fec_valid`` stays low until
a weight set has been loaded into the tiles and swapped in. A typical bring-up sends:

#. ``MEM_WRITE`` of store words 0 to 15, which hold set 0
#. ``LOAD`` 0, which copies set 0 into the inactive bank of every tile
#. ``SWAP``, after which every word that enters the tiles uses set 0 and is live
#. ``REG_READ`` 1, whose STATUS shows the active bank, the loaded sets and ``HIDDEN``

Packets run one at a time in the order received, so the host need not wait for a response before it
sends the next packet. The packet format, the registers, the set format and the rules of loads and
swaps are given in Ludlamite-NNEQ interface, sections "Configuration packets", "Registers", "Weight
store and weight sets" and "Loads and swaps".

Port timing
-----------

The macro is closed to the budgets below. Each counts from the mean arrival of the port's clock at
the macro's own port registers, not from the clock pin, and the port registers stay within 5% of the
period of that mean. An input budget of 270 ps, for example, means that the data may arrive up to
270 ps after the clock reaches those registers. The Liberty arcs give the same paths from the clock
pin, with the macro's insertion delay included, and the chip's timing should use them.

================================ ============= ========= ========= =============
Ports                            Clock         Input     Output    Mode
================================ ============= ========= ========= =============
``smp_data``, ``smp_valid``      ``clk``       270 ps              functional
``fec_llr``, ``fec_valid``       ``clk``                 305 ps    functional
``cfg_in_*``, ``cfg_out_*``      ``fab_clk``   1.0 ns    1.0 ns    functional
``scan_in[0]``, ``scan_out[0]``  ``fab_clk``   1.0 ns    1.0 ns    functional
other ``scan_in``, ``scan_out``  ``clk``       300 ps    300 ps    functional
every port                       both          3.0 ns    3.0 ns    scan shift
================================ ============= ========= ========= =============

Every minimum delay is 0, so the macro's hold at its ports assumes that external data changes no
earlier than the clock reaches its port registers. The budgets assume that a ``BUFx4_ASAP7_75t_L``
drives each data input and a ``BUFx8_ASAP7_75t_L`` each clock, and that each output sees at most 5 fF
(about 20 um of wire and a repeater). A longer connection needs a repeater near the pin. The
asynchronous resets are held within one period of their own clock, and their hold is not timed.

Status
------

What is not yet signed off is listed in the README's status, which should be read before any view
is used.
