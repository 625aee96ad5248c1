Link monitor across resets
==========================

Ludlamite-NNEQ interface, section "Link monitor", says what each reset does to the monitor: a
compute reset clears THRESHOLD, MON_WORDS, the counts, MON_BUSY and MON_DONE and abandons a window,
while a fabric reset touches none of them, so that a MON_CTRL write the register block has already
taken starts its window and only its response is dropped. Release 1.5's ``monitor`` run covered a
reset of each kind in mid-window with no packet in flight. The cases below add monitor writes
caught by a reset on their way in, writes presented during a compute reset, both resets together
in mid-window, and a MON_CTRL write in the first cycle after each reset, every one checked against
the configuration model of ``tb/nneq_tb.sv`` and the window reference of
``tb/nneq_monitor_ref.sv``. No run was added and no check removed. The runs are those of
design.json at commit 74e44c6, and at 3a3a002 with two notes of the runs reformatted.

Reference
---------

A write caught by a fabric reset has no answer, so its window has no upper bound on edge x from the
response. The specification gives one instead: the register block stops taking packets at most
8 ns after ``fab_rst_n`` falls. The reference takes the last clk edge before that time as the
latest x of such a window (``taken_before_reset``), and the window is then checked as any other.

Whether the write lands at all is read back from the register. The specification decides it only
at the two ends of the packet's way, and the reference allows both outcomes in between:

=============================================== ==========================================
Packet when ``fab_rst_n`` falls                 Allowed outcome
=============================================== ==========================================
last beat not taken                             no effect (the parser forgets it)
last beat taken, response not begun on cfg_out  landed or no effect
response begun on cfg_out                       landed, response dropped
=============================================== ==========================================

A lost MON_CTRL write must leave STATUS and the counts of the last window as they were, and the
window is checked again with a STATUS and a count read added. For a compute reset, a monitor write
whose header was taken in the reset window and which is answered RESET now restores the model's
registers, so MON_CTRL and MON_WORDS stay checked after it (before, they were masked until the
next compute reset).

Cases
-----

================================= ============ ===========================================================
Case                              Run          Checks
================================= ============ ===========================================================
MON_CTRL write, ``fab_rst_n`` at  rst_sweep    45 offsets, from the clk edge after the header is on cfg_in
every clk offset                               to the answer; MON_CTRL read back against the rule above; a
                                               landed write's window (MON_BUSY, MON_DONE, a count) against
                                               the reference, a lost one's STATUS and counts unchanged
MON_WORDS write, the same         rst_sweep    32 offsets, MON_WORDS read back
Both, queued behind a MON_LEVEL0  rst_sweep    24 offsets each, ending 20 before the answer, so that the
read                                           write waits in the command FIFO or has just been taken
MON_CTRL and MON_WORDS writes,    rst_sweep    45 and 32 offsets; MON_CTRL, MON_WORDS, STATUS and a count
``rst_n`` at every clk offset                  read back (0 unless the write ran after the reset)
MON_WORDS and MON_CTRL presented  rst_compute  once while ``rst_n`` is low and once after cfg_in_tready has
in a compute reset                             fallen; registers and the window read back
Reset in mid-window, MON_CTRL     rst_compute, a window of 300 to 400 words counting, the reset, a MON_CTRL
write first after it              rst_fabric,  write waiting on cfg_in while cfg_in_tready is low; MON_CTRL,
                                  rst_both     MON_WORDS, STATUS and all counts read back, the earlier
                                               window and the new one against the reference, then a
                                               further window
================================= ============ ===========================================================

Each reset is held for the specification's minimum of 4 cycles of its own clock. Before each step of
a sweep the bench waits for a set phase of ``clk`` against ``fab_clk`` (one for ``rst_n``, three in
turn for ``fab_rst_n``), so that the reset meets the write at every cycle the clocks allow.

What the RTL does
-----------------

The notes of rst_sweep in the sign-off run give the outcome of each offset (``-`` last beat not
taken, ``L`` landed, ``D`` dropped from the FIFO, ``A`` answer begun, ``R`` answered RESET, ``C``
answered before the reset):

.. code-block:: text

   [11719.369 ns] register 3 : 40 of 45 writes landed, by offset from 0 -----LLLLLLLLLLLLLLLLLLLLLLLLLLLLLLLAAAAAAAAA
   [14103.369 ns] register 4 : 27 of 32 writes landed, by offset from 0 -----LLLLLLLLLLLLLLLLLLLLLAAAAAA
   [17897.369 ns] register 3 behind a count read: 15 of 24 writes landed, by offset from 32 DDDDDDDDDLLLLLLLLLLLLLLL
   [20141.369 ns] register 4 behind a count read: 9 of 24 writes landed, by offset from 26 DDDDDDDDDDDDDDDLLLLLLLLL
   [26017.369 ns] register 3 : 0 of 45 writes landed, by offset from 0 RRRRRRRRRRRRRRRRRRRRRRRRCCCCCCCCCCCCCCCCCCCCC
   [29839.369 ns] register 4 : 0 of 32 writes landed, by offset from 0 RRRRRRRRRRRRRRRCCCCCCCCCCCCCCCCC

