Ludlamite-NNEQ plan
===================

Ludlamite-NNEQ equalizes one 106.25 Gb/s PAM4 receive lane. It is an ASAP7 hard macro, ``nneq``,
clocked at 1.4757 GHz (``clk``, 677.6 ps), that takes a word of 36 samples in every cycle and
returns 36 pairs of bit LLRs to the FEC decoder, a throughput of 36 symbols per cycle. The design
has two levels. Twelve instances of the hardened tile ``nneq_tile`` each hold three copies of the
network, one for each of their symbols. The top holds the sample and FEC ports, the decision prefix
network, the configuration path and the weight store, one 128 x 64 SRAM that holds eight weight sets.
What is seen at the ports and registers is specified in Ludlamite-NNEQ interface.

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
decision             d[p] = the k of the largest z[p][k], on a tie the lowest k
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
4      tile, ``nneq_copy``     two carry-save rows of each hidden sum (``g_hidden``)
5      tile, ``nneq_copy``     hidden sums: rows, bias and sign constant (``hidden_sum``)
6      tile, ``nneq_copy``     activations: rounding shift and clamp (``activation``)
7      tile, ``nneq_copy``     two carry-save rows of each logit (``g_logit``)
8      tile, ``nneq_copy``     logits: rows, b2 and sign constant (``logit``)
9      tile, ``nneq_copy``     six logit differences y[i] - y[j]
10     tile, ``nneq_copy``     four hypotheses: decision maps and LLR candidates
11     tile                    tile map on ``map_out`` and LLR pairs for all four entry states
12     top, ``nneq_decide``    exclusive prefix maps (``pre_map``) and the word map W
12     tile                    LLR table held while ``pre_map`` is formed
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

Carry-save rows
~~~~~~~~~~~~~~~

A hidden sum adds 7 products of a signed 4-bit weight and a signed 6-bit sample. Written in the
Baugh-Wooley form, every product bit has a positive weight and the sign terms become a constant, so
a Dadda tree can reduce the bits of all seven products to two rows within the stage of edge 4. Edge
4 registers only the bits that the two rows hold, 24 for each hidden unit, in place of 7 x 10
product bits, and edge 5 adds the two rows and the bias and subtracts the constant in one 12-bit
add.

The constant comes from the product's sign bits. With w = -8 w3 + 4 w2 + 2 w1 + w0 and x = -32 x5
+ x4..x0, the product w x has the bit pairs wi xj (i < 3, j < 5) and w3 x5 with positive weights,
and the pairs wi x5 (i < 3) and w3 xj (j < 5) with negative weights. A negative term -b 2^k equals
(1 - b) 2^k - 2^k, so each of those bits enters the tree inverted and the product's rows count
2^k too much for each of them. In bit (i, j) at column i + j, that is

::

  C = sum over i < 3 of 2^(i+5) + sum over j < 5 of 2^(3+j) = 224 + 248 = 472

which rtl/nneq_copy.v writes from the widths as 2^(W+X-1) - 2^(X-1) - 2^(W-1) with W = 4 and X = 6.
Seven products count 7 x 472 = 3,304 too much (mod 4096), and edge 5 subtracts 3,304. For
example, take a hidden unit whose first product is w = -1 (4'b1111) by x = 1 (6'b000001) and
whose other six weights are 0, with bias 5:

- The plain bits of the first product are w0 x0, w1 x0 and w2 x0 in columns 0, 1 and 2, which
  give 1 + 2 + 4 = 7.
- Its inverted bits are ~(wi x5) in columns 5, 6 and 7, all 1 since x5 = 0, which give 224, and
  ~(w3 xj) in columns 3 to 7, where only j = 0 is 0, which give 16 + 32 + 64 + 128 = 240.
- So the first product adds 7 + 224 + 240 = 471 to the rows, which is -1 + 472. Each product with
  a weight of 0 adds exactly 472, since all its inverted bits are 1.
- The rows add up to 471 + 6 x 472 = 3,303, and edge 5 gives 3,303 + 5 - 3,304 = 4, which is
  -1 + 5.

A logit has ``HIDDEN`` products of a signed 4-bit weight and an unsigned 4-bit activation. Only the
weight has a sign bit, so each product inverts w3 aj for j < 4 and counts 2^3 (2^4 - 1) = 120 too
much, 600 for 5 products (mod 2048). Edge 7 registers 19 bits of two rows in place of 5 x 8
product bits, and edge 8 adds them with b2 and subtracts the constant. Logits are kept at 11 bits,
which holds every logit for ``HIDDEN`` up to 7, and their differences at 12 bits.

The trees are written once for any matrix of bits (rtl/nneq_dadda_tree.v). The module takes the
column of each bit as a parameter, and constant functions run the reduction level by level: a level
brings every column down to the largest number of the sequence 2, 3, 4, 6, 9, 13, 19, 28, 42 below
the tallest column, using full adders and a half adder where one bit is left over. In each column
the adders take the first bits, and the next level lists the bits left alone first, then the
carries from the column below, then the column's own sums. The early bits thus meet first, and the
late sums and carries enter near the end of the tree on an adder's fast input. The two rows'
registers stand in the tree, one for each bit that the last level holds.
rtl/nneq_hidden_reduce.v and rtl/nneq_logit_reduce.v list the products' bits product by product,
bit (i, j) of each in column i + j.

The tallest column of the hidden tree holds 28 bits, and the tree takes 7 levels (28, 19, 13, 9, 6,
4, 3, 2) with 144 full and 11 half adders. The logit tree starts from 20 bits and also takes 7
levels, with 61 full and 15 half adders. A level costs 35 to 50 ps at SS, so one AND level and the
tree take 280 to 390 ps of the about 510 ps that a stage leaves for logic, and the weights need no
Booth recoding. A tree that adds whole rows of 12 bits by three at each level registers fewer
bits, 19 and 16, but every level then sees all three inputs late, and the tile missed timing by
44 ps after routing (runs/carry_save_source.rst).

The bias is added after the cut, beside the carry-propagate add, and not in the tree. Its stage
register (``u_bank.b1``) still loads at edge 4 with the tag of the word, so the first word after
a swap reads the new set's bias with its new weights. The tree follows ``HIDDEN`` by itself, and a
change of ``HIDDEN`` needs no other source change.

Hidden units
------------

