Release runs
============

``make signoff`` rebuilds every level from a clean clone to GDS, ECOs included, runs the whole
sign-off of the tile and then of the top with ``--record``, and then the project's own checks. From
release 1.3 on it does so for both grades, the 106G levels first. It
ends with one line per level and per check and a final status, and fails on any miss that
signoff/pending does not list. All runs below were made from a clean clone outside the project's
folder, with an empty home folder and ``THREADS=8``. Outside the project's folder there is no locked
copy to compare, so the sign-off's ``lock`` check had nothing to judge. ``signoff lock`` in the
project passes.

release-1
---------

Commit b2a188c, 38 minutes::

  PASS  nneq_tile  719 s
  OPEN  nneq  pending: nneq:goals:die_area_um2  1313 s
  PASS  flat_timing  9 s
  PASS  scan_shift  9 s
  PASS  xcheck  0 s
  PASS  equivalence  51 s
  PASS  check_floorplan  6 s
  PASS  slvt_share  2 s
  OPEN  top_utilization  pending: top_utilization  2 s
  make signoff: OPEN, every miss is listed in signoff/pending

The tile's mutants left two survivors, 16 (the stage enable's live bit, listed in the README) and
24 (bit 9 of the logit margin ``margin03`` of copy 2 stuck at 0 in its saturation compare). The
bench gained the margin sets of the ``swaps`` run against survivor 24 (commit d28d06e), and the
release was run again.

release-2
---------

Commit 35218b5, 42 minutes::

  PASS  nneq_tile  807 s
  OPEN  nneq  pending: nneq:goals:die_area_um2  1396 s
  PASS  flat_timing  11 s
  PASS  scan_shift  9 s
  PASS  xcheck  0 s
  PASS  equivalence  155 s
  PASS  check_floorplan  7 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  2 s
  make signoff: OPEN, every miss is listed in signoff/pending

The tile's sign-off passes all 26 checks that apply, and its mutants leave only survivor 16. The
top's passes 27 and is open on the outline goal alone, as listed. Its main figures:

=============================== ====================== ======================
Figure                          nneq_tile              nneq
=============================== ====================== ======================
setup slack at SS, func         +13.0 ps               +24.5 ps
hold slack at FF, func          +8.4 ps                +5.2 ps
die area                        5,392.9 um2            72,450 um2
cell area                       3,939.3 um2            1,661.3 um2
static IR drop                  0.43%                  1.58%
power (workload, TT)            18.8 mW                239.7 mW, 229.0 mW of it in the tiles and the SRAM
mutants caught                  29 of 30, 20 of 20     30 of 30, 20 of 20
=============================== ====================== ======================

The layout of both levels is the same as in release-1 (equal final DEF files), so the loop report
(runs/decision_loop.rst), flat timing (runs/flat_timing.txt) and the hand-off checks
(runs/handoff.rst) made on that layout hold for this release.

Not run: the DRC deck on the windows that it did not draw (154 of 770 at the top, 36 of 66 in the
tile), an LVS with device extraction (the kit has no LVS deck), and a chip-level check of the
hand-off views.

release-3
---------

