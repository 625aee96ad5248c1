Sizing of the hidden layer
==========================

Runs sizing-h4 and sizing-h5. The first synthesis used ``HIDDEN`` = 4, as planned. The tile came out
at 20,023 cells (3,480 flip-flops, 13 clock gates, 2,902 um2), well below the estimate of 27,000, and
the top's own logic at 7,788 cells (2,186 registers, 1,494 um2) besides the twelve tiles and the SRAM.

========== ======= ============= ================= ============ ==========
``HIDDEN`` Cells   Flip-flops    Synthesis um2     Placed WNS   Tree WNS
========== ======= ============= ================= ============ ==========
4          20,023  3,480         2,902             +19.8 ps     -8.8 ps
5          23,569  3,990         3,367             +23.4 ps     +7.1 ps
========== ======= ============= ================= ============ ==========

Trial synthesis of the tile alone at the other values, without the setting that keeps register
polarity, gave 12,851 cells at 2 and 15,762 at 3 (19,011 at 4), so 5
is nearest to 27,000 and is now the value in ``rtl/nneq_defs.vh``. Throughput is unchanged, because
every copy still takes one symbol per cycle. At 5 the worst placed path is the bias into the hidden
sums (``u_bank.b1`` to ``hidden_sum``, +23.4 ps), with ``dec_state`` into ``llr_out`` next at
+26.7 ps.

The top's own logic is far below the estimate of 20,000 cells: 7,788 at the first synthesis. Its
largest parts are the FEC port register (433 flip-flops), the port and hold registers, the prefix
network and the configuration path, and the function needs nothing more. We have neither padded
the top nor cut any function to meet it, so the west column and the spine come out smaller than the
plan's first outline, and the outline follows the measured areas.

The tree WNS at ``HIDDEN`` = 4 (-8.8 ps, TNS -156 ps) was only on ``dec_state`` into ``llr_out``.
At 5 the tile's outline is larger (core 52.3 x 99.9 um). After the tree that path has +7.8 ps,
and the worst is ``win_live`` into the enable of the window stage's clock gate at +7.1 ps.
