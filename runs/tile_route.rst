Tile routing, hold ECO and sign-off
===================================

Run tile-route takes the tile at ``HIDDEN`` = 5 from the clock tree to GDS (``make nneq_tile-layout``,
6 threads, 55 s from a clean build). Run tile-signoff is the whole sign-off on that GDS.

Global routing with a 25% capacity reduction on every layer first left 175 tracks of overflow, and
none after two rounds. Decap and filler cells are placed before detailed routing because the decap
cells carry M1 shapes, and both the L and R filler sets are needed, since the RVT clock gates leave
RVT gaps that L fill alone cannot close. Detailed routing went from 1,641 to 0 violations in six
rounds.

The routed, extracted tile had setup to spare but missed hold at FF on one input:

::

    hold  -3.2 ps  FF  win_data[16] -> window[16]   (signoff --only timing: -3.7 ps)

The input budget gives ``win_data`` a minimum delay of 0, so the window register needs its own
hold margin. The ECO stage (``flow/nneq_tile/eco.tcl``) repairs hold with a 5 ps margin on the
routed database, removes the wires of every net whose pins changed, and routes them again.

============= ======== ======= ========= ======== ===== ========
Stage         WNS ps   TNS ps  Hold ps   Overflow DRC   Area um2
============= ======== ======= ========= ======== ===== ========
clock tree    +7.1     0       +6.6      -        -     3,947
global route  +3.05    0       -0.18     0        -     3,947
routed        +10.8    0       -3.2      0        0     3,947
ECO           +10.8    0       +9.3      0        0     3,972
sign-off      +13.0    0       +8.4      -        0     3,939
============= ======== ======= ========= ======== ===== ========

The ECO added 309 hold buffers, resized 70 cells and rerouted 123 nets. The whole sign-off then
passed: 26 checks, with frozen, macros, antenna, rebuilt, levels, goals, faults and record not
applicable on the first recorded run. Its excerpt is in signoff/nneq_tile.txt. Clock latency is
184 ps with 17.4 ps of skew, power on the top's workload is 18.8 mW, and the static drop is 0.43%
against the tile's share of 0.5%.

Not checked by this run: the DRC deck ran on 36 of the 66 windows of 10 um, and the ``rtl`` check
rests on random cycles for 833 of its 12,014 compare points.