The requirements describe a copy with eight hidden units, and they also plan the size at four
units, accepted from two to five after trial synthesis. Both hold through the weight-set format. A
set always has eight hidden-unit slots (Ludlamite-NNEQ interface, section "Weight store and weight
sets"), so the stored sets never change with the sizing. The hardware implements the first
``HIDDEN`` slots, and slots from ``HIDDEN`` up are ignored by definition. The tile banks keep no
register for them and drop their beats. The reference model takes ``HIDDEN`` as its parameter, and
STATUS reports it, so that software and the testbench know how many slots count.

``HIDDEN`` is set in ``rtl/nneq_defs.vh`` and is now 5. The first synthesis used 4 and gave a tile
well under the estimate of 27,000 cells, so we took the value from 2 to 5 that comes nearest to it
(runs sizing-h4 and sizing-h5 in runs/). Release 1.1 keeps 5, and its tile is smaller because of
the carry-save rows and the bank field gates (runs/area_recovery.rst). Release 1.2 writes the same
trees by hand, and its trial synthesis at each ``HIDDEN`` (runs/carry_save_source.rst) keeps the
register polarity:

=========== =========== ==========================================================
``HIDDEN``  Tile cells  Run
=========== =========== ==========================================================
2           12,851      trial synthesis in the sizing record, polarity not kept
3           15,762      trial synthesis in the sizing record, polarity not kept
4           19,011      trial synthesis in the sizing record, polarity not kept
4           20,023      sizing-h4
5           23,569      sizing-h5, release 1.0
5           20,964      release 1.1 layout
2           12,799      release 1.2 trial synthesis
3           15,236      release 1.2 trial synthesis
4           18,158      release 1.2 trial synthesis
5           20,751      release 1.2 layout, the design in use
=========== =========== ==========================================================

The trial runs of the sizing record left out the synthesis setting that keeps register polarity,
which costs about 5% (19,011 against 20,023 cells at 4). Throughput does not depend on ``HIDDEN``,
because every copy takes one symbol per cycle and the stage depths of section "Pipeline" are the
same at 4 and 5. A later change of ``HIDDEN`` up to 7 keeps the widths and the set format, and the
carry-save trees follow it (section "Carry-save rows").

Clocks and resets
-----------------

The block has two clock domains. ``clk`` (677.6 ps) runs the stream, the tiles, the register block,
the weight store and the loader. ``fab_clk`` (2.0 ns, asynchronous to ``clk``) runs only the packet
parser (``nneq_cfg_rx``), the response sender (``nneq_cfg_tx``) and its own side of the FIFOs and
the reset handshake, all beside the configuration ports. In scan shift both clocks run at 10 ns. The
top's clock tree runs from the ``clk`` pin to the spine and along it to the twelve tile clock pins
and the top's own flops, balanced against the tiles' insertion delay from their timing views, and
the port registers stay within 5% of the period of the mean arrival.

Every signal that passes between the domains goes through one of these crossings:

================================ ============ ==============================================================
Crossing                         Direction    Structure
================================ ============ ==============================================================
command FIFO (``u_cmd_fifo``)    fabric to    four entries of 87 bits, one packet each, with a 3-bit Gray
                                 compute      write pointer into the compute domain and a Gray read pointer
                                              back, each bit through a two-flop synchronizer
response FIFO (``u_rsp_fifo``)   compute to   four entries of 98 bits, one whole response each, with
                                 fabric       pointers as in the command FIFO
reset handshake                  both ways    a request bit and an acknowledge bit in each direction, each
                                              through a two-flop synchronizer (``nneq_sync``)
``rst_n``, ``fab_rst_n``         pin to own   two-flop reset synchronizer (``nneq_reset_sync``)
                                 domain
================================ ============ ==============================================================

A FIFO slot is written on the edge that steps the write pointer, and the step then takes two edges
of the reading clock to cross, so the reading side sees only a settled slot. The constraints hold every crossing path within one compute period,
without clock latency, so that a pointer step lands before the next one can follow. Hold is not
timed on them because the clocks have no phase relation. The reset pins are held within one period
of their own clock in the same way.

The kit's scan flops have no reset pin, so every flop has a synchronous reset, and only control state
is reset. Each reset pin enters its synchronizer as data, and the compute domain leaves reset on the
second rising edge of ``clk`` after ``rst_n`` rises. The tiles take their ``rst_n`` from six
registers in the spine, one for each column, so a tile leaves reset one edge after the top.

The reset handshake lives in ``nneq.v``. It makes either reset empty both sides of both FIFOs, and
keeps each side from running again before the other has seen the reset. Each side keeps a link state:

- Its own reset puts a side into request, which it holds until it sees the other side's acknowledge.
  It then keeps its FIFO pointers cleared until the acknowledge falls, and returns to run.
- A request from the other side clears the local pointers at once. The fabric side acknowledges at
  once. The compute side acknowledges only when the register block is idle, so that a command it has
  already taken is finished and its response dropped (case C1 of Design review).
- A settle flop on each side keeps the pointers cleared one cycle longer, while the other side's
  zeroed pointers may still be passing the synchronizers.

While its side is held, the parser takes no beat (``cfg_in_tready`` is low) and the register block
pops no command. What each reset does at the ports, and how long each must be held, are given in
Ludlamite-NNEQ interface, section "Resets".

Every clock gate is the kit's integrated clock gate behind ``nneq_clock_gate``, with ``scan_en`` on
its test enable, so that every gate is open while scan shifts. The gates sit where registers load
rarely, or only for some words:

=============================== ================================================ ==========================================
Gate                            Open for                                         Reason
=============================== ================================================ ==========================================
weight store SRAM               a store access or a loader read                  ungated, the SRAM draws 3.97 mW, over the
                                                                                 3 mW that the IR budget counts (R13 of
                                                                                 Design review)
tile bank fields, 62 in a tile  the beat that writes that field                  the banks change only during a load, and
                                                                                 a gated field needs no hold multiplexer
tile stages, edges 3 to 13      a valid and live word entering the stage         the 36 copies run only for words that
                                                                                 produce output, and a gap or a word that
                                                                                 is not live leaves every stage still
tile stage weights b1, shift,   a live word whose tag is not the held bank, or   the weights change only when a word
w2, b2, dfe_difference          a stale group (its bank written since the        selects other weights (from release
(release 1.4)                   load, or no load since reset)                    1.4, section "Power recovery")
configuration FIFO slots, four  the write of that slot                           the slots were clocked every cycle
in each FIFO (release 1.4)                                                       without data (from release 1.4)
register block                  a command pop and its execution                  the command and data registers load only
                                                                                 for a command
loader                          a load, the drain count after a swap, and one    the loader is idle between loads
                                cycle after the last beat so that ``wt_we``
                                falls
link monitor, 24 gates          see section "Link monitor"                       the monitor is idle in normal operation
(release 1.5)
=============================== ================================================ ==========================================

One stage gate serves the three copies of a tile. Note that a gate's clock pin sits early in the
tree, so its enable has less time than a register's data input. The enable of the edge 3 gate, from
``win_valid`` and ``win_live``, is the tile's worst path after the clock tree (section "Stage
budget").

Each field of each weight bank has a gate of its own: the two halves of w1, b1 and w2 of every
implemented hidden unit, the two halves of b2, the shift and each of the eight feedback beats, 31
in a bank. The beat that writes a field enables its gate, and the field loads the beat register
directly. The 784 bank registers therefore have no hold multiplexer, which saved 92.7 um2 of the
tile's synthesized area with scan twins, gates included (runs/area_recovery.rst). With the 11 stage
gates a tile holds 73 clock gates, and 78 from release 1.4 with the five stage weight gates.

Stage budget
------------

Every register stage must fit one period at SS. The period less 20 ps of uncertainty and about 30 ps
of flop setup, divided by the 5% late derate, leaves (677.6 - 20 - 30) / 1.05, about 597 ps, for
clock-to-Q and logic. The pipeline of section "Pipeline" is cut to that figure.

Two choices keep bank selection and feedback arithmetic out of the datapath stages. First, the tile
registers the weights of each stage one edge before the stage that reads them, from the bank named
by the tag of the word entering that stage. For example ``u_bank.w1`` takes the first-layer weights
of the bank named by ``win_bank`` at edge 3 for the hidden rows at edge 4, and the feedback
differences are taken at edge 9 for the hypotheses at edge 10. Second, the hypotheses compare
logits only through differences. Edge 9 registers the six logit differences y[i] - y[j], the bank
supplies the matching differences dfe[p][i] - dfe[p][j], and each hypothesis adds the two. The sign
of each sum gives the decision, and the LLRs are saturated sums, with no wide maximum in the stage.

The table gives the worst setup slack into each group of tile registers of release 1.0, in run
sizing-h5 in runs/ (``HIDDEN`` = 5), before the carry-save rows. It is taken at SS with 5% OCV and
20 ps uncertainty, after placement with an ideal clock and after the clock tree with the propagated
clock (latency 188 to 206 ps, skew 17.6 ps). Ports are timed at their budgets (section "Port
budgets, drivers and loads"), and the edge is the one at which the registers take their data.

====== ================================================== ========== ==========
Edge   Registers                                          Placed ps  Tree ps
====== ================================================== ========== ==========
3      window register (``window``)                       178.9      134.1
3..13  stage clock gate enables                           171.6      7.1
3      weights of edge 4 (``u_bank.w1``)                  38.9       26.8
4..7   weights of edges 5 to 8                            272.4      260.1
3..12  bank tags and live bits beside the word            62.7       39.6
4      hidden products (``product``)                      30.6       11.7
5      hidden sums with bias (``hidden_sum``)             23.4       8.3
6      activations (``activation``)                       89.3       52.6
7      logit products (``logit_product``)                 60.7       51.7
8      logits (``logit``)                                 32.2       17.4
9      logit differences (``difference``)                 38.4       19.2
9      feedback differences (``u_bank.dfe_difference``)   77.2       61.3
10     LLR candidates (``llr_candidates``)                28.0       15.5
10     decision maps (``decision_map``)                   76.0       55.9
11     tile map and LLR table (``u_resolve``)             176.2      151.6
12     held LLR table (``entry_llr_held``)                514.2      496.3
13     resolve register (``llr_out``)                     26.7       7.8
any    weight bus and bank registers                      166.5      110.8
out    ``map_out`` at its 480 ps budget                   55.3       29.6
out    ``llr_out`` at its 300 ps budget                   230.3      194.2
====== ================================================== ========== ==========

In release 1.0 the worst path after placement ran from a bias register through the seven-term
hidden sum. After the tree it was the edge 3 gate enable, followed by ``dec_state`` into
``llr_out``, which passes six cells from the pin, among them the gate that drives all 36 selectors.
The resolve band of section "Tile floorplan" keeps that path short. The tile registers the LLR
pairs for each of the four entry states at edge 11 and holds them at edge 12, so only the selection
by ``pre_map`` and ``dec_state`` is left for edge 13.

The release 1.2 layout gives the slacks below, under the same conditions, from the flow's reports
of the placed, clock tree and routed tile (``place_``, ``clock_`` and ``final_setup_groups.rpt``).
The routed column is taken after the routed ECO, with extracted parasitics.

====== ================================================== ========== ========== ==========
Edge   Registers                                          Placed ps  Tree ps    Routed ps
====== ================================================== ========== ========== ==========
3      window register (``window``)                       151.4      125.8      119.1
3..13  stage clock gate enables                           156.7      17.6       30.5
3      weights of edge 4 (``u_bank.w1``)                  42.6       22.8       33.1
4..7   weights of edges 5 to 8 (``w2``, ``b1``, ``b2``,     202.5      180.4      188.6
       ``shift``)
3..12  bank tags and live bits beside the word            54.0       36.8       46.3
4      hidden sum rows (``g_hidden``)                     26.7       13.5       13.0
5      hidden sums with bias (``hidden_sum``)             38.6       21.0       30.0
6      activations (``activation``)                       90.5       60.8       70.6
7      logit rows (``g_logit``)                           29.9       16.6       19.2
8      logits (``logit``)                                 63.1       44.7       52.2
9      logit differences (``difference``)                 34.9       17.8       23.0
9      feedback differences (``u_bank.dfe_difference``)   70.1       65.2       78.3
10     LLR candidates (``llr_candidates``)                31.2       15.2       14.5
10     decision maps (``decision_map``)                   58.3       44.1       50.6
11     tile map and LLR table (``u_resolve``)             157.5      135.6      117.2
12     held LLR table (``entry_llr_held``)                536.5      521.4      519.4
13     resolve register (``llr_out``)                     19.6       10.3       14.1
any    weight bus and bank registers                      137.1      93.9       104.2
any    bank field clock gate enables                      213.5      142.5      145.0
out    ``map_out`` at its 480 ps budget                   57.6       32.3       39.2
out    ``llr_out`` at its 300 ps budget                   233.2      184.9      191.4
====== ================================================== ========== ========== ==========

Each row is the least slack over the report's groups of those registers, in the layout of run
release-8. The hidden tree's stage keeps +13.0 ps routed, so the cut after the products closes at
SS. After placement and after the tree the worst path is ``dec_state`` into ``llr_out``, and on the
routed tile the hidden sum rows (+13.0 ps in the flow, whose parasitics differ from sign-off's;
sign-off reads +15.2 ps, runs/flow_slack.rst). Release 1.1's routed tile had +14.0 ps on the
hidden rows and +6.5 ps on the LLR candidates (runs/carry_save_source.rst).
The last two stages are clocked later, behind one ``BUFx4`` on the gates of edges 12 and 13. That
brings ``llr_out``'s clock about 20 ps nearer the mean arrival from which the ``dec_state`` and
``pre_map`` budgets count, and lets the held LLR table launch late enough that hold repair leaves
the path from it into ``llr_out`` alone (runs/hold_buffers.rst, "In release 1.1").

Three groups of top-level nets span the whole width of the tile rows in one cycle (R9 of Design
review). They are budgeted by name, and the registers at their ends are placed to keep them short:

- The prefix path runs from ``map_out`` of the far tiles (tiles 0 and 11) along the spine to the
  prefix and word map registers of ``nneq_decide`` at mid-spine, and from there to every tile's
  ``pre_map``.
- The word-wrap samples run from the port register (samples 0..2 of the next word) to the window of
  tile 11, and from the hold register (samples 33..35) to the history register beside tile 0.
- ``dec_state`` runs from the four ``dec_last`` replicas at mid-spine, each driving its own group of
  three tiles, to every tile.

The tile's side of each is held by the port budgets below. The top's side is checked in flat timing
at SS and FF once the top is placed.

Port budgets, drivers and loads
-------------------------------

Port delays count from the mean arrival of the clock at the level's own registers, not from the
clock pin, so that a budget does not move with the depth of the tree. The minimum delay of every port
is 0. The top's budgets are the specification's and are locked. Each budget leaves the block the
period less the clock uncertainty and the budget:

================================ ====== ============ ==================================================
Ports                            Dir    Budget       Derivation
================================ ====== ============ ==================================================
``smp_*``                        in     270 ps       387.6 ps remain from the south edge, across the
                                                     south tile row on M7, to the port register in the
                                                     spine
``fec_*``                        out    305 ps       352.6 ps remain from the FEC port register in the
                                                     spine, across the north row, to the north edge
``cfg_*``                        both   1.0 ns       950 ps of the 2.0 ns ``fab_clk`` period remain for
                                                     the parser and sender beside the west edge
``scan_in[0]``, ``scan_out[0]``  both   1.0 ns       chain 0 holds fabric registers, like the
                                                     configuration ports
other ``scan_*``                 both   300 ps       compute registers, as at the tile's scan ports
every port, shift mode           both   3.0 ns       of the 10 ns shift period
``rst_n``, ``fab_rst_n``         in     one period   of their own clock, without clock latency, into a
                                                     synchronizer, with hold not timed
================================ ====== ============ ==================================================

The tile's budgets come from the top's timing across the spine. The tile keeps 657.6 ps less the
budget:

================================ ====== ========== ======================================================
Ports                            Dir    Budget ps  Derivation
================================ ====== ========== ======================================================
``win_*``, ``wt_*``, ``rst_n``   in     380        from spine registers. The longest run, the word-wrap
                                                   samples, crosses about 300 um in about 250 ps with
                                                   clock-to-Q. The tile keeps 277.6 ps.
``pre_map``                      in     300        prefix registers at mid-spine, at most about 170 um
                                                   away. The tile keeps 357.6 ps.
``dec_state``                    in     420        a ``dec_last`` replica and its spine wire take about
                                                   150 ps. The tile keeps 237.6 ps for its input buffer,
                                                   the fanout to 36 selectors, the last selection into
                                                   ``llr_out`` and about 30 ps of clock variation after
                                                   the tree.
``map_out``                      out    480        about 100 ps of spine wire to mid-spine, about 200 ps
                                                   for the four prefix levels, and setup. The tile keeps
                                                   177.6 ps from its register.
``llr_out``                      out    300        the FEC port register stands in the spine next to the
                                                   tile. The tile keeps 357.6 ps.
``scan_in``, ``scan_out``        both   300        as the top's compute chains, and 3,000 in shift mode
================================ ====== ========== ======================================================

Both levels assume the same drivers and loads at their ports:

======================== ===================== ================================================================
Ports                    Driver or load        Reason
======================== ===================== ================================================================
data inputs              ``BUFx4_ASAP7_75t_L`` the repeater size of the spine, which drives every tile input, and
                                               a moderate driver outside the top
``clk``, ``fab_clk``     ``BUFx8_ASAP7_75t_L`` a buffer of the clock tree's own set (``BUFx4``, ``BUFx8``,
                                               ``BUFx12``), as a branch of the driving tree
outputs                  5 fF                  about 20 um of M4 or M5 at 0.19 fF/um and the input of a repeater
======================== ===================== ================================================================

Tile floorplan
--------------

The tile's outline comes from its measured cell area at 70% utilization, with every flop counted at
the area of the scan twin that replaces it. The core width is the square root of the core area over
the aspect ratio 1.91, which keeps the shape of the plan's first estimate (55 x 105 um), rounded up
to whole sites. The row count is rounded up to an even number, so that a tile mirrored for the north
row shows the same rails at its edges, and the die adds a margin of 0.54 um on each side.

=============================== ============================= ============================= =============================== ===============================
Figure                          run sizing-h4 (``HIDDEN`` 4)  run sizing-h5 (``HIDDEN`` 5)  release 1.1 layout              release 1.2 layout
=============================== ============================= ============================= =============================== ===============================
synthesized cells               20,023                        23,569                        20,964                          20,751
cell area with scan flops       3,155.5 um2                   3,658.2 um2                   3,209.4 um2                     3,169.0 um2
core                            48.600 x 92.880 um, 344 rows  52.326 x 99.900 um, 370 rows  49.032 x 93.960 um, 348 rows    48.708 x 93.420 um, 346 rows
die                             49.680 x 93.960 um            53.406 x 100.980 um           50.112 x 95.040 um, 4,762.6 um2 49.788 x 94.500 um, 4,705.0 um2
utilization after placement     72.3%                         72.4%                         72%                             73%
utilization after clock tree    74%                           76%                           74%                             75%
=============================== ============================= ============================= =============================== ===============================

The release 1.1 and 1.2 figures come from the floorplan, placement and clock tree logs of the tile's
flow, in runs release-5 and release-8. The release 1.2 tile meets the tile's goal of 5,393 um2, and
once routed it holds 311 hold buffers, against 282 in release 1.1 and 1,140 in release 1.0
(runs/hold_buffers.rst). The top holds 1,075 hold buffers in release 1.2, against 1,432 in release
1.1.

Every signal pin is on the north edge, which faces the spine both in the south row and, mirrored,
in the north row. Pins are on M5, 0.096 um (two tracks) apart and 0.384 um deep, each on a free M5
track clear of the supply straps. Each pin has a wanted place, as a share of the width from the
west, and the pins take free tracks in that order:

===================================== ===================================================================
Place along the edge                  Pins
===================================== ===================================================================
spread in sample order                ``win_data``, sample m in the m-th ninth of the width
spread in symbol order                ``llr_out``, symbol j in the j-th third
one group near 0.3 of the width       ``wt_we``, ``wt_bank``, ``wt_addr`` and ``wt_data``
the middle                            ``clk``, ``dec_state``, ``pre_map`` and ``map_out`` bit by bit,
                                      ``rst_n``, ``win_valid``, ``win_live``, ``win_bank`` and
                                      ``scan_en``, next to the prefix network and ``dec_last`` in the
                                      spine
within chain k's half of the width    ``scan_in[k]`` at a quarter and ``scan_out[k]`` at three quarters
===================================== ===================================================================

The tile routes signals on M2 to M6 and its clock on M4 to M6. Its abstract blocks M1 to M6 over the
whole die, so that the top routes over the tiles on M7 alone.

The power grid has rails on M1 and M2 along the rows, straps on M5 (0.12 um wide, at a pitch of
2.7 um) and M6 (0.288 um wide, at 5.4 um), and vias from M2 to M5 and from M5 to M6. The supply pins are the
M6 straps, where the top's grid connects. The M5 pitch was halved in release 1.1, when the
smaller tile's drop reached 0.596% at a pitch of 5.4 um, against 0.5% (run release-3); at 2.7 um
it was 0.27% (run release-5), and in the release 1.2 tile it is 0.22% (run release-8). Tap cells
(``TAPCELL_ASAP7_75t_L``) stand every 25 um and also serve as end caps (174 taps and 692 end caps
in the release 1.2 layout).

A resolve band 6 um high runs along the north edge. It holds the ``llr_out`` registers, the held LLR
table and all the logic that feeds ``llr_out`` (321 cells in the release 1.2 layout), beside the
``dec_state`` and ``pre_map`` pins, because ``dec_state`` is the latest input and steers only that
last selection.

Every flop is swapped for its scan twin (``SDFHx``) after the floorplan, 3,018 flops in the release
1.2 layout. After a first placement they are stitched into two chains of 1,509, one clock gate at a
time. Chain k takes the k-th share of the flops from west to east. The flops of each gate in that
share form one run, north to south through the west half of the share and back north through the
east half, in strips 1.08 um high that alternate direction. The runs follow one another from the
northernmost gate south, each in the opposite sense to the one before, so that both ends of the
chain lie near the north edge. A hop between the flops of two gates shares little more than the
root of the clock tree, and such hops took most of the tile's hold buffers while the chains were
stitched by location alone (runs/hold_buffers.rst).

The chains are stitched through the inverted outputs, so a chain inverts its data when its flops
and inverters add up to an odd count. Both tile chains do (1,509 flops, with 232 and 202
inverters in run release-8), and the eight chains of the top do not, as ``make scan-shift``
shows. ``scan_en`` is left free in the layout so that it gets a port buffer and a buffer tree, and
each mode's constraints fix it at sign-off. At the top, chain 2 + c runs through the chains of
tiles 2c and 2c + 1.

Top floorplan
-------------

The tiles stand in two rows of six, in symbol order by column, with the north row mirrored (MX) so
that every tile's pins face the spine between the rows. The spine holds the compute-domain stream
logic of the top, and a column on the west edge holds the SRAM and the configuration logic. The
SRAM stands flush with the core's west edge, just south of the spine, mirrored so that its pins face
east, and the column's logic sits above and below it. The outline follows from three lower bounds:
the spine must be tall enough for its east-west nets, the column wide enough for the SRAM and its
pin access, and the tile columns stand at the least pitch of the M5 track and site grid that holds
a tile. Channels between tiles are at most 10 um wide and the outline is near 1.6:1. The figures
below come from the top's floorplan log in the release 1.2 layout (run release-8).

========================== ============================= ==========================================
Quantity                   Value                         Source
========================== ============================= ==========================================
tile outline               49.788 x 94.500 um            tile views, release 1.2 layout
spine logic                607 um2                       top netlist after the scan swap
column logic               677 um2, SRAM 361 um2         top netlist after the scan swap
east-west nets             88, 213, 247, 379, 171, 137   column cuts, west to east, estimated
spine height               9.72 um (36 rows)             379 nets at 70% of M2, M4, M6 need 9.56 um;
                                                         a shorter spine failed to route (A2)
column width               18.036 um                     SRAM 16.72 um plus a 1.3 um pin strip
column pitch               50.112 um                     the least multiple of the 0.432 um grid of
                                                         the M5 tracks and the sites that holds the
                                                         49.788 um tile, so the tiles no longer
                                                         abut (0.324 um channels)
tiles                      x = 18.576 + 50.112 c um      south row at y = 0.540 um, north row (MX)
                                                         at y = 104.760 um
SRAM                       (0.540, 73.440) to            mirrored (MY), its top edge on a 2.16 um
                           (17.260, 95.040) um           step at the spine's south edge
core                       318.708 x 198.720 um          0.54 um ring
die                        319.788 x 199.800 um          63,894 um2, aspect ratio 1.60
top-region utilization     29.6% (spine 32.4%, column    final layout, ``make region-utilization``,
                           32.1%)                        against 64% less 5 points
========================== ============================= ==========================================

::

  height    H  = 2 H_tile + h_spine + 2 ring
  width     W  = w_column + 6 p_column + 2 ring
  spine     h_spine  >= N_ew / (0.7 (t_M2 + t_M4 + t_M6))
            h_spine  >= A_spine / (0.64 * 6 p_column)
  column    w_column >= W_sram + pin access
            w_column >= (A_column + A_sram) / (0.64 H)

  N_ew      east-west nets at the busiest column cut (overlap and word-wrap samples, prefix
            maps, dec_state, the 24-net weight bus and controls)
  t_L       horizontal tracks per um on layer L (M2 seven per 0.27 um row, M4 one per
            0.048 um, M6 one per 0.064 um, less the M6 straps)
  A_spine   cell area of the spine logic, A_column that of the column logic, flops at the
            area of their scan twins

The SRAM's M4 pins can be reached only on M4 tracks, and the tile height sets the spine's south
edge. The SRAM's top edge therefore goes down to the nearest common step of the rows (0.27 um) and
the M4 tracks (0.048 um), which is 2.16 um. With the release 1.2 tile the spine starts at
y = 95.040 um, which lies on that step, so the SRAM ends at the spine's south edge.

The goal in the limits, 67,900 um2, is release 1.0's tiles at 70% (12 x 5,392.9 = 64,715 um2) and
the top's logic with the SRAM at 64% ((1,671 + 361) / 0.64 = 3,175 um2). With release 1.0's tile
two rows of six could not reach it, because the tiles alone took 65,281 um2. The outline kept then,
72,450 um2 after three attempts on the top's floorplan (runs/top_floorplan.rst), missed the goal by
4,550 um2. Release 1.1 reached the goal with a smaller tile (runs/area_recovery.rst), at
64,239 um2. In release 1.2 the tile is smaller again, and its twelve copies take
12 x 49.788 x 94.500 um = 56,460 um2. The column pitch stays at 50.112 um, so the tiles no longer
abut and 0.324 um channels stand east of each column. The top's own regions, channels included,
take 6,874 um2, and with the 0.54 um ring the die is 63,894 um2, 4,006 um2 under the goal.

The top's own regions still cannot reach 64%. The SRAM needs a column over the whole core height,
16.72 x 198.72 = 3,323 um2, which alone is more than the 3,175 um2 that the rule leaves for the top.
The spine must carry up to 379 east-west nets and takes 3,098 um2 over the width. Setting the SRAM
in the spine instead would make the spine at least 21.6 um tall over the whole width, about
6,900 um2. The top's cells and the SRAM fill 29.6% of its regions (spine 32.4%, west column
32.1%), against 64% less 5 points. This is listed in signoff/pending as ``top_utilization``, so
release 1.2 is not signed off, although the top's outline goal is met (finding A5 of Design review).