The first release run of release 1.1, from a clean clone of main at 4b67b7d or c420e8b, which build
the same layout; its log, which named the commit, is not kept. The tile's sign-off failed one check,
``ir``: a static drop of 0.596% on VDD against the tile's share of 0.5%, at the held LLR table near
(48.8, 86.1) um, where the smaller tile is densest and its M5 straps stood 5.4 um apart. Commit
4f598ad halved the M5 pitch to 2.7 um
(doc/plan.rst, "Tile floorplan") and clocked stage 12 late as well (runs/hold_buffers.rst, "In
release 1.1").

release-4
---------

Commit c4e0d25, 41 minutes::

  PASS  nneq_tile  681 s
  PASS  nneq  1565 s
  PASS  flat_timing  11 s
  FAIL  scan_shift  2 s
  PASS  xcheck  3 s
  PASS  equivalence  12 s
  PASS  check_floorplan  8 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  2 s
  make signoff: FAIL, 1 of 9 failed

Both sign-offs passed. The project's scan shift check failed on the tile: its tracer did not take
the ``CKINVDCx14`` that timing repair had put on a scan path for an inverter, so chain 0 "reached
no output" after 99 flops. Commit 03968bd taught the tracer that cell; on the same layout every
chain then shifted without a wrong bit.

release-5
---------

Commit d40cc6a, 49 minutes::

  PASS  nneq_tile  948 s
  PASS  nneq  1755 s
  PASS  flat_timing  9 s
  PASS  scan_shift  8 s
  PASS  xcheck  3 s
  PASS  equivalence  13 s
  PASS  check_floorplan  6 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  2 s
  make signoff: OPEN, every miss is listed in signoff/pending

This is release 1.1. The tile's sign-off passes all 26 checks that apply, and the top's all 28,
the outline goal among them (runs/signoff/nneq_tile.txt, runs/signoff/nneq.txt). The one open item
is the project's own check of the top's utilization, as listed, so the release is not signed off.
The final DEF files of both levels equal those of release-4. Its main figures:

=============================== ====================== ======================
Figure                          nneq_tile              nneq
=============================== ====================== ======================
setup slack at SS, func         +15.0 ps               +16.6 ps
hold slack at FF, func          +4.6 ps                +5.7 ps
die area                        4,762.6 um2            64,239 um2
cell area                       3,393.0 um2            1,668.3 um2
placed cells                    22,624                 11,502
static IR drop                  0.27%                  1.56%
power (workload, TT)            16.2 mW                208.2 mW, 197.4 mW of it in the tiles and the SRAM
mutants caught                  30 of 30, 20 of 20     29 of 30, 20 of 20
=============================== ====================== ======================

The top's one surviving mutant, an inverted clock at the clock gate of one field of a tile's weight
bank, is described in the README's open items. On the same layout ``make loop-report``
(runs/decision_loop.rst), ``make handoff-check`` (77 checks pass) and ``make region-utilization``
(31.8%) were run from the project's folder, and runs/flat_timing.txt is the flat timing of this
run.

Not run: the DRC deck on the windows that it did not draw (537 of 672 at the top, 24 of 60 in the
tile), an LVS with device extraction (the kit has no LVS deck), and a chip-level check of the
hand-off views.

release-6
---------

Commit fa9e6d3, the first run of the hand-written carry-save trees, stopped by hand after the tile::

  FAIL  nneq_tile  SIGNOFF FAIL, exit 1  1567 s

The tile passed 25 checks and failed ``coverage``: the line-coverage build of the bench was killed
for lack of memory while compiling 1,325 MB of C++ (runs/carry_save_source.rst, "Coverage build").
The top's sign-off was stopped, since its coverage build reads the same RTL. The final DEFs of both
levels equal those of the working build at the same commit. The tile's setup (+15.2 ps), hold
(+4.7 ps) and IR drop (0.22%) in this run are those of release-8.

release-7
---------

Commit 33264b4, 76 minutes::

  PASS  nneq_tile  960 s
  PASS  nneq  3369 s
  PASS  flat_timing  8 s
  PASS  scan_shift  7 s
  PASS  xcheck  3 s
  PASS  equivalence  10 s
  PASS  check_floorplan  4 s
  PASS  slvt_share  2 s
  OPEN  top_utilization  pending: top_utilization  2 s
  make signoff: OPEN, every miss is listed in signoff/pending

The RTL fix of 338730d cured the coverage build, and both levels passed. The top's ``rtl`` check
took 3,366 s of its 3,369 s, reading the RTL with the tree's default parameters
(runs/carry_save_source.rst), which cb72f06 then made small. The run is not taken as the release only
because its commit is not the last RTL. Its final DEFs equal those of release-6 and release-8.

release-8
---------

Commit cb72f06, 48 minutes::

  PASS  nneq_tile  977 s
  PASS  nneq  1700 s
  PASS  flat_timing  10 s
  PASS  scan_shift  8 s
  PASS  xcheck  4 s
  PASS  equivalence  11 s
  PASS  check_floorplan  6 s
  PASS  slvt_share  2 s
  OPEN  top_utilization  pending: top_utilization  2 s
  make signoff: OPEN, every miss is listed in signoff/pending

This is release 1.2. The tile's sign-off passes all 26 checks that apply, and the top's all 28,
the outline goal among them (runs/signoff/nneq_tile.txt, runs/signoff/nneq.txt). The one open item
is the project's own check of the top's utilization, as listed, so the release is not signed off.
The final DEF files of both levels equal those of release-6 and release-7, and every sign-off
figure equals release-7's. Its main figures, beside release-5's:

=============================== ====================== ====================== ====================== ======================
Figure                          nneq_tile, release-5   nneq_tile, release-8   nneq, release-5        nneq, release-8
=============================== ====================== ====================== ====================== ======================
setup slack at SS, func         +15.0 ps               +15.2 ps               +16.6 ps               +21.8 ps
hold slack at FF, func          +4.6 ps                +4.7 ps                +5.7 ps                +5.4 ps
die area                        4,762.6 um2            4,705 um2              64,239 um2             63,894 um2
cell area                       3,393.0 um2            3,392.2 um2            1,668.3 um2            1,629.4 um2
placed cells                    22,624                 23,017                 11,502                 11,168
static IR drop                  0.27%                  0.22%                  1.56%                  1.77%
power (workload, TT)            16.2 mW                16.1 mW                208.2 mW               207.0 mW
mutants caught                  30 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20
=============================== ====================== ====================== ====================== ======================

Each level's one surviving mutant, an inverted clock at the clock gate of one field of a tile's
weight bank, is described in the README's open items. The top's IR drop rose from 1.56% to 1.77%
(VDD), and its worst point moved from the SRAM to a cell in the spine at (188.8, 96.4) um; the VSS
drop at the SRAM stays at 1.49%. On the same layout, in the project's folder, ``make loop-report``
(runs/decision_loop.rst), ``make handoff-check`` (77 checks pass), ``make handoff-derate``
(runs/handoff_derate.txt) and ``make region-utilization`` (29.6%) were run, and
runs/flat_timing.txt is the flat timing of this run.

Not run: the DRC deck on the windows that it did not draw (512 of 640 at the top, 14 of 50 in the
tile), an LVS with device extraction (the kit has no LVS deck), and a chip-level check of the
hand-off views.

release-9
---------

Commit 3a1d449, 98 minutes. The build and the whole sign-off of all four levels passed::

  build: 296 s
  PASS  nneq_tile  1063 s
  PASS  nneq  1738 s
  PASS  nneq_tile_112g  956 s
  PASS  nneq_112g  1840 s
  make: *** [Makefile:244: signoff] Error 1

Then scripts/full_signoff.sh stopped at the first own check, flat timing of the 106G grade: it was
called without the grade's suffix, which the script, under ``set -u``, read as an unset variable
(``scripts/full_signoff.sh: line 87: $1: unbound variable``). No own check ran and no summary was
written, so the run is not a release. Commit 16bff97 fixes the call and adds flat timing to the
self-test of ``make signoff``, which reaches that call. Its four sign-off runs gave the same
verdicts and figures as those of release-10 below, run times aside.

release-10
----------

Commit 16bff97, 96 minutes::

  PASS  nneq_tile  954 s
  PASS  nneq  1762 s
  PASS  nneq_tile_112g  959 s
  PASS  nneq_112g  1685 s
  PASS  flat_timing  9 s
  PASS  scan_shift  9 s
  PASS  xcheck  4 s
  PASS  equivalence  12 s
  PASS  check_floorplan  5 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  2 s
  PASS  flat_timing_112g  9 s
  PASS  scan_shift_112g  8 s
  PASS  xcheck_112g  3 s
  PASS  equivalence_112g  10 s
  PASS  check_floorplan_112g  6 s
  PASS  slvt_share_112g  2 s
  OPEN  top_utilization_112g  pending: top_utilization_112g  2 s
  PASS  sdc_period_112g  1 s
  PASS  lef_compare_112g  15 s
  PASS  handoff_112g  14 s
  make signoff: OPEN, every miss is listed in signoff/pending

This is release 1.3, with both grades. The sign-off passes at all four levels
(runs/signoff/nneq_tile.txt, runs/signoff/nneq.txt, runs/signoff/nneq_tile_112g.txt,
runs/signoff/nneq_112g.txt), and every own check passes but the top's utilization in each grade,
which is listed, so neither grade is signed off. The 106G levels' final DEFs have release-8's
checksums (63b21b48d67f5ee0dabb43a1f3aaaa51 and 3c5ae06ea1faaff3218c7eba5f087043), and their
sign-off figures equal release-8's. The 112G levels' final DEFs equal those of run speed-a2 in the
project's folder (78596f370045a5c1ceabc4c9f5e02df7 and 1d01e211503d7941cad2aba2a1bfdd3e). Its main
figures:

=============================== ====================== ====================== ====================== ======================
Figure                          nneq_tile              nneq                   nneq_tile_112g         nneq_112g
=============================== ====================== ====================== ====================== ======================
setup slack at SS, func         +15.2 ps               +21.8 ps               +6.4 ps                +11.1 ps
hold slack at FF, func          +4.7 ps                +5.4 ps                +4.9 ps                +6.8 ps
die area                        4,705 um2              63,894 um2             4,705 um2              63,894 um2
cell area                       3,392.2 um2            1,629.4 um2            3,220.5 um2            1,716.2 um2
placed cells                    23,017                 11,168                 21,542                 12,122
static IR drop                  0.22%                  1.77%                  0.25%                  2.09%
power (workload, TT)            16.1 mW                207.0 mW               16.3 mW                210.5 mW
mutants caught                  29 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20
=============================== ====================== ====================== ====================== ======================

Each level's one surviving mutant is the inverted clock of one bank field's clock gate, as in
release 1.2 (README, "Open items"). On the same layouts, in the project's folder, ``make
loop-report-112g`` (runs/decision_loop_112g.rst), ``make handoff-derate-112g``
(runs/handoff_derate_112g.txt) and ``make region-utilization-112g`` were run; the hand-off checks of
the 112G grade (77) ran inside this run, and runs/flat_timing_112g.txt is its flat timing of the
112G grade.

Not run: the DRC deck on the windows that it did not draw, an LVS with device extraction (the kit
has no LVS deck), and a chip-level check of the hand-off views.

release-11
----------

Commit 7c6861b. The build took 327 s, and the whole sign-off of the 106G tile then failed::

  FAIL  nneq_tile  SIGNOFF FAIL, exit 1  949 s

Its electrical check found 639 pins over the slew limit at SS, all on the scan enable's tree, the
worst at ``g_stage[3].u_clock_gate.u_icg/SE`` with 535 ps against 320 ps. Every other check of the
tile passed. The new size recovery stage judges timing alone, and it had put smaller buffers on that
tree. The run was stopped there, so it is not a release. Commit 7cd40ed repairs slew and load after
size recovery in the tile, and changes the 112G tile's settings (runs/power_recovery.rst).

release-12
----------

Commit 7cd40ed, 82 minutes::

  build: 349 s
  PASS  nneq_tile  952 s
  PASS  nneq  1283 s
  PASS  nneq_tile_112g  949 s
  PASS  nneq_112g  1256 s
  PASS  flat_timing  9 s
  PASS  scan_shift  8 s
  PASS  xcheck  4 s
  PASS  equivalence  11 s
  PASS  check_floorplan  7 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  2 s
  PASS  flat_timing_112g  10 s
  PASS  scan_shift_112g  7 s
  PASS  xcheck_112g  4 s
  PASS  equivalence_112g  10 s
  PASS  check_floorplan_112g  5 s
  PASS  slvt_share_112g  3 s
  OPEN  top_utilization_112g  pending: top_utilization_112g  2 s
  PASS  sdc_period_112g  0 s
  PASS  lef_compare_112g  14 s
  PASS  handoff_112g  15 s
  make signoff: OPEN, every miss is listed in signoff/pending

This is release 1.4, with both grades. The sign-off passes at all four levels
(runs/signoff/nneq_tile.txt, runs/signoff/nneq.txt, runs/signoff/nneq_tile_112g.txt,
runs/signoff/nneq_112g.txt), and every own check passes but the top's utilization in each grade,
which is listed, so neither grade is signed off. ``lef_compare_112g`` now compares both grades' top
abstracts with release 1.2's pin table. The final DEFs equal those of the build of the same commit
in the project's folder (c495fcb3... and fd405a13... for the 106G tile and top, c1b5d2e7... and
9b7a6b0b... for the 112G levels). Its main figures:

=============================== ====================== ====================== ====================== ======================
Figure                          nneq_tile              nneq                   nneq_tile_112g         nneq_112g
=============================== ====================== ====================== ====================== ======================
setup slack at SS, func         +13.2 ps               +15.7 ps               +6.9 ps                +2.6 ps
hold slack at FF, func          +3.7 ps                +3.8 ps                +3.6 ps                +4.1 ps
die area                        4,705 um2              63,894 um2             4,705 um2              63,894 um2
cell area                       3,356.0 um2            1,552.9 um2            3,208.0 um2            1,572.6 um2
placed cells                    22,541                 10,602                 21,629                 11,066
hold buffers                    263                    1,916                  263                    2,110
static IR drop                  0.21%                  1.94%                  0.23%                  1.97%
power (workload, TT)            15.31 mW               196.3 mW               15.35 mW               197.5 mW
mutants caught                  29 of 30, 20 of 20     28 of 30, 19 of 20     29 of 30, 20 of 20     28 of 30, 19 of 20
=============================== ====================== ====================== ====================== ======================

The survivors are listed in the README's open items: at each tile the inverted clock of one bank
field's clock gate, as before; at each top that mutant, ``win_live`` held at 1 in one tile's edge 3
gate enable, and the control mutant ``start_owed`` stuck at 0 in the load of
``u_cfg_tx.data_high``. Flat timing's least slack is +13.0 ps (106G) and +5.2 ps (112G), both on
the prefix path from u_tile0's ``map_out``. The 112G top's setup, +2.6 ps on the weight bus into
u_tile11, is under the +5 ps floor of release 1.4 (runs/power_recovery.rst). On the same layouts,
in the project's folder, ``make loop-report`` and ``make loop-report-112g``
(runs/decision_loop.rst, runs/decision_loop_112g.rst), ``make handoff handoff-check`` (77 checks),
``make region-utilization`` and ``make vt-share`` of both grades were run.

