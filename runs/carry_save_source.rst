Hand-written carry-save trees
=============================

Release 1.1 took its carry-save trees from a script: rtl/nneq_reduce.v (535 lines of XOR and
AND-OR terms in four modules) and rtl/nneq_reduce.vh were written by scripts/reduce_gen.py and
marked "do not edit". That broke the source rules of the RTL (hand-written, one module per file),
so for release 1.2 we wrote the trees again by hand and kept the function, the pipeline, the
register cut, the ports and the bench. Two attempts were laid out, from synthesis to the routed
ECO, on the tile (``make tile``, 8 threads), and judged at placement and global route.

Word-level rows (not kept)
--------------------------

The first attempt wrote the Baugh-Wooley partial products as 28 rows of 12 bits (20 rows of 11
for a logit), grouped by three into word-wide rows of full adders, level after level in a generate
loop. It registered only the bits that the last two rows can hold, which a constant function found
by running the tree on the rows' bit masks: 19 for a hidden sum and 16 for a logit, against the
generator's 24 and 19. Synthesis gave 3,129.6 um2 with scan twins, but timing failed at every
stage:

============================ ============== ==============
Figure                       release 1.1    word-level rows
============================ ============== ==============
WNS at placement (ps)        +23.5          -21.8
WNS at global route (ps)     +1.4           -52.5
WNS after the ECO (ps)       +6.5           -43.9
============================ ============== ==============

The worst paths ended at the row registers of both trees. Synthesis's own estimate shows why:

::

   Path from g_copy[0].u_copy.activation[15]$_DFF_P_/QN to
     g_copy[0].u_copy.g_logit[3].u_reduce.u_tree.g_bit[6].g_live.held$_DFF_P_/D: ... slack -61.304
      167.600  OR2x2   238.358  FAx1   321.413  FAx1   404.885  FAx1
      496.123  FAx1    548.124  FAx1   635.198  FAx1   699.727  FAx1

In a word-level tree every row of a level arrives at the same time, so each of the 7 levels is a
full adder whose three inputs are all late, and each costs the slow input's 70 to 90 ps. The Dadda
tree of release 1.1 takes a column's early bits first and lets the late sums and carries enter
near the end, where they meet the adder's fast input. Its worst path of the same estimate had 4
full adders besides an XOR pair and a majority gate, about 95 ps less. We dropped the word-level
tree and its smaller register count for that reason.

Dadda tree written by hand
--------------------------

The second attempt, committed as 94c9aeb and restructured for the simulator in 338730d (section
"Coverage build"), writes the Dadda method itself. rtl/nneq_dadda_tree.v
takes a matrix of bits with the column of each bit as a parameter. Constant functions run the
reduction to find each level's height, full adders and half adders per column, and generate loops
place the adders, with the bits that no adder takes first in the next level, then the carries from
the column below, then the column's own sums. rtl/nneq_hidden_reduce.v and rtl/nneq_logit_reduce.v
lay out the partial products (bit (i, j) of a product in column i + j), and the copy subtracts the
constants of the sign terms, which it computes from the widths. These rules place the same adders
on the same bits as the generator, so the two rows hold the same bits as in release 1.1.

``make rtl-equivalence`` proves it. The tile's RTL of release 1.1 (commit d40cc6a, taken by ``git
archive``) is the reference, and the RTL of this checkout, lowered to gate cells by Yosys without
optimization, is compared with registers matched by function:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
   of the ticks after power-up the proof used 0 for the candidate and 0 for the golden
   nneq_tile: RTL against release d40cc6a 3 s, exit 0

No tick was needed, so every register of the new RTL has its counterpart in release 1.1.
``make rtl-equivalence-selftest`` inverts one full adder's sum in a copy of rtl/, and the same
check ends not equivalent (exit 1). The lowered copy takes each x of the RTL as 0, since the
equivalence tool reads no x in the design under test, while the reference keeps its x free. Both
checks run in ``make check``, next to ``make rtl-source-check``: every Verilog file in rtl/ holds
one module, named as the file, no header holds a module, and no file says that it is generated.
Its self-test adds a second module to a copy of rtl/nneq_copy.v and must fail, and on the RTL of
release 1.1 the same script reports both faults of rtl/nneq_reduce.v and the note in
rtl/nneq_reduce.vh.

Coverage build
--------------

The first release run of this RTL, release-6, failed the tile's coverage check: the line-coverage
build of the bench was killed while compiling, for lack of memory.

::

   ERROR coverage     1 of 2 items passed, 1562 s
         error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