Speed grade 112G
----------------

Release 1.3 adds a second grade of the same macro for 112.5 Gb/s lanes: ``clk`` at 1.5625 GHz,
640.0 ps, the lane rate over 72 bits a cycle. The RTL, the bench, the latency (14 cycles) and the
throughput (36 symbols a cycle) are release 1.2's. The two levels are ``nneq_112g`` and its tile
``nneq_tile_112g``; modules, instances, clocks, modes and port prefixes keep their names. Every
other target is the specification's, and the port delays of the top (``smp_*`` 270 ps, ``fec_*``
305 ps, ``cfg_*`` 1.0 ns) stay absolute, since the chip's wires and the FEC's logic do not speed up
with the lane.

Outline
~~~~~~~

The grade drops into release 1.2's slot: the top's outline and every pin of its abstract are
release 1.2's, 319.788 x 199.800 um. The tile's die is fixed at release 1.2's 49.788 x 94.500 um
(346 rows) rather than worked out from its synthesized area, because the rule of "Tile floorplan"
moves the width by a site for 3 um2 and adds a row pair for 30 um2. The top's die is fixed too, and
the spine (36 rows, 9.72 um) and the west column (18.036 um) follow from it, while the tiles and
the pins follow from the column pitch as in release 1.2. ``make lef-compare`` compares the two
abstracts (section "Checks" of runs/speed_grade.rst). The tile's utilization is what its area
gives: 67.6% at the floorplan and 69.9% placed in run speed-a2, inside the floorplan check's band of
70 +/- 8%.