Not run: the DRC deck on the windows that it did not draw, an LVS with device extraction (the kit
has no LVS deck), and a chip-level check of the hand-off views.

release-13
----------

Commit cf3ba75, the first release run of release 1.5. The build took 534 s, and the whole
sign-offs of the 106G levels ended::

  PASS  nneq_tile  1280 s
  FAIL  nneq  SIGNOFF FAIL, exit 1  1696 s

Every check of the 106G top passed but the mutants: 24 of the main draw's 30 were caught (80%,
against 85%) and 17 of the control draw's 20. The six survivors of the main draw change no port
(runs/link_monitor.rst, "Mutants"), and the sign-off's prover, which would try each for
equivalence, stopped on a memory cell that it cannot read. One control survivor (96: MON_CTRL's
THRESHOLD also taken by a MON_WORDS write) could be seen at the ports, and the bench now reads
MON_CTRL after such a write. The run was stopped before the 112G levels. Commit 2909bf3 has the
better test and lists the main draw's check for the prover's limit (signoff/pending).

release-14
----------

Commit 2909bf3. The first pass of ``make signoff``::

  build: 522 s
  PASS  nneq_tile  1357 s
  OPEN  nneq  pending: nneq:mutants:all  1733 s
  PASS  nneq_tile_112g  1361 s
  FAIL  nneq_112g  SIGNOFF without a verdict, exit 1  1087 s

