Link monitor restart on the landing edge (release 1.7)
======================================================

A ``REG_WRITE`` of MON_CTRL whose MON_BUSY and MON_DONE update (edge x + 2) fell on the edge at
which the abandoned window's last word landed left MON_BUSY 0 and MON_DONE 1 through the new
window, so that a host polling STATUS, as doc/integration.rst says, read the counts of the new
window's first words as final. This record covers the mend, the bench runs that show it, and the
layouts of both tops that carry it into release 1.7.

The mend
--------

In ``rtl/nneq_monitor_window.v`` the start branch sets ``busy_flag``, clears ``done_flag`` and flips
``window_tag``, and the later statement for the landing of a last word compared the word's tag with
the tag from before the flip. On the edge of a start it still saw the abandoned window's last word
as landed and, as the later assignment, won. The landing now stands aside on a start
(``last3 && landed && !start``). The same statement ends a window of MON_WORDS 0, so that case is
mended with it.

Other events of an abandoned window that could meet a start on one edge, read in the RTL:

- a count enable of the abandoned window's word on the start's edge: the count lands with the
  clear of the new window one edge later, and the clear wins in both halves
  (``nneq_monitor_half.v``); the east half's count on the edge at which it decodes the start frame
  meets its clear in the same way;
- the opening of a window (``delay == 1``) or a snapshot's capture on a start's edge: the register
  block waits for the MON_CTRL write's answer (x + 12) or the read's result before it begins the
  next packet, so no start can meet an earlier start's or snapshot's delay.

Bench
-----

Step "a restart where the abandoned window's last word lands at x + 1 to x + 4 of the restart" of
the ``monitor`` run (``tb/nneq_tb.sv``, ``run_restart_offsets``). The active bank holds a sweep set,
so that each symbol's first LLR is its own sample, and the stream is a scripted ramp without gaps:
in word j the first j / 8 symbols are positive, so the counts of every 8 or 40 words in a row differ
from the next ones and the reference pins each window's first word. Each case posts MON_WORDS, a
count read that keeps the register block busy while the rest wait in its queue, MON_CTRL (window
1), MON_WORDS = 40, a MON_LEVEL0 read of window 1, MON_CTRL (window 2), STATUS and the five counts
back to back, then polls STATUS until MON_DONE and reads every count, and checks both windows
against the reference.

- A first pair with a window 1 of 8 words, which ends before its read, gives the spacing of the two
  MON_CTRL writes from the edges that the reference pins: window 2's x is window 1's x + 68.
- Window 1 of 54, 55, 56 and 57 words then lands at window 2's x + 1, + 2, + 3 and + 4. Window 1's
  x is taken as window 2's less 68, and its read must agree with that first word.
- The integration notes' packets back to back (MON_CTRL, MON_WORDS = 40, MON_CTRL, STATUS, the
  counts) behind windows of 0 to 24 words. Window 1's x is not pinned there, so these offsets are
  not measured; one length puts the landing on the restart's x + 2.

Runs in the four-state simulator, ``+test=monitor`` (``make gate-checks`` runs every bench run with
the clock gate checkers bound):

================================ ============ =============================================================
RTL                              Period       Result
================================ ============ =============================================================
before the mend (93397bf)        677.6 ps     3 errors: window 2 at x + 2 and behind 8 words back to back
before the mend (93397bf)        640.0 ps     3 errors: the same two cases
mended (38f58e6)                 677.6 ps     pass, 106 windows checked
mended (38f58e6)                 640.0 ps     pass
mended, ``make gate-checks``     677.6 ps     all twelve runs pass, 971 gates checked
================================ ============ =============================================================

Not run: a window of MON_WORDS 0 whose end meets a restart at x + 2. Its x is not pinned by any
count, so the bench cannot place the restart against it; the back-to-back cases behind 0 words
pass, at an unmeasured offset. The mend covers it by the same statement, which the cases above
reach.

Layout
------