Stage budget
~~~~~~~~~~~~

One stage has (640 - 20 - 30) / 1.05, about 562 ps of clock-to-Q and logic, against 597 ps at
677.6 ps, and every setup slack falls by the full 37.6 ps (the period less the same uncertainty,
setup and derate). Release 1.2's routed tile (section "Stage budget") then leaves eight groups
short: the hidden sum rows by about 25 ps, ``llr_out`` by 24, the LLR candidates by 23, the logit
rows by 18, the logit differences by 15, the hidden sums by 8, the stage gate enables by 7 and
``u_bank.w1`` by 5. The grade closes them without a change of the RTL, by threshold voltage and by
the port budgets below:

- LVT stays the first flavour. Synthesis, flops, clock buffers, the electrical repair and the hold
  repair take LVT only, with RVT for the RTL's clock gates as before.
- The setup repairs after placement, after the clock tree and after routing may also pick SLVT
  cells (not flops), so SLVT lands on the failing cones alone.
- On the routed database, after the last detailed route and with extracted wires, every SLVT cell
  goes back to LVT of the same footprint where every path through it and through the cells that
  drive it keeps 3 ps of setup and 5 ps of hold, or loses none (flow/common/vt_recovery.tcl). No
  cell moves and no wire changes. The remaining SLVT cells and their slacks are listed in the
  flow's report (``vt_recovery.rpt``).