The 112G top's sign-off stopped without a verdict when the machine's disk filled (``OSError: No
space left on device`` in the sign-off's own trace), and the own checks after it failed on the same
full disk; xcheck, check_floorplan and the 106G flat timing had passed before it filled. Old run
folders were removed, and ``make signoff SIGNOFF_LEVELS=nneq_112g`` runs the 112G top's whole
sign-off and every own check again in the same clone, on the same build (``build: 7 s``).

This is release 1.5, with both grades. The final DEFs equal those of the project's build of the
same flow (a75534d7... for the 106G top, bea51d76... for the 112G top) and release 1.4's for the
tiles (c495fcb3..., c1b5d2e7...). The tiles pass their sign-off with release 1.4's figures: 106G
setup +13.2 ps, hold +3.7 ps, 15.312 mW, 0.21%; 112G +6.9 ps, +3.6 ps, 15.351 mW, 0.23%; mutants 29 of
30 and 20 of 20 in each. The 106G top passes every check but the mutants, which are listed
(runs/link_monitor.rst, "Mutants"): setup +15.7 ps, hold +7.9 ps, 198.24 mW, static IR drop 2.11%,
11,177 synthesized cells, 2,543.3 um2, wire length 201,716 um (runs/signoff/nneq_tile.txt,
runs/signoff/nneq.txt, runs/signoff/nneq_tile_112g.txt).

The second pass::

  build: make --no-print-directory all
  build: 7 s
  OPEN  nneq_112g  pending: nneq_112g:mutants:all  1666 s
  PASS  flat_timing  8 s
  PASS  scan_shift  9 s
  PASS  xcheck  5 s
  PASS  equivalence  12 s
  PASS  check_floorplan  6 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  2 s
  PASS  flat_timing_112g  10 s
  PASS  scan_shift_112g  8 s
  PASS  xcheck_112g  4 s
  PASS  equivalence_112g  12 s
  PASS  check_floorplan_112g  6 s
  PASS  slvt_share_112g  2 s
  OPEN  top_utilization_112g  pending: top_utilization_112g  2 s
  PASS  sdc_period_112g  1 s
  PASS  lef_compare_112g  15 s
  PASS  handoff_112g  14 s
  make signoff: OPEN, every miss is listed in signoff/pending

The 112G top's sign-off ends OPEN on its listed mutant check alone: setup +6.6 ps, hold +4.9 ps,
199.08 mW, static IR drop 2.17%, mutants 24 of 30 and 17 of 20 (runs/signoff/nneq_112g.txt). Every
own check passes but the two listed utilization rows, and ``make handoff-check``, run afterwards in
the same clone on the views that ``lef_compare_112g`` built, passes its 77 checks for the 106G
grade. make signoff ends OPEN, every miss listed, so neither grade is signed off.

release-15
----------

Commit 80a6fb6, 3 hours 11 minutes::

  build: 590 s
  PASS  nneq_tile  2510 s
  OPEN  nneq  pending: nneq:mutants:all  2953 s
  PASS  nneq_tile_112g  2494 s
  OPEN  nneq_112g  pending: nneq_112g:mutants:all  2746 s
  PASS  flat_timing  9 s
  PASS  scan_shift  9 s
  PASS  xcheck  3 s
  PASS  equivalence  13 s
  PASS  check_floorplan  5 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  2 s
  PASS  flat_timing_112g  9 s
  PASS  scan_shift_112g  8 s
  PASS  xcheck_112g  3 s
  PASS  equivalence_112g  12 s
  PASS  check_floorplan_112g  5 s
  PASS  slvt_share_112g  3 s
  OPEN  top_utilization_112g  pending: top_utilization_112g  2 s
  PASS  sdc_period_112g  1 s
  PASS  lef_compare_112g  16 s
  PASS  handoff  18 s
  PASS  handoff_112g  21 s
  make signoff: OPEN, every miss is listed in signoff/pending

This is release 1.6, with both grades. The build took 590 s, and its final DEFs equal those of the
project's build of the same flow (0c7c951a... for the 106G top, bae2ec39... for the 112G top) and
release 1.4's for the tiles (c495fcb3..., c1b5d2e7...): the flow gives the same layout at 8 threads
as at the 4 and 5 of the attempts. The tiles pass their sign-off with release 1.4's and 1.5's
figures: 106G setup +13.2 ps, hold +3.7 ps, 15.312 mW, 0.21%; 112G +6.9 ps, +3.6 ps, 15.351 mW, 0.23%;
mutants 29 of 30 and 20 of 20 in each. The 106G top passes every check but the mutants, which are
listed: setup +17.6 ps, hold +1.3 ps at FF, 197.22 mW against the bound of 197.3 mW, static IR drop
2.09%, 16,799 placed cells, 2,379.9 um2, wire length 200,313 um, mutants 24 of 30 and 17 of 20 with
release 1.5's survivors (signoff/pending). The 112G top passes every check but the mutants: setup +5.7 ps, hold +5.2 ps at FF, 198.42 mW
against the bound of 198.5 mW, static IR drop 2.19%, 15,983 placed cells, 2,329.7 um2, mutants 24 of
30 and 17 of 20 with the same survivors. Flat timing gives 76 paths in each grade, none negative. Every own check passes but the two
listed utilization rows, and both grades' hand-off checks pass their 77 checks (runs/signoff/
nneq_tile.txt, runs/signoff/nneq.txt, runs/signoff/nneq_tile_112g.txt, runs/signoff/nneq_112g.txt).
make signoff ends OPEN, every miss listed, so neither grade is signed off.

