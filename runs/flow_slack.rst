Routed setup slack of the tile in the flow and at sign-off
==========================================================

The routed nneq_tile is timed twice. The layout flow's ECO step extracts the tile itself and
reports its final slack in ``reports/final_summary.rpt``, and sign-off extracts the same layout
again in OpenROAD and times it in its own SS script. Both read the kit's ``rcx_patterns.rules``,
the SS libraries and ``sdc/nneq_tile_func.sdc`` (677.6 ps clock, 20 ps setup uncertainty, 5% late
and early derate on cells and nets). Their worst setup slack at SS differs:

================================================= =========== ============ ==========
Layout                                            Flow, ps    Sign-off, ps Difference
================================================= =========== ============ ==========
release 1.1, run release-5, commit d40cc6a        +6.5        +15.0        8.5
the 1.2 layout (``build/nneq_tile``)              +13.0       +15.2        2.2
================================================= =========== ============ ==========

The 1.1 figures come from the flow's ``final_summary.rpt`` and ``final_setup_paths.rpt`` of
release-5 and from sign-off's ``timing/func/SS/setup.rpt``. The 1.2 figures come from the flow's
final reports of the 1.2 layout (``final.def`` with MD5 63b21b48) and from a partial sign-off of
it, which ran the slack, clock and electrical checks and passed all three. It gives +15.16 ps of
setup at SS and +4.70 ps of hold at FF. The 1.2 RTL changes only the source of the carry-save
trees.

How it was measured
-------------------

We timed both layouts again with one factor changed at a time, in a scratch folder outside the
repository. Sign-off's own SS script (``timing/func/SS/sta.tcl``) was copied with only the SPEF
path, the library list or the CRPR switch changed, and run in OpenROAD on sign-off's copy of the
layout. The flow's set-up (``flow/common/setup.tcl`` with both corners, ``setRC.tcl`` and
``scan_en`` left free, then ``read_spef``) was run in the layout flow's own timer on the flow's
``final.odb``, and for 1.1 also in OpenROAD on sign-off's copy. Worst setup slack at SS, in ps:

============================================= ================ =========== ===========
Timer and set-up                              Parasitics       1.1         1.2
============================================= ================ =========== ===========
sign-off script                               sign-off SPEF    +14.96      +15.16
sign-off script                               flow's SPEF      +6.49       +13.02
sign-off script, kit's unchanged SEQ Liberty  sign-off SPEF    +14.96      not run
sign-off script, CRPR off                     sign-off SPEF    +10.26      not run
flow's set-up, flow's timer                   flow's SPEF      +6.45       +13.00
flow's set-up, flow's timer                   sign-off SPEF    +14.94      +16.04
flow's set-up, OpenROAD                       flow's SPEF      +6.49       not run
flow's set-up, OpenROAD                       sign-off SPEF    +14.96      not run
============================================= ================ =========== ===========

Each set-up reproduces its own report, and on release 1.1 the SPEF alone moves either set-up from
one figure to the other. Sign-off's SEQ Liberty copies drop a ``when`` condition on the clock
gates and change nothing. CRPR is worth 4.7 ps on the worst path in both, and the two timers agree
within 0.05 ps on the same SPEF.

Where the difference is
-----------------------

The parts of the worst paths, flow minus sign-off, as they act on slack (ps, each part rounded
on its own). The 1.1 path runs from ``u_bank.dfe_difference[63]`` to
``g_copy[1].u_copy.llr_candidates[22]``. On 1.2 the flow's worst runs from ``window[29]`` to
``g_copy[2].u_copy.g_hidden[0].u_reduce.u_tree.g_row[7].g_second.held``, and sign-off's worst
from the port ``dec_state[0]`` to ``u_resolve.llr_out[4]``.

================================== ============ ============== ================
Part                               1.1 worst    1.2 flow's     1.2 sign-off's
                                                worst          worst
================================== ============ ============== ================
launch clock or input arrival      -1.96        -1.86          -0.86
data path                          -8.22        -2.80          -1.51
capture clock                      +1.61        +1.39          +1.30
CRPR credit                        +0.05        +0.04          0.00
setup time                         +0.02        +0.10          +0.01
uncertainty                        0.00         0.00           0.00
total                              -8.51        -3.12          -1.06
slack in the flow                  +6.45        +13.00         +14.10
slack at sign-off                  +14.96       +16.12         +15.16
================================== ============ ============== ================