In run speed-a2 the repairs had placed 8,868 SLVT cells in the tile by the routed ECO and the
recovery took 7,532 back, leaving 1,336 of 21,542 (6.2%); in the top 36 of 12,122 (0.3%, counted as
``make vt-share-112g`` counts). The flow's slack by group of tile registers, under the conditions of
section "Stage budget" at 640 ps, is:

====== ================================================== ========== ========== ==========
Edge   Registers                                          Placed ps  Tree ps    Routed ps
====== ================================================== ========== ========== ==========
3      window register (``window``)                       122.0      88.7       85.9
3..13  stage clock gate enables                           151.0      10.7       7.3
3      weights of edge 4 (``u_bank.w1``)                  32.0       20.2       7.3
4      hidden sum rows (``g_hidden``)                     18.8       11.8       2.5
5      hidden sums with bias (``hidden_sum``)             22.0       13.3       3.6
6      activations (``activation``)                       62.1       68.7       26.8
7      logit rows (``g_logit``)                           20.8       17.0       3.0
8      logits (``logit``)                                 35.4       16.9       4.9
9      logit differences (``difference``)                 19.6       13.3       3.1
9      feedback differences (``u_bank.dfe_difference``)   76.5       71.5       47.0
10     LLR candidates (``llr_candidates``)                27.4       15.3       3.1
10     decision maps (``decision_map``)                   53.1       40.1       14.4
12     held LLR table (``entry_llr_held``)                493.9      484.2      483.4
13     resolve register (``llr_out``)                     19.7       10.2       3.2
out    ``map_out`` at its 480 ps budget                   25.7       13.0       3.2
out    ``llr_out`` at its 300 ps budget                   188.6      153.7      153.7
====== ================================================== ========== ========== ==========

The routed column is taken after the recovery, which spends the slack above its 3 ps margin on
LVT, so most groups end near 3 ps. Sign-off reads the tile with more setup slack than the flow
(runs/speed_grade.rst). No stage needed a later clock beyond release 1.2's buffers on the gates of
edges 12 and 13, which the grade keeps.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's, unchanged. The tile's budgets count from the mean clock
arrival as in section "Port budgets, drivers and loads", so the top's side of each path keeps its
margin at any period and the tile's side loses the 37.6 ps. The tile keeps 620 ps less the budget.
Two budgets move to where flat timing of release 1.2 shows the room; the rest stay.

================================ ====== ======== ======== ==================================================
Ports                            Dir    1.2 ps   112G ps  Derivation
================================ ====== ======== ======== ==================================================
``win_data``, ``win_bank``,      in     380      380      the tile keeps 240 ps; ``win_data`` has over 85 ps
``wt_*``, ``rst_n``                                       in the tile, and ``win_bank`` into ``u_bank.w1``
                                                          is closed by SLVT in the tile
``win_valid``, ``win_live``      in     380      360      they enable the stage clock gates, whose check
                                                          comes at the gate's own early clock (about
                                                          65 ps against a mean of about 190 ps) with the
                                                          RVT gate's 65 ps setup; at 380 ps the tile missed
                                                          by 5.0 ps (run speed-a1). Release 1.2's top
                                                          delivered them 35 ps inside 380 ps (its slack at
                                                          the tile pin, +65.6 ps, less the tile's
                                                          +30.6 ps), so 360 leaves about 15 ps on each side
``pre_map``                      in     300      300      the tile keeps 320 ps
``dec_state``                    in     420      395      the loop keeps about +48 ps at 640 ps in release
                                                          1.2's layout, and ``llr_out`` needs about 24 ps
                                                          in the tile; at 395 ps the tile keeps 225 ps and
                                                          the selector that the held LLR table also drives
                                                          needs no SLVT for it
``map_out``                      out    480      480      the tile keeps 140 ps from its register; the
                                                          top's prefix path, which takes about 500 ps
                                                          against its 480 ps share, is closed in the top
``llr_out``                      out    300      300      the tile keeps 320 ps
``scan_in``, ``scan_out``        both   300      300      as the top's compute chains
================================ ====== ======== ======== ==================================================