``make check`` passed from another clean clone of the same commit with an empty home folder, run
beside this release run on the same machine: 44 checks in 2,875 s, the function check of the top
(its bench, coverage and 50 mutants) 2,476 s of it.

release-16
----------

Commit a97d9be, stopped during the 106G top's mutant check; the own checks ran beside its end in the same
clone::

  build: 1181 s
  PASS  nneq_tile  4131 s
  (nneq: stopped with its mutant check running, every other check passed)
  PASS  flat_timing  15 s
  PASS  scan_shift  13 s
  PASS  xcheck  8 s
  PASS  equivalence  23 s
  PASS  check_floorplan  11 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  4 s
  PASS  flat_timing_112g  15 s
  PASS  scan_shift_112g  12 s
  PASS  xcheck_112g  6 s
  PASS  equivalence_112g  21 s
  PASS  check_floorplan_112g  10 s
  PASS  slvt_share_112g  3 s
  OPEN  top_utilization_112g  pending: top_utilization_112g  4 s
  PASS  sdc_period_112g  1 s
  PASS  lef_compare_112g  28 s
  PASS  handoff  27 s
  PASS  handoff_112g  26 s
  make signoff: OPEN, every miss is listed in signoff/pending

This is release 1.7, with the link monitor's restart mend (runs/monitor_restart.rst). The build
took 1,181 s beside a ``make check`` of 8c24aa5 and partial sign-off runs, and its final DEFs equal
those of the project's build of the same commit: 8150e035... for the 106G top, acc2c185... for the
112G top, and release 1.4's for the tiles (c495fcb3..., c1b5d2e7...). The tile's whole run took
4,131 s, against 2,510 s in release-15, with the make check and partial runs beside it, and the
top's had run 6,350 s when it was stopped. The run was stopped in the 106G top's run, before the 112G
tile and top, to land within the session's time; ``make signoff SIGNOFF_BUILD=true SIGNOFF_OUT=build/
signoff_own`` with ``SIGNOFF_LEVELS`` set to a blank then ran the own checks of both grades in the
same clone, which is where the lines after the 106G top come from.