The parasitics explain it. The flow's SPEF has 11% more capacitance than sign-off's (18.87 against
17.00 pF on 1.1, 19.01 against 17.11 pF on 1.2, median per net +17%) and 2% less resistance
(sign-off sets the cut layers' resistance, 17.2 ohm on V1 to V3, before it extracts). The extra
load slows clock nets too, so launch and capture latency largely cancel and the data path carries
the rest. Of the 8.2 ps on the 1.1 path, 3.2 ps sit at the launch flop's ``QN`` (net ``_00564_``,
2.96 fF all to ground in the flow's SPEF, against 1.87 fF to ground and 0.59 fF of coupling in
sign-off's), 1.4 ps at the OR2 that it drives, and 3.5 ps over the 14 cells after it. The flow's
capture side of that path::

  677.6  677.6   clock clk (rise edge)
  163.1  840.7   clock network delay (propagated)
  -20.0  820.7   clock uncertainty
    4.8  825.4   clock reconvergence pessimism
  -23.2  802.2   library setup time

The 1.2 input path shows a second, smaller part. Its input delay counts from the register that
``at_mean_arrival`` picks when the SDC is read. The flow reads the SDC with both corners loaded and
no parasitics yet, and picks ``g_copy[0].u_copy.decision_map[0]/CLK``. Sign-off reads it after its
SPEF and picks ``u_bank.w2[57]/CLK``. With sign-off's SPEF in both set-ups, the flow's reference
arrives 1.1 ps earlier and the flow reads 0.8 to 0.9 ps more slack on the ``u_resolve.llr_out``
ends fed from ``dec_state`` (+16.04 against +15.16 ps on ``llr_out[4]``). The parasitics take
1.9 ps off that path, so the flow is still 1.1 ps below sign-off there.

What it means for the flow's margins
------------------------------------

For setup the flow is conservative. Its ECO repairs to ``ECO_SETUP_MARGIN = 0`` on its own
extraction, and sign-off then finds more slack on nearly every end. Under sign-off's script, its
worst ends have this much more slack with its own SPEF than with the flow's (ps):

====================== ======================= =======================
Sign-off's worst ends  1.1, median (range)     1.2, median (range)
====================== ======================= =======================
10                     4.3 (3.8 to 8.5)        1.7 (1.1 to 3.1)
100                    4.2 (0.3 to 8.5)        3.8 (0.8 to 6.1)
1,000                  4.5 (-0.1 to 10.5)      4.4 (-0.1 to 13.3)
all 6,155              2.1                     2.2
====================== ======================= =======================

A zero target in the flow is thus worth about +4 ps at sign-off on most near-critical ends, and
+1 to +2 ps on the ``dec_state`` input paths. The gain is per net and falls to -0.1 ps on a few
ends, so it cannot be taken back as a negative setup margin, and we leave ``ECO_SETUP_MARGIN`` at
0. The flow's summary is a floor, and sign-off's figure is the one to release.

For hold the flow is optimistic, since the extra capacitance also slows the short paths. The
flow's worst hold at its fast corner is +5.1 ps on 1.1 and +5.2 ps on 1.2. The same set-up with
sign-off's SPEF gives +4.55 and +4.68 ps, and sign-off at FF gives +4.6 and +4.7 ps. The flow's
``HOLD_SLACK_MARGIN = 5`` therefore lands about 0.5 ps lower at sign-off. That still passes, and
no setting was changed. Should hold at sign-off come close to zero, the flow's final timing would
be better read with sign-off's extraction than with its own.

Not checked
-----------

We did not trace why the flow's extraction finds more capacitance (model, coupling threshold or
geometry). TT and FF setup and the shift mode were not compared, and the library and CRPR runs
were made on 1.1 only. With the same SPEF the flow's set-up gives the 46 output ports
(``map_out``, ``llr_out``, ``scan_out``) 19.5 to 26.7 ps less slack than sign-off, because its
timer takes the reference register's capture clock early (on 1.2's ``llr_out[22]`` 160.1 ps plus
11.2 ps of CRPR credit, against 190.8 ps at sign-off). These ends keep 22 ps or more in the flow
and 50 ps or more at sign-off, and this was not followed further.