The top's limiting path is the prefix path from the far tiles' ``map_out`` through the four prefix
levels of ``nneq_decide`` to ``pre_map``. Flat timing of release 1.2's layout at 640 ps would put it
at -19.1 ps (u_tile0), -14.9 (u_tile10), -11.7 (u_tile11) and -4.8 (u_tile1). It is closed in the
top: the top's setup repairs size and rebuffer the prefix levels and may use SLVT there, and the
clock tree reaches ``pre_map`` 14 ps before the far tile's ``map_out`` register. In run speed-a2
flat timing reads it at +4.1 ps (u_tile0), +4.5 (u_tile1), +7.5 (u_tile10) and +9.3 (u_tile11);
``map_out`` hold at FF keeps +39.6 ps. The decision-state loop keeps +67.1 ps of setup and +90.3 ps
of hold (runs/decision_loop_112g.rst).

The SRAM has a typical view only, and its cell delays take twice the derate in both grades. Its
address pins keep +26.5 ps in the flow of run speed-a2 against about +2 ps that the review
estimated from release 1.2's +39.7 ps; both are estimates on that view.

Clocking
~~~~~~~~

The grade keeps release 1.2's clocks and trees: the same root and tree buffers (LVT), the same
stage clock gates, and one ``BUFx4`` behind the gates of edges 12 and 13, so that ``llr_out`` is
clocked nearer the mean arrival from which ``dec_state`` and ``pre_map`` count and the held LLR
table launches late enough for the selector's hold. The tile's tree has a latency of 176 ps and a
skew of 27 ps at SS in sign-off (release 1.2: 177 and 26 ps). At the top the tree builder, which
balances against the tiles' insertion delay from their views, reaches the top's registers about
30 ps later relative to the tiles than in release 1.2 (mean arrival of ``clk`` after the tree
409.9 ps in the flow, against 377.7 ps). That lends the paths from the tiles into the top, the
prefix path among them, part of their time, and costs hold padding at the FEC port register, whose
data comes from the tiles' ``llr_out``: 421 hold chains there against 119 (runs/speed_grade.rst).
The port registers stay within 9.8 ps of the mean arrival at SS in sign-off, against a limit of 5% of
the period, 32 ps.

Both grades are built from the same scripts. Every difference (the period, the level names, the
threshold voltages read at each step, the setup repairs' cells and the recovery, the port budgets
and the fixed dies) sits in flow/grade_112g.mk and in sdc/nneq_112g_*.sdc and
sdc/nneq_tile_112g_*.sdc. Release 1.2's levels read none of it, and their final DEFs keep the
checksums of run release-8.

Power recovery for release 1.4
------------------------------

The chip places eight macros, so release 1.4 lowers the macro's power in both grades without a
change of its function, ports, latency, throughput, outline or pins. The measure is the sign-off
command's own power figure: the final netlist with its extracted parasitics, on the bench's
workload at TT and at the grade's period. Release 1.3 reads 207.0 mW (106G) and 210.5 mW (112G).
The goal is 7% less, at most 192.5 mW and 195.7 mW.

Budget
~~~~~~

``make power-report`` sums the sign-off's per-instance power by class, unit and register bus
(runs/power_report.rst). On release 1.3's 106G grade the tile and the top's own cells read:

=========================== ================ =================== ===========================================
Class                       Tile, mW         Top's own cells, mW Note
=========================== ================ =================== ===========================================
registers                   5.56 (3,018)     4.06 (2,186)        1.55 uW a tile flop for the clock alone
clock tree                  1.80 (175)       1.69 (214)          mostly the pin capacitance of the sinks
clock gates                 0.06 (73)        0.00
adders                      2.60             0.00
other logic                 4.86             1.56
repair buffers              1.15 (1,507)     2.78 (2,315)        ``rebuffer`` inverters counted as repair
hold buffers                0.09 (311)       0.41 (1,075)
all                         16.11            10.51
=========================== ================ =================== ===========================================

The top counts each tile at the tile's own figure and the SRAM at 3.18 mW, so
207.0 = 12 x 16.11 + 3.18 + 10.51. With the top's own cells as they are, the goal needs each tile
at (192.5 - 3.18 - 10.51) / 12 = 14.90 mW in the 106G grade and 15.05 mW in the 112G grade, 7.5%
less, and every milliwatt saved in the top's own cells eases the tile by 1/12 mW. Leakage is
0.03 mW a tile at TT, so a change of threshold voltage does not show in this figure.

Stage weight gates
~~~~~~~~~~~~~~~~~~

The tile's stage weights ``b1``, ``shift``, ``w2``, ``b2`` and ``dfe_difference`` (324 flops) load
their bank's fields for every live word, about 85% of the workload's cycles, but change only when a
word selects other weights or a load rewrites the bank in use. At 1.55 uW a flop that is 0.50 mW a
tile and 6.0 mW a macro. Each of the five groups g gets a clock gate of its own on ``clk``, beside
the stage gates, and two registers, ``held_tag[g]`` (the bank of the held value) and ``stale[g]``
(the held bank was written since the load, or no load since reset). With ``enable`` the stage gate's
own enable for the group's edge (``stage_live`` of the edge before) and ``tag`` the word's tag at
that edge (``stage_tag``), both registers:

- the gate opens when ``enable & (tag != held_tag | stale)``, three gates from flops to the gate's
  enable;
- at a reload, ``held_tag`` takes ``tag`` and ``stale`` takes the write of bank ``tag`` at the same
  edge, since the group takes the bank's old fields (a write wins over a reload);
- otherwise a write of bank ``held_tag`` sets ``stale``, and reset sets ``stale`` and clears
  ``held_tag``.

For example, live words run on bank 0, a ``SWAP`` goes to bank 1, which holds no set, so the words
are not live and the stage clocks stop, ``LOAD`` writes bank 0, now the inactive one, and a second
``SWAP`` returns to it. The next live word carries tag 0, equal to the held tag, but bank 0 holds a
new set: the writes have marked every group stale, so each reloads. ``w1`` stays on its stage gate,
because its tag comes straight from the ``win_bank`` port, and an enable from that port would add a
select level to a port path at 640 ps.

Each group equals release 1.3's register after its first load since reset, whatever the words,
tags, writes and resets. ``make gating-proof`` proves it by induction from the invariant that a
group that is not stale holds the fields of its held bank (formal/README.rst). The proof does not
need the loader's rule that a load waits 16 cycles after a swap, since each group tracks its own
bank. The locked bench has no directed case for this sequence, and its cases cannot be extended
without a change of its locked files, so the proof is its only cover.

Configuration FIFO slots
~~~~~~~~~~~~~~~~~~~~~~~~

The slots of ``u_rsp_fifo`` (392 flops) and ``u_cmd_fifo`` (348 flops) had hold multiplexers and
were clocked in every cycle of their write clocks, 0.93 mW. Each slot now has a clock gate opened by
its own write (``wr_push & !full`` at that slot's pointer), with ``scan_en`` as its test enable.
``make gating-proof`` proves each slot, and the word read from it, equal to release 1.3's.

Layout
~~~~~~

Three layout means follow, each judged with the flow's own power estimate (``make flow-power``,
the stage's DEF on the activity of the level's last sign-off) and kept only where the sign-off's
figure showed the gain (runs/power_recovery.rst):

- Size recovery, a stage between the clock tree and the detailed route
  (flow/common/resize.tcl). On the global route's wires every cell with a smaller drive of the same
  function takes the smallest one at which every path through it and through its drivers keeps
  10 ps of setup in the tile and 15 ps in the top, and 5 ps of hold or none lost. Slew and load
  are then repaired in the tile, whose routed repair does not, and hold is left to the routed
  repair. The 112G top leaves the cones of the decision prefix path alone (from the tiles'
  ``map_out`` to their ``pre_map``), because flat timing across the levels has only a few ps there.
  The 112G tile runs without it, since it gained nothing there on release 1.3's RTL.
- Leaves of the 106G tile's clock tree take up to 64 registers. With the five new gates the tree
  builder's default gave 222 buffers, and clusters of 64 gave 175. The 112G tile keeps the
  builder's default, where 64 gave no gain and moved the mean arrival later against the late branch
  of edge 13. Its routed repair and its SLVT swap-back keep 4 ps of setup in the flow's count.
