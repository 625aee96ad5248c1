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

Worked examples
~~~~~~~~~~~~~~~

Activation of a hidden sum v at each shift. The columns are v = 1919 (the largest sum), 200, 24
and -24. Half-way cases go up: 24 at shift 4 is 1.5 and gives 2, and 200 at shift 4 is 12.5 and
gives 13. A negative sum always gives 0.

====== ====== ====== ====== ======
Shift  1919   200    24     -24
====== ====== ====== ====== ======
0      15     15     15     0
1      15     15     12     0
2      15     15     6      0
3      15     15     3      0
4      15     13     2      0
5      15     6      1      0
6      15     3      0      0
7      15     2      0      0
8      7      1      0      0
9      4      0      0      0
10     2      0      0      0
11     1      0      0      0
12     0      0      0      0
13     0      0      0      0
14     0      0      0      0
15     0      0      0      0
====== ====== ====== ====== ======

The overflow case: b1 = 127, all seven weights -8 and all seven samples -32 give v = 127 + 7 * 256
= 1919. At shift 9 the rounding add gives 1919 + 256 = 2175, which a 12-bit adder would wrap to
-1921 and so to activation 0, while the right result is 2175 / 512 rounded down, 4. At shift 10 the
result is 2.

A copy with ``HIDDEN`` = 4 and the window (0, 0, 0, 10, 0, 0, 0): unit 0 has ``w1[0][3]`` = 3 and
``b1[0]`` = 2, so v = 32, and at shift 2 its activation is (32 + 2) / 4 rounded down, 8. Unit 1 has
``w1[1][3]`` = -2 and no bias, so v = -20 and its activation is 0. Units 2 and 3 have no weights and
bias 5, so (5 + 2) / 4 gives 1. With ``w2[0][0]`` = ``w2[1][0]`` = 2, ``w2[3][2]`` = -4 and every
other second-layer weight and bias 0, the logits are y = (16, 16, 0, -4).

- With ``dfe[0]`` = (0, 0, 0, 0) and previous decision 0, levels 0 and 1 tie at 16 and the decision
  is 0. The first LLR is max(16, 16) - max(0, -4) = 16 and the second is max(16, -4) - max(16, 0)
  = 0.
- With ``dfe[1]`` = (0, 1, 0, 0) and previous decision 1, z = (16, 17, 0, -4), the decision is 1,
  and the LLRs are 17 and 16 - 17 = -1.
- With ``b2[0]`` = 100 added, y = (116, 16, 0, -4): the first LLR is 116 saturated to 31, and the
  second is 116 - 16 = 100, saturated to 31.

The copy's map for this set with all ``dfe`` terms 0 is (0, 0, 0, 0), written 8'h00.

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