The 106G tile passes with release 1.4's figures: setup +13.2 ps, hold +3.7 ps (func, FF, the port
wt_addr[3] to u_bank.beat_addr[3]/D), 15.312 mW, static IR drop 0.21%, mutants 29 of 30 and 20 of
20. The 106G top's whole run had passed placement, grid, size,
structure, design, equiv, parasitics, electrical, corners, slack, crossings, routing, lvs,
exceptions, clocks, constrained, sdc, rtl, macros, power, coverage, ir, gatesim, bench and drc
when it was stopped, with its mutant check still in the prover's reading of the RTL after 50
minutes; its timing reports give setup +14.5 ps at SS and hold +6.3 ps at FF (func,
u_decide.pre_map[64] to pre_map[67]/SI), and its IR reports 1.93% on VDD and 1.61% on VSS. Flat timing gives 76 paths in each grade, none negative, the least +12.4 ps
(106G) and +3.6 ps (112G), both on map_out into u_tile0. Every own check passes but the two listed
utilization rows, and both grades' hand-off checks pass their 77 checks (runs/signoff/nneq_tile.txt
is the tile's run; runs/signoff/nneq.txt stays release-15's, since the top's run did not end). The 112G levels were not run whole in release 1.7: the 112G tile's final DEF
is release-15's, and the 112G top's partial runs are those of attempt top16-e.