- The FEC register's leaves go a level up the top's tree, each through a buffer of its own, where
  that leaves the register no more than 24 ps (106G) or 28 ps (112G) before the mean arrival on the
  placed tree; 5% of the period is 33.9 ps and 32 ps. The tree otherwise reaches the FEC register
  about as late as the mean, later than the tiles' own registers, and hold repair pads the paths
  from the tiles into it. The sample port registers stay, since their hold cells come from the
  input budget itself (runs/hold_buffers.rst). The 106G top's leaves take up to 24 registers, which
  on power-2's tiles brought its sample port registers closer to the mean and cut its hold cells
  from 1,889 to 1,451; on the final tiles the top again holds 1,916. The 112G top keeps 16.

Link monitor
------------

Release 1.5 adds a link monitor at the top (Ludlamite-NNEQ interface, section "Link monitor"): over a
window of live words it counts the levels of the symbols on the FEC port and the symbols of low
margin. The tiles stay as released. The top keeps its outline, pins, power grid and SRAM, and is
laid out again from the new netlist.

Structure
~~~~~~~~~

The monitor takes the FEC register's outputs after the register, so the port's output budget and
the register's hold fixing stay as they were. The spine's busiest cut is at mid-spine, so each half
of the spine counts its own 18 symbols on its own side of it. The registers that the register block
reads and writes, and the window's control, stand in the west column beside the register block,
because every net between the column and the spine passes the spine's west end:

=============================== ============ ====== ===== ==================================================
Unit                            Place        Flops  Gates Contents
=============================== ============ ====== ===== ==================================================
``u_monitor.u_slice0`` .. ``5`` tile column  270    12    the column's take (open flag and FEC valid bit),
                                                          isolation of its 72 FEC bits, one register of
                                                          level one-hot and low-margin flag for each of its
                                                          6 symbols, the column's five sums
``u_monitor.u_west``            west column  77     2     MON_CTRL, MON_WORDS, start and snapshot flags,
                                                          acknowledge, read result and the serial add of
                                                          the two snapshots
``u_monitor.u_window``          west column  54     2     open flag, MON_WORDS count, valid, last and tag
                                                          pipeline, count and clear flags, MON_BUSY and
                                                          MON_DONE, frames east
``u_monitor.u_west_half``       west half    210    2     THRESHOLD for its columns, sums of three columns,
                                                          five 29-bit totals, a 29-bit snapshot sent out
                                                          one bit a cycle
``u_monitor.u_east``            beside       16     3     frame decoder, tag, valid and tag pipeline
                                mid-spine
``u_monitor.u_east_half``       east half    210    2     as the west half, with THRESHOLD from the start
                                                          frame
``u_monitor.u_relay``           spine        1      1     a register on the east snapshot's wire
``u_weight_west``, ``_east``    each half    48     0     the weight beats to the half's six tiles
=============================== ============ ====== ===== ==================================================

Flops and gates are synthesis counts: the monitor has 838 flops and 24 gates, and the top grows
from 6,294 to 11,191 synthesized cells (runs/link_monitor.rst gives the placed figures). A count never exceeds 18 x (2^24 - 1) < 2^29 in a half,
so the half totals are 29 bits wide and a sum of two is 30.

Pipeline
~~~~~~~~

A word on the FEC port from edge e is taken when the window is open. Its flags are registered at
e + 1, the column sums at e + 2, the half sums at e + 3, and it lands in the totals at e + 4. A valid
bit, a last bit and the window's tag run beside it in the window's pipeline. The east half forms
the take from the open flag and takes the tag on two wires, and runs its own copy. A word lands
only if its tag equals the window's present tag, and a start flips the tag, so a word of an earlier
window that is still in the pipeline at a start is dropped. MON_BUSY falls and MON_DONE rises on the
edge at which the window's last word lands, so a read of STATUS and a read of a count never see the
flags ahead of the counts (review finding M3). A start wins over the landing of the earlier
window's last word on the same edge, so that window ends with no MON_DONE.

Mid-spine is crossed by five wires: the open flag and the tag going east, a serial command wire
going east, the east snapshot's serial wire coming west, and the FEC port's valid bit, which each
column reads. A command is a frame of nine bits (start bit, a kind bit, six payload bits and the
tag), which reaches the east half's decoder 10 edges after it is loaded. The register unit turns a
start or a snapshot request into a flag, the window loads the frame on the next edge, and a start
carries THRESHOLD and the new tag: the window opens on the edge at which the east half takes them,
12 edges after the register block executes the write. A snapshot request carries the count's
index. Both halves take their total on the same edge and send it west one bit a cycle, lowest
first; the east bits pass the relay register, the west bits wait a cycle in the register unit to
stay in step, and the two are added on the way in. The register block waits 13 cycles for a start
and 44 for a count, and registers the monitor's acknowledge before it acts on it.

Every gate enable comes from a register near its gate, because a gate's clock pin sits about
170 ps early on the tree: the totals' gates take the window's count and clear flags, the window
takes the register unit's flags, and each column forms its take from the open flag and the FEC
valid bit. The clear therefore lands one edge after MON_BUSY rises, and wins over a word that lands
with it. A half's sums and totals share one gate, so that the adder runs between registers on one
branch of the tree.

Clock gates
~~~~~~~~~~~

Every register of the monitor is on a gate of its own unit, with ``scan_en`` on the test enable, and
every gate with a reset register is open during a compute reset so that the clear lands:

============================= ================================================================
Gate                          Open for
============================= ================================================================
slice flags                   a taken word (its FEC bits are isolated otherwise)
slice sums                    a valid word at the stage before
half sums, totals, THRESHOLD  a valid word at the stage before, a landing word of the present
                              window, a start, or reset
half snapshot                 a snapshot request and its 29 serial steps
window control, MON_WORDS     a start, a snapshot request, the start's and snapshot's delay, an
count                         open window, a word in the pipeline, a frame being sent
MON_CTRL, MON_WORDS           their write
read result                   a register access, the snapshot and its 30 serial steps, the
                              acknowledge
east frame decoder            a frame bit on the wire
east tag                      a start frame
east pipeline                 the take, or a valid word in the pipeline
relay                         a change of its input bit
============================= ================================================================

With the monitor idle none of its registers is clocked, and its isolation keeps the FEC bits from
its decoders, so it costs its gates' clock pins and its leakage (review finding M2).

New east-west nets
~~~~~~~~~~~~~~~~~~

The released spine holds 385 nets at 70% of the M2, M4 and M6 tracks, and its busiest cut, mid-spine
(cut 3), carries 379. Column c of the tiles spans cuts c to c + 1, and cut 0 is the west column's
edge. With the halves in columns 1 and 4, the monitor adds, as designed:

===== ======================================================================= =====
Cut   Nets                                                                    New
===== ======================================================================= =====
0     open flag, tag, THRESHOLD (6), valid bits and count (3), command,       20
      start, snapshot index (3) and request, FEC valid bit, two snapshot
      wires
1     column 0's sums (15), open flag, THRESHOLD and valid to columns 1 and 2 35
      (8), tag, command, FEC valid bit, the west half's control (7), two
      snapshot wires
2     column 2's sums (15), open flag, THRESHOLD and valid to column 2 (8),   27
      tag, command, FEC valid bit, east snapshot wire
3     open flag, tag, command, east snapshot wire, FEC valid bit              5
4     the five above, column 3's sums (15), THRESHOLD and valid to column 3   27
      (7)
5     column 5's sums (15), THRESHOLD and valid (7), open flag, FEC valid bit 24
===== ======================================================================= =====

Mid-spine keeps one of its 6 free nets. The weight beats, which crossed every cut from one
register, now run from the loader to the two stages and from each stage to its own tiles. The
floorplan's own estimate of the cuts (flow/nneq/floorplan.tcl, which counts every net to a
unit at both of the cuts beside it) went from 88, 213, 247, 379, 171 and 137 nets in release 1.4 to
67, 208, 226, 312, 222 and 161. The routed count of every cut, and the global route's congestion,
are recorded for both grades in runs/link_monitor.rst; the global route stops the flow on any
overflow.

Weight beats
~~~~~~~~~~~~