The mend changes the top's RTL in both grades, so both tops were laid out again from synthesis;
the tiles did not change (final DEFs c495fcb3... and c1b5d2e7...). Each attempt was judged by the
sign-off's partial runs, ``--only slack,clocks,electrical,placement,routing,parasitics,corners,
size,structure`` for timing and ``--only power,ir`` for power. Power figures below are the partial
run's own cells and SRAM plus the tiles' 12 x 15.312 mW (106G) or 12 x 15.351 mW (112G).

========= =========== ====== ================================================================
Run       Commit      Grade  Result
========= =========== ====== ================================================================
top16-a   38f58e6     106G   setup +18.4 ps; hold -3.0 ps at FF, u_monitor.u_slice2.sums_held[5]
                             to u_monitor.u_slice3.flags[4]/SI, 1 of 7,328 ends; 748 hold
                             cells in the routed repair
top16-a   38f58e6     112G   setup +5.1 ps, hold +7.0 ps; clocks fail: port skew 35.4 ps at SS
                             (at most 32) at u_rsp_fifo.slot[3][70], the end of chain 1, which
                             drives scan_out[1]; 198.45 mW (bound 198.5)
top16-b   8c24aa5     106G   routed repair's hold margin 12 ps: setup +14.5 ps, hold +6.3 ps
                             (u_decide.pre_map[64] to pre_map[67]/SI), 1,035 hold cells,
                             197.20 mW (bound 197.3); crossings, exceptions, constrained and sdc
                             pass as well
top16-c   64465c4+    106G   late-clock derate 1.15 on clkbuf_1_1__f_clk in the routed repair's
                             session, margin 7 ps: setup +19.0 ps, hold +3.3 ps, 825 hold cells
top16-d   64465c4+    106G   the same with 1.25: setup +24.9 ps, hold +4.3 ps, 901 hold cells
top16-e   a97d9be     112G   a clock buffer in front of the chain end: port skew 23.0 ps, setup
                             +1.9 ps (u_tile10/map_out[1] to u_decide.word_map[4]), hold +4.4
                             ps; flat timing 76 paths, the least +3.6 ps; 198.44 mW (bound
                             198.5)
========= =========== ====== ================================================================

A commit marked with + had the change in a work tree of its own.

Hold at the 106G top. The flow's routed repair read the failing end at +7.3 ps, above its margin
of 7. Read in one session of the layout tool with the sign-off's SPEF, the same end gives -3.0 ps,
so the two differ in extraction alone. The sign-off's extraction gives the clock root's wire to the
east branch (``clknet_0_clk`` to ``clkbuf_1_1__f_clk``) 19 pieces, one of 930 ohm, where the flow's
gives 47 of under 50 ohm, about the same total; the branch's first buffer then reads 47.4 ps against
41.1 ps at FF, and the registers below it capture up to 8 ps later. Across the 1,098 ends under 16
ps in both runs, sign-off reads the east branch's ends up to 10.3 ps lower, and the mean of all of
them 0.5 ps lower. Padding hold to 12 ps in the routed repair (ECO_HOLD_SLACK_MARGIN, top16-b)
costs 287 more hold cells and leaves +6.3 ps; a derate of the branch's late delay (top16-c, -d)
costs fewer cells but leaves +3.3 and +4.3 ps, which is less than the 3.1 ps by which release-15's
whole run read the 106G top's hold below its partial run (+1.3 against +4.4 ps on the same DEF).
The margin went in.

Port skew at the 112G top. The chain end stands behind a response FIFO slot's gate, high on the
tree. The clock stage now finds the register of clk behind each scan_out port and puts clock
buffers in front of its clock pin while it leads the mean arrival by more than 10 ps
(PORT_CLOCK_LEAD, flow/grade_112g.mk); the flow read it 20.5 ps ahead before the buffer and 2.6 ps
behind after. The 106G top leaves the setting empty, and its final DEF did not change.