The simulator had written 1,325 MB of C++ for that build, against 53 MB for release 1.1. Two parts
of 94c9aeb caused it. The first level's bit index was a call of the constant function ``rank_of``
inside an assignment, and with line coverage the simulator compiled the function's loops into the
model with a coverage point on each line, in place of evaluating them once. The partial products
were built in a procedural loop, which it unrolled with coverage points in every pass. A single
wide vector for every level also drew its circular-logic warning. Commit 338730d gives each column
of each level a vector of its own, evaluates every function call in a localparam, and writes the
partial products as continuous assignments in generate loops. The same build now writes 93 MB, and
``signoff run --only coverage`` passes at both levels (the tile in 276 s, the top in 342 s). The
synthesized netlist, both final DEFs and the proof of ``make rtl-equivalence`` are unchanged.

The next release run, release-7, passed at both levels, but the top's ``rtl`` check took 3,366 s
(65 s in release-5). It reads the top's RTL with Yosys's own frontend without deferred
elaboration, which builds every module once with its default parameters, and the tree's defaults
were a matrix of 168 bits all in one column, whose constant functions Yosys evaluated for most of
an hour. Commit cb72f06 makes the defaults three bits in two columns. Every instance sets its own
parameters, so the netlists and final DEFs are again unchanged, and the same read takes 0.2 s.

Before and after
----------------

The register count is the same, 3,018, and synthesis maps the hand-written source a little
smaller. The flow's figures are its own at SS (``*_summary.rpt``, ``*_hold_paths.rpt``). The
sign-off figures of release 1.2 come from the whole sign-off of run release-8 (runs/release.rst),
which gave the same figures as a first ``signoff run --only slack,clocks,electrical`` on the same
layout.

=================================== ================= ================= ================= =================
Figure                              tile, 1.1         tile, 1.2         top, 1.1          top, 1.2
=================================== ================= ================= ================= =================
cells (synthesis)                   20,964            20,751            -                 -
area with scan twins (um2)          3,209.4           3,169.0           -                 -
die (um)                            50.112 x 95.040   49.788 x 94.500   319.788 x 200.880 319.788 x 199.800
WNS at placement (ps)               +23.5             +19.6             +51.5             +51.5
WNS at global route (ps)            +1.4              +9.7              +12.4             -5.5
global route overflow               0                 0                 0                 0
WNS after the ECO (ps)              +6.5              +13.0             +13.3             +17.3
hold at FF, clock stage (ps)        +5.1              +5.3              +5.4              +5.7
hold buffers, routed                282               311               1,432             1,075
sign-off setup at SS (ps)           +15.0             +15.2             +16.6             +21.8
sign-off hold at FF (ps)            +4.6              +4.7              +5.7              +5.4
=================================== ================= ================= ================= =================

The release 1.1 figures are those of run release-5 (runs/release.rst). The top's die is 63,894
um2, 345 um2 smaller, since the tile lost a row pair. The top's global route reads -5.5 ps, and the
ECO closes it to +17.3 ps, as in earlier layouts of the top.

The top's sign-off hold is 0.3 ps under release 1.1's. Its worst path runs from the sample input
``smp_data[110]`` into ``u_align.port_data[110]`` at FF. The input's minimum delay counts from the
arrival at the reference register ``u_align.hold_data[161]`` (192.0 ps), while the port register's
own leaf reaches it at 219.5 ps. Two hold buffers after the input buffer bring the data to 239.3
ps against a requirement of 233.9 ps. The top's tree and hold repair were rebuilt around the new
tile views, and the repair leaves the sample port registers within a few ps of its margin in both
releases, so the difference is the repair's resolution and not a change of the design. The tile
needs 29 more hold buffers than in release 1.1, and the top 357 fewer.

Hidden units
------------

The trees must build for every ``HIDDEN`` from 2 to 5. Each was synthesized from a copy of the
repository with ``NNEQ_HIDDEN`` set in rtl/nneq_defs.vh (``make nneq_tile-synth``, 4 threads), and
the bench ran its short runs ``cases``, ``workload`` and ``swaps`` on the RTL.

========== =========== ================= ========= ========== =======
``HIDDEN`` Tile cells  Synthesis um2     cases     workload   swaps
========== =========== ================= ========= ========== =======
2          12,799      1,831.5           passes    passes     fails
3          15,236      2,185.4           passes    passes     fails
4          18,158      2,567.5           passes    passes     fails
5          20,751      2,949.0           passes    passes     passes
========== =========== ================= ========= ========== =======

At 2, 3 and 4 the ``swaps`` run reports no wrong output. It fails on its coverage goals alone
("4608 margin windows not reached" and five LLR windows never seen), since its largest margins need
``HIDDEN`` of 5, as the bench states. These are the bench's limits, not faults of the trees.
