Ludlamite-NNEQ plan
===================

Network arithmetic
------------------

Each of the 36 copies computes one symbol from a window of seven samples x0..x6, where x3 is the
symbol's own sample and xj is the sample at offset j - 3. All quantities are two's complement
integers, and every step below is exact except where a rounding or a saturation is named.

==================== ========================================================== ===============
Step                 Definition                                                 Range, width
==================== ========================================================== ===============
sample               xj                                                         -32..31, 6 bits
hidden sum           v[h] = b1[h] + sum over j of w1[h][j] * xj                 -1864..1919, 12 bits
rounding add         t = v + 2^(s-1) for s >= 1, t = v for s = 0                exact, see below
shifted              r = floor(t / 2^s) (arithmetic shift right by s)           -1864..1919
activation           a[h] = r clamped to 0..15                                  0..15, 4 bits unsigned
logit                y[k] = b2[k] + sum over h < HIDDEN of w2[k][h] * a[h]      12 bits for any HIDDEN <= 8
hypothesis           z[p][k] = y[k] + dfe[p][k], for p = 0..3                   12 bits
decision             d[p] = the k with the largest z[p][k]; on a tie the lowest k
bit LLRs             m[p] = max(z[p][0], z[p][1]) - max(z[p][2], z[p][3])       saturated to -32..31
                     l[p] = max(z[p][0], z[p][3]) - max(z[p][1], z[p][2])       saturated to -32..31
==================== ========================================================== ===============

The shift s is the set's ``shift`` field (0..15). For s up to 11 the rounding add fits in 13 bits
(1919 + 1024 = 2943). For s of 12 and above every hidden sum gives r = 0 or, for a negative sum, a
value that clamps to 0, so the hardware needs no more than 13 bits. Note that 12 bits are not
enough: with v = 1919 and s = 9, t = 2175. The rounding is round half up: a value exactly half-way
between two results goes to the larger one. A negative hidden sum always gives an activation of 0,
since the rounded and shifted value of a negative number is at most 0.

The Gray map is level 0 = 00, 1 = 01, 2 = 11, 3 = 10 (first bit, second bit). The first bit is 0 for
levels 0 and 1, and the second bit is 0 for levels 0 and 3, which gives the LLRs above. A positive
LLR says the bit is more likely 0.

The copy evaluates all four hypotheses p of the previous symbol's decision. Its map f sends p to d[p].
Once the previous decision is known, the copy's decision is f[p] and its LLR pair is (m[p], l[p]).

Pipeline
--------

The stream runs through 14 register edges from the sample port to the FEC port. Edges are counted
from the edge that takes the word at the port (edge 1).

====== ======================= ================================================================
Edge   Where                   Register
====== ======================= ================================================================
1      top, ``nneq_align``     sample port register
2      top, ``nneq_align``     hold register; the next word is in the port register
3      tile                    window register, with the word's bank and live bit
4..6   tile, ``nneq_copy``     hidden layer: products, sums with bias, shift and activation
7..8   tile, ``nneq_copy``     output logits
9..10  tile, ``nneq_copy``     four hypotheses: decision maps and LLR candidates
11     tile                    composed tile map on ``map_out``
12     top, ``nneq_decide``    exclusive prefix maps (``pre_map``) and the word map W
13     tile and top            tile resolve register (``llr_out``); ``dec_last <= W[dec_last]``
14     top, ``nneq_fec_out``   FEC port register
====== ======================= ================================================================

A word in the hold register is released into the tiles at the edge at which the next word is in the
port register, so a gap after a word delays that word. From edge 3 on, the pipeline never stalls:
a gap is a bubble with its valid bit low. The window of tile k is samples 3k - 3 .. 3k + 5 of the
sequence formed by the last three samples of the previous word (the history register), the held
word and the first three samples of the next word.

In the cycle between edges 12 and 13 each tile forms its entry state ``pre_map[dec_state]``,
resolves its three decisions through its copies' maps and selects the matching LLR candidates,
while the top updates ``dec_last`` with the word map W for a live word. ``dec_state`` is driven from
replicated copies of ``dec_last``, each feeding a group of tiles, and the copies are kept apart in
synthesis.