The 112G top of release 1.4 met its sign-off with +2.6 ps on the weight bus, from the loader's
``wt_addr`` register to the far tile ``u_tile11``. One register stage drove all 12 tiles across the
whole width from a register that the placer pulled between the weight store in the west column and
the tiles. With the monitor in the spine, the same register moved further east, and the store's
read into it missed by 85 ps. The beats now take a register in each half of the spine
(``nneq_weight_stage``): the store feeds the loader beside it, the loader the west stage, the west
stage its six tiles and the east stage, and the east stage its own six tiles. A beat reaches the
west tiles one cycle and the east tiles two cycles later than before, well inside the 16 cycles that
a load waits after a swap, and LOADED still rises before any packet can follow. The stages run on
the free clock (0.09 mW): a gate would take its enable across half of the spine. For the same
reason the sample valid bits and the bank bits have a second register for the east tiles, so that
each copy drives only half of the spine's width; in attempt A15 the 112G top read +1.3 ps from
``u_align.hold_valid`` into ``u_tile1`` and +4.2 ps from ``u_regs.bank_active`` into ``u_tile11``
with one register each.

Power
~~~~~

The sign-off's power figure uses the workload run, which leaves the monitor idle. Idle, the
monitor's 24 gates keep its 838 registers still, and the estimate of the review left room in the
release 1.4 bound of 1.0 mW over 196.3 and 197.5 mW for its gates, its leakage and the load of the
isolation on the FEC nets. The monitor's own cells take 17 uW idle in the sign-off's figure of the
106G top. The layout around it grew more: the bound is missed by 0.9 mW (106G) and 0.6 mW (112G),
which runs/link_monitor.rst splits by class. A counting window clocks the registers and switches
the decoders and adders, 2.5 mW more on the 106G top by the sign-off's power on the workload run
with ``+counting`` and by the flow's estimate on the same activity, and raises the static IR drop
from 2.09% to 2.23% against the top's 2.5% share (review finding M4).

RTL freeze
----------

The RTL is frozen from commit f884419. The outline derived from the measured sizes by the
specification's rule, 5,393 um2 for the tile (53.406 x 100.980 um) and 67,900 um2 for the top, is the
goal on ``die_area_um2`` in the locked limits. The top's outline at freeze was 73,920 um2, and
72,450 um2 in release 1.0 after the attempts in "Top floorplan". A later RTL change needs a reason
from a report, a review finding or a failing test, and is recorded in runs/.

The freeze was lifted once, for the top's outline goal alone. Two tile commits made the tile small
enough for the top to meet the goal: b99dca1 (the carry-save rows) and 2af2863 (the bank field
clock gates). Both are recorded with their reason and figures in runs/area_recovery.rst. It was
lifted again for release 1.4, with the sign-off's per-instance power of release 1.3 as the reason
(runs/power_report.rst): the stage weight gates (ae14509) and the FIFO slot gates (137b463) of
section "Power recovery for release 1.4". No other RTL change was made after the freeze.

Verification plan
-----------------

The top testbench (``tb/nneq_tb.sv``) is self-checking and written from the specification. It
compares every word on ``fec_llr`` with the sequential reference model (``model/nneq_model.sv``),
which takes ``HIDDEN`` as its parameter, and it checks the configuration responses, the AXI4-Stream
rules and the reset behavior of Ludlamite-NNEQ interface. The tile has no bench of its own and is
tested where it stands, all twelve instances. A run is chosen with ``+test=NAME`` and ``+seed=N``.
The bench's entry in ``design.json`` lists the runs below, with ``mixed`` at two seeds, and all of
them together take under 40 seconds.

=============== ========================================================================================
Run             What it covers
=============== ========================================================================================
``workload``    a continuous stream with one set and a few reads in the middle. It prints
                ``FIGURE symbols_per_cycle`` (36) and ``FIGURE latency_cycles`` (at most 15), and gives
                the activity for power.
``gaps``        single words between long gaps, gaps of one cycle, random bursts, and a load and swap
                among the bursts
``swaps``       a stream from reset with no set and the first set swapped in (R1), swaps back and forth,
                a load right behind a swap, a gap, swap and reload of the old bank (R2), weights in the
                slots above ``HIDDEN`` and in unused fields (R8), a set whose feedback chains the
                decisions, the path sets and span pairs of the prefix network (below), a set whose
                maps the samples tip away from a permutation, store writes around a load, a swap to
                an empty bank, and last twelve margin sets, one for each ordered pair of logits. Their
                own-sample probes put the unsaturated LLR of every pair of hypotheses into 2..29 and
                2^b + 2 .. 2^b + 29 for b = 5..10, of both signs, at every symbol after every previous
                decision, and the run fails on any of these 16128 windows that it misses.
``config``      every register, every opcode with too few and too many beats, packets of five to seven
                beats for every opcode, a ``SWAP`` with an address that is ignored, addresses out of
                range, the whole store under backpressure on both streams, STATUS after loads and
                swaps, a bad packet right behind a load (R11), and both FIFOs filled behind a stalled
                ``cfg_out``
``rst_compute`` compute resets in mid-traffic: a store write cut after its first data beat (C3), an
                executing write with a read queued (R4), a read response half taken (C2), a reset
                during a load, a reset while a load waits for the drain after a swap, zero history and
                decision 0 afterwards, and a word and a packet in the first cycle after the reset
``rst_fabric``  fabric resets in mid-traffic and mid-packet, with a response held behind a full
                response FIFO (C1), during a load, and a packet in the first cycle after the reset
``rst_both``    both resets together, and each inside the other
``rst_sweep``   each reset at its minimum length, started at every cycle of a write and read between
                the clocks and followed at once by accesses
``cases``       the model against the directed vectors at ``HIDDEN`` 1 to 8, then every vector through
                the design after a compute reset
``xcheck``      control outputs (``fec_valid``, ``cfg_in_tready``, ``cfg_out_tvalid``,
                ``cfg_out_tlast``) never unknown after reset
``mixed``       40 rounds of random loads, swaps, stream modes, backpressure, traffic and resets
=============== ========================================================================================

Random weight sets show the prefix network poorly. Their copy maps often send several previous
decisions to the same decision, so a wrong entry in a prefix level or in ``dec_state`` is often
overwritten before it reaches an LLR, and an early mutant of the prefix network survived the bench.
The ``swaps`` run therefore adds sets aimed at it:

- Two path sets make every copy map a permutation of the previous decision, in the orders
  (1, 2, 3, 0) and (0, 2, 3, 1): while a symbol's own sample stays within -18..18, its decision is
  order[previous]. A wrong entry state anywhere then changes the decisions of the later symbols of
  the word, and with them the LLRs that the scoreboard compares. An own sample of 21 or more forces decision 1 and one of -21 or
  less forces decision 0, so a word can be steered to end on a chosen decision. Under each set the
  run starts at least four words from each of the four decisions. Two orders are needed because a
  single one leaves each composed map right by chance for one of the four entries.
- A permutation taken over four tiles, twelve copies, is always the identity under the first
  order, so with that set the run also scripts span pairs. Level n of the prefix network composes,
  for tile t, the map of tiles t - 2^n + 1 .. t with the earlier map of the tiles from
  max(0, t - 2^(n+1) + 1). For every such pair of spans the run sends words whose forced samples
  enter the earlier span with each decision and leave it with each decision, with no forced sample
  after it, 416 pairs in all. Before it sends a word, the bench checks with the model that the word
  enters and leaves the spans as intended.
- A further set has feedback terms that favour a permutation, which the samples tip for some
  entries, so that maps that are neither permutations nor constant also pass through the network.

The directed vectors in ``tests/cases`` are written by ``tests/gen_cases.tcl`` from its own
arithmetic, apart from the model. Its 13 cases cover the largest hidden sum at shifts 9 to 12 (R7),
shifts 0 and 15, negative sums, tied logits, LLR saturation at both ends, feedback terms that flip the
decision, weights in the unused slots, and two random sets. Each case holds the expected LLRs for
every ``HIDDEN`` from 1 to 8, and the generator fails when one of a few of them differs from its
hand-worked value.

CI runs the design and bench checks of the sign-off command on every change, with mutants from the
first change at which the bench passes, and coverage of lines and branches from RTL freeze on. With
the stimulus above, the sign-off coverage check on commit de93561 finds 100% of lines and branches
covered at both levels (491 lines and 226 branches of the top, 180 and 57 of the tile). The
simulator runs the ``xcheck`` run in four states, starting from unknown values, where an unknown
control output after reset fails the run. The sign-off command also repeats every run on the
synthesized and routed netlists from random start states.