release-17
----------

Commit 97d90c8, 5 hours 55 minutes::

  build: 1027 s
  PASS  nneq_tile  4493 s
  OPEN  nneq  pending: nneq:mutants:all  5642 s
  PASS  nneq_tile_112g  4625 s
  OPEN  nneq_112g  pending: nneq_112g:mutants:all  5313 s
  PASS  flat_timing  11 s
  PASS  scan_shift  9 s
  PASS  xcheck  6 s
  PASS  equivalence  17 s
  PASS  check_floorplan  7 s
  PASS  slvt_share  3 s
  OPEN  top_utilization  pending: top_utilization  3 s
  PASS  flat_timing_112g  12 s
  PASS  scan_shift_112g  9 s
  PASS  xcheck_112g  5 s
  PASS  equivalence_112g  16 s
  PASS  check_floorplan_112g  7 s
  PASS  slvt_share_112g  3 s
  OPEN  top_utilization_112g  pending: top_utilization_112g  2 s
  PASS  sdc_period_112g  1 s
  PASS  lef_compare_112g  22 s
  PASS  handoff  20 s
  PASS  handoff_112g  20 s
  make signoff: OPEN, every miss is listed in signoff/pending

This is release 1.7 (commit a97d9be); 97d90c8 adds only records, the pending rows and one sentence
of doc/plan.rst after it. The run had the machine to itself. The build took 1,027 s, and its final
DEFs equal those of the project's build and of release-16: 8150e035... for the 106G top,
acc2c185... for the 112G top, and release 1.4's for the tiles (c495fcb3..., c1b5d2e7...).

The tiles pass with release 1.4's figures: the 106G tile setup +13.2 ps, hold +3.7 ps (func, FF,
the port wt_addr[3] to u_bank.beat_addr[3]/D), 15.31 mW, static IR drop 0.21%; the 112G tile setup
+6.9 ps, hold +3.6 ps (the port win_data[17] to window[17]/D), 15.35 mW, 0.23%. Each caught 29 of 30
and 20 of 20 mutants; the survivor is mutant 23 in both, the inverted clock of
``u_bank.g_bank[1].g_unit[1].u_w2_gate.u_icg`` (README, "Open items").

The 106G top passes 27 checks and is open on its mutant check alone: setup +14.5 ps at SS (func,
u_align.hold_data[208] to u_align.history[10]/D), hold +6.3 ps at FF (func and shift,
u_decide.pre_map[64] to pre_map[67]/SI), port registers 16.9 ps from the mean arrival, 197.20 mW,
static IR drop 1.935% on VDD and 1.61% on VSS. The 112G top passes the same 27: setup +1.9 ps (u_tile10/map_out[1] to u_decide.word_map[4]/D), hold +4.4 ps (func and shift, u_align.port_data[119] to u_align.hold_data[119]/D), port registers 23.0 ps, 198.45 mW, 2.16% and 1.81%. Both tops' mutant checks caught 24 of 30 and
17 of 20, with release-15's survivors (1, 4, 7, 15, 22 and 23 of the main draw, 91, 104 and 107 of
the control draw; signoff/pending), and the prover stopped on the same two lines as in release-15:
memory_map leaves u_cmd_fifo.slot and u_rsp_fifo.slot unmapped, and ABC finds no model for
``$mem_v2``. Flat timing gives 76 paths in each grade, none negative, the least +12.4 ps (106G, hold on map_out into u_tile0) and +3.6 ps (112G, setup on map_out into u_tile0). Both grades' hand-off checks pass their 77 checks.
runs/signoff/ holds the excerpts of the four levels' runs.