With an idle register block, a write lands exactly when its last beat was taken at a ``fab_clk``
edge before ``fab_rst_n`` fell. The command FIFO hands it over three clk edges after the push, and
the hold reaches ``u_regs`` at the second clk edge after the third ``fab_clk`` edge after the fall,
at most 2 + 4 + 2 x 0.678 = 7.36 ns after it, inside the specification's 8 ns. Behind a count read
the write stays in the FIFO and is dropped, unless the read ends before the hold comes. To see the
cycle, a throwaway copy of the bench of commit e57e80d (outside the repository, with the queued
passes from offset 0) printed the clk edges from the write's pop to the hold: with an idle block 5,
6, 8, 9, 11, 12 and so on, behind the read 3, 6, 9 and so on, and for ``rst_n`` every value from 1
to 36.

For ``rst_n`` the outcome follows the response. A write still on its way when ``rst_n`` falls, from
its header on cfg_in until its response begins, is answered RESET and has no effect (the first 24
offsets of MON_CTRL and 15 of MON_WORDS). A write whose response had begun is answered in full and
then cleared by the reset, and every monitor register reads 0 afterwards. In rst_compute a MON_WORDS
write presented while ``rst_n`` was low was answered RESET and the MON_CTRL write behind it waited
for the handshake and started an empty window (MON_WORDS 0). Both writes presented after
cfg_in_tready had fallen were taken after the handshake and gave a window of 2 words.

Where the specification and the RTL part, as far as these runs and a reading of ``nneq_cfg_rx``,
``nneq_regs`` and ``nneq.v`` show:

- The specification bounds the time at which the register block stops taking packets from above
  (8 ns) but gives no time by which it takes a waiting packet. A write whose last beat was taken is
  therefore either outcome by the specification, although the RTL always lands it when the block is
  idle. The bench can only check the two ends and the window that follows.
- ``cfg_in_tready`` falls after the second ``fab_clk`` edge of the reset, so the RTL takes beats at
  the first two edges. A packet completed at the first lands; one completed at the second is
  pushed into the command FIFO on the edge that raises the link request, and is never popped. Both
  agree with the specification's words, but the second is a packet taken by the port and then
  dropped without a response. The bench's host keeps tvalid low while ``fab_rst_n`` is low, so
  neither was run.

No disagreement between the specification's rule and the RTL was found in these runs.

Bad copies
----------

Each copy changes a throwaway copy of the RTL outside the repository. The runs are the four-state
simulator's runs of the bench. Where a case runs after another in the same
run, a copy of the bench without the earlier passes was used (``_words``, ``_ctrlq``). The last
column runs all twelve runs of the unchanged bench (commit 10b31f3) on the same copy.

============ ============================== =================== ======================================================= ==============
Copy         Change                         Case, run           First failing line                                      Unchanged bench
============ ============================== =================== ======================================================= ==============
drop_kept    ``u_regs`` keeps a response    fabric MON_CTRL,    ``[6151.369 ns] ERROR response with no packet           rst_fabric
             through a fabric reset and     rst_sweep           outstanding: 10000003``                                 hangs
             sends it after the link clears
drop_kept    as above                       fabric MON_WORDS    ``[7845.369 ns] ERROR response with no packet
                                            behind a read       outstanding: 20000005 00000053``
drop_kept    as above                       fabric MON_CTRL     ``[5533.369 ns] ERROR response with no packet
                                            behind a read       outstanding: 20000005 00000053``
mon_kept     THRESHOLD and MON_WORDS not    compute MON_CTRL,   ``[20209.369 ns] ERROR response to packet 835:          monitor
             cleared by a compute reset     rst_sweep           20000003 00000025, expected 20000003 00000000``
mon_kept     as above                       compute MON_WORDS   ``[10079.369 ns] ERROR response to packet 536:
                                                                20000003 00000016, expected 20000003 00000000``
mon_late     THRESHOLD and MON_WORDS held   writes in a compute ``[1921.369 ns] ERROR response to packet 99:            passes
             cleared 64 cycles after a      reset, rst_compute  20000003 00000000, expected 20000003 0000000a``
             compute reset, so a write
             taken first after it is lost
fab_clears   the monitor also cleared by a  fabric reset,       ``[1147.369 ns] ERROR response to packet 79:            monitor
             fabric reset                   first access,       20000004 00000000, expected 20000004 00000174``
                                            rst_fabric
both_kept    the monitor ignores a compute  both resets, first  ``[1667.369 ns] ERROR response to packet 129:           passes
             reset while ``fab_rst_n`` is   access, rst_both    20000004 00000161, expected 20000004 00000000``
             low (after power-up)
============ ============================== =================== ======================================================= ==============

``both_kept`` was run with registers starting at 0 (``--x-initial 0``), since its power-up
condition is unknown otherwise. The new ``monitor_first_access`` after a compute reset alone is
caught by ``mon_late`` as well (its MON_CTRL read reads 0); its own failing line is not separate.

Run times
---------

Wall time of each run, one run at a time on the shared machine (load average 3 to 7). The old bench
is the sign-off's build command (``build.log.cmd`` of release-14) on commit 10b31f3, the new one the
sign-off's own build of commit 3a3a002 (each run from its
``.cmd`` file). Two more passes on the build of 74e44c6, whose runs differ only in two notes,
gave 14.4 and 15.9 s for all twelve and 5.95 and 7.46 s for rst_sweep.

============== =========== ===========
Run            10b31f3, s  3a3a002, s
============== =========== ===========
rst_compute    0.22        0.59
rst_fabric     0.20        0.50
rst_both       0.23        0.28
rst_sweep      0.34        6.83
all twelve     7.79        15.1
============== =========== ===========

The sign-off's own figure of the twelve runs, ``rtl_simulation_s``, is 16.4 s (18.3 s at
74e44c6). Nearly all of the growth is rst_sweep, whose simulated time went from 4.9 to 29.9 us: 212
reset steps, each with a recovery, its read-backs and, for a landed MON_CTRL write, a short window
read to its end.

Sign-off
--------

``signoff run signoff/nneq.toml --only design,bench,coverage`` at commit 3a3a002,
and with the same results at 74e44c6:

========= ======= =====================================================================
Check     Result  Items
========= ======= =====================================================================
design    PASS    14 of 14, among them 12 runs, no reach inside the design, no DPI, no
                  file written
bench     PASS    16 of 16, every run BENCH PASS, ``rtl_simulation_s`` 16.4
coverage  PASS    lines 695 of 695, branches 281 of 281
========= ======= =====================================================================

The verdict is SIGNOFF PARTIAL, as with every ``--only`` run.

What went unchecked
-------------------

- With ``fab_clk`` at 2.0 ns and ``clk`` at 0.6776 ns, the clk edges between two ``fab_clk`` edges
  n cycles apart are the floor or ceiling of 2.95 n, so a fabric reset reaches the register block
  at only two of every three clk cycles of a write taken from an idle FIFO (5, 6, 8, 9, ...), and
  at one of three behind the count read. The hold 1, 2, 4, 7, 10 and so on cycles after the pop
  was not run, and no clock period of the bench was changed to reach it. For this reason the
  MON_WORDS pass with an idle register block passes on ``drop_kept``: the write's response waits
  in the register block for one cycle, which the hold never meets. The queued pass catches it.
- Beats taken at the first two ``fab_clk`` edges of a fabric reset (see above) were not run.
- A write that the register block takes and then loses under a fabric reset looks the same at the
  ports as one dropped from the FIFO, which the specification allows, so a copy of the RTL that
  drops a taken write in the last cycles before the hold would pass.
- Resets longer than the minimum, and reset pulses while ``cfg_out`` is stalled with a monitor
  write outstanding, were not run in these cases. Each run uses its one seed, so the phase of
  ``fab_clk`` at the start is fixed.
- Random start states are the sign-off's gatesim, which was not run (the sign-off ran design, bench
  and coverage only). gatesim and the mutant check repeat every run, and rst_sweep is now about 40%
  of the twelve runs' time.

Changes to the bench
--------------------

No line of ``tb/nneq_tb.sv`` was replaced or removed. The additions, by line of commit 10b31f3:
after 832 and 853 (fields of a monitor write's response and their start), 902 (register versions),
1009 (``remember_monitor``, ``restore_monitor``), 1038 (their call at the header), 1194 (versions
bumped by a compute reset), 1309 (the restore on a RESET response), 1567 (``answer_cut`` and
``fabric_stop_edge``), 1618 (the answer in progress at a fabric reset), 2085 (the new tasks),
2772, 2861 and 2920 (the calls at the ends of rst_compute, rst_fabric and rst_both), 2927 (two span
variables) and 2976 (the sweep step of rst_sweep). In ``tb/nneq_monitor_ref.sv`` one line was
replaced: the window check takes a start that ``executed()`` (answered, or taken before a fabric
reset) where it took one that was answered. No existing window sets ``taken_by``, so their checks
are unchanged.

