Design review
=============

Before design work the plan was checked against the requirements alone, by working concrete cases
through it. Each finding below is such a case that was shown to fail, with the fix now in the design.
A second round on the plan added cases C1 to C3, and the review of the plan to recover area for the
top's outline, in release 1.1, added A1 to A7. Reading the RTL of release 1.1 against the source
rules added S1, which release 1.2 fixes without a change of the design. The review of the plan for
the 112G speed grade of release 1.3 added G1 to G6, and that of the power recovery of release 1.4
added P1 to P9. Section "Tests and runs" names the test or run
that covers each finding now.

==== ======== ============================================ ============================================
Id   Severity Failing case                                 Fix
==== ======== ============================================ ============================================
R1   serious  With bank 0 never loaded, the first word's   Each word carries a live bit from its
              map is unknown and moves ``dec_last``, so    release. ``dec_last`` moves only for live
              symbol 0 after the first swap uses a wrong   words and is 0 until the first, and
              decision.                                    ``fec_valid`` is valid and live.
R2   serious  A word parked in the hold register during a  The bank tag and live bit are assigned at
              gap keeps the old tag, so a reload of the    release into the window register, so old-tag
              old bank either waits for ever or corrupts   words drain in a fixed 16 cycles.
              that word.
R3   serious  A reset of one domain alone leaves the other Each reset reaches both domains. Either one
              FIFO side's pointers, so stale commands run  empties both sides of both FIFOs with a
              again and phantom responses appear.          request and acknowledge handshake.
R4   serious  Packets in flight at a compute reset are     ``cfg_in_tready`` is low while the compute
              never answered, and new packets are taken    domain is in reset, and every accepted,
              while the register block is in reset.        unanswered packet gets a RESET response.
R5   serious  The first pipeline allocation misses the     Three hidden, two logit and two hypothesis
              period at SS (logits about 978 ps against    stages, using 14 of 15 edges.
              597 ps).
R6   serious  At the first outline the top region is 46%   A 16-bit weight bus. Spine and column are
              full, and a spine thin enough for 64% cannot sized from the east-west track count and the
              carry the east-west nets.                    SRAM, the rest from measured areas.
R7   minor    The rounding add overflows 12 bits (1919 +   The rounding is done on the doubled sum
              256 at shift 9 gives 0 instead of 4).        shifted right, which equals a 13-bit add
                                                           and cannot overflow.
R8   minor    Hidden units beyond ``HIDDEN`` are silently  The set format keeps eight slots, slots from
              dropped, so an eight-unit model disagrees.   ``HIDDEN`` up are ignored by definition, the
                                                           model takes ``HIDDEN`` and STATUS reports
                                                           it.
R9   minor    The prefix path and the word-wrap samples    Budgeted by name, with the prefix and
              span the whole width in one cycle,           ``dec_last`` registers at mid-spine and the
              unbudgeted.                                  history beside tile 0.
R10  minor    Synthesis merges the replicated ``dec_last`` The synthesis script keeps them by name.
              registers.
R11  minor    An error response overtakes an earlier       Malformed packets pass through the command
              answer.                                      FIFO as error tokens.
R12  minor    The IR split leaves the top too little.      0.5% in a tile and 2.5% at the top.
R13  minor    The ungated SRAM draws 3.97 mW, over the 3   The SRAM clock is gated, enabled only for
              mW counted.                                  accesses and loader reads.
C1   serious  After a fabric reset alone, the register     The register block finishes its command and
              block's finished response to a forgotten     drops the response before it acknowledges
              read is pushed after the reset and answers   the fabric reset.
              the next read.
C2   serious  A compute reset alone withdraws a response   The response sender in the fabric domain
              beat on ``cfg_out`` and joins two response   holds the whole response and finishes it
              packets.                                     through its own last beat.
C3   minor    The outcome of a packet cut by a compute     The cut packet is dropped through its last
              reset is left open, and the two sides may    beat and gets exactly one RESET response.
              answer it twice.
A1   serious  The area target was taken from the tile's    The target is the synthesized area with scan
              die and not from the floorplan rule, so a    twins, from which the floorplan sizes the
              tile that meets it can still leave the top   tile: at most about 3,386 um2.
              over its goal.
A2   serious  Hold and repair buffers were counted toward  Only the synthesized area counts toward the
              an outline that they cannot move, since they outline. Hold work is kept for timing and
              come after the floorplan.                    the spine.
A3   serious  A carry-save cut right after the products    A stage budget from the kit's delays before
              does not close the stage before it at SS.    the RTL change, and the cut placed where it
                                                           closes.
A4   serious  The one source of area that was named falls  Further sources named from the area report,
              short of the area needed.                    in three steps.
A5   serious  With the outline met, the release still      The plan and the README say so.
              stays open on the top's utilization.
A6   minor    A bias added before the cut reads the old    The bias is added after the cut, and its
              set in the first word after a swap.          stage register still loads at edge 4 with
                                                           the word's tag.
A7   minor    Surviving mutants cannot be listed when the  Survivors go into the README's open items,
              mutant check passes.                         and into signoff/pending only when the check
                                                           fails.
S1   serious  The carry-save trees are a generated         The trees are written by hand as a Dadda
              netlist of XOR and AND-OR terms, four        tree in three modules, one a file, with the
              modules in one file (rtl/nneq_reduce.v,      constants of the sign terms computed from
              marked "do not edit"), against the rule      the widths. The generator and its files are
              that the RTL is hand-written, one module a   gone.
              file.
G1   serious  The 112G drop-in outline is worked out from  The 112G tile's die is fixed at release
              the tile's synthesized area, which moves     1.2's 49.788 x 94.500 um and the top's at
              with any resynthesis: +3.0 um2 widens the    319.788 x 199.800 um, the top's pins come
              tile to 49.842 um and +30.4 um2 adds a row   from the column pitch, and a check compares
              pair, and the top's pins follow.             the top's abstract with release 1.2's.
G2   serious  With SLVT, later clocks, new budgets and a   One settings file (flow/grade_112g.mk) and
              fixed die put into the shared scripts,       one constraint set per grade hold every
              release 1.2's repair picks SLVT and its      difference; release 1.2's final DEFs are
              final DEF changes.                           compared with release-8's checksums.
G3   serious  The re-split budgets put the 37.6 ps on the  ``dec_state`` at 395 ps; the prefix path is
              tile where flat timing has margin and miss   named as the top's limiting path and closed
              the top's prefix path: ``llr_out`` short by  in the top.
              22.4 ps at a ``dec_state`` budget of 420 ps,
              and the prefix path from u_tile0's
              ``map_out`` at -19.1 ps flat at 640 ps.
G4   minor    "35 ps less for every stage" is the logic    Wording: every slack falls by 37.6 ps.
              budget; every slack falls by 37.6 ps.
G5   minor    The SRAM's address pins, about +2 ps at      Listed as an estimate on the typical view,
              640 ps on a typical-only view, are missing   with the margin measured.
              from the shortfall list.
G6   minor    sdc/nneq_func.sdc writes 677.6 in both       The 112G constraints set the period once and
              crossing bounds and on ``rst_n``; a 112G     tie every period figure to it; a check finds
              copy would allow the Gray pointers 677.6 ps  no 677.6 in them.
              of skew at a 640 ps step.
P1   serious  A gate on ``w1`` needs an enable from the    ``w1`` stays on its stage gate; ``b1``,
              ``win_bank`` port: a registered tag lags a   ``shift``, ``w2``, ``b2`` and
              cycle, so a swap followed at once by a word  ``dfe_difference`` get gates on ``clk``
              keeps the old weights, and the port-to-gate  beside the stage gates, enabled from
              path (+7.3 ps routed at 112G) cannot take    registered state.
              another select level.
P2   serious  Tile targets of 15.0 mW give 12 x 15.0 +     The macro figure is the target; the tile
              3.18 + 10.51 = 193.7 mW, above 192.5.        figures (14.90, 15.05 mW) are derived, and
                                                           the top's FIFO slots are a means.
P3   serious  Clocking the top earlier does not remove     Only the FEC register is clocked earlier,
              the sample port registers' hold cells, which within 5% of the period of the mean
              their input budget itself asks for.          arrival.
P4   serious  Plain induction on a miter of the two tile   A per-group invariant is proved first, a
              RTLs fails from unreachable states, and a    write wins over a reload, and each group
              beat written into the bank in use between a  tracks its own bank, so the drain rule is
              word's stages is excluded only by the        not needed.
              loader's 16-cycle drain rule.
P5   serious  A floor at each level does not protect the   Flat timing across the levels at SS and FF
              112G prefix path, +4.1 ps flat against +11.1 at least +3 ps, and the prefix cones kept
              ps in the top's sign-off.                    out of size recovery at 112G.
P6   minor    The port-to-gate figure was +2.5 ps; the     Figure corrected in the plan.
              routed figure is +7.3 ps.
P7   minor    A tile leaks 0.03 mW at TT, so a threshold   Threshold-voltage changes dropped from the
              swap does not show in the measure.           means.
P8   minor    195.8 mW is 6.98% less than 210.5 mW; 7%     Target written as 195.7 mW.
              is 195.7 mW.
P9   minor    The locked bench has no directed case for    A case only if the locked bench could run
              the bank-written term, and larger clock      it, else the proof covers it alone; clock
              clusters raise the clock-pin energy.         changes judged on the whole tile figure.
M1   serious  Counters on one side of mid-spine take 20    Each half counts on its own side; only the
              partial-count nets, THRESHOLD and an enable  open flag, the tag, a serial command, a
              across its busiest cut, 406 nets against     serial snapshot and the FEC valid bit cross
              the 385 that the spine holds.                mid-spine; the flow stops on overflow.
M2   serious  About 360 monitor flops on a free clock and  Every monitor register on a gate of the
              the isolation take 0.90 mW of the 1.0 mW     clock-gate wrapper with the scan enable,
              bound with the monitor idle.                 open during a compute reset.
M3   serious  MON_DONE can rise, and a start can clear,    A valid bit, a last bit and the window tag
              before the count pipeline has drained.       run through the pipeline; MON_BUSY and
                                                           MON_DONE change where the counts land.
M4   minor    The counting mode gets no IR drop analysis.  Static IR drop on a counting run's activity.
==== ======== ============================================ ============================================

Tests and runs
--------------

A test here is a run of the top testbench (``+test=NAME``) from the bench's run list in
``design.json``, which ``signoff/nneq.toml`` reads, and a step is quoted as the bench prints it.
Every run of that list passed in the bench check of both levels in the release run ``release-2``
(``make signoff`` from a clean clone of commit 35218b5, runs/release.rst), and the bench covered
100% of the lines and branches of both levels there. A run is a flow or sign-off step whose record
is in runs/. The layout figures come from the final outline of that run, except where a row names
the release 1.1 layout, whose figures come from its release run ``release-5`` (``make signoff`` from
a clean clone of commit d40cc6a), or the release 1.2 layout, whose figures come from run
``release-8`` (commit cb72f06). The bench runs passed again at both levels in both runs. Rows G1 to
G6 cite the release run ``release-10`` (``make signoff`` from a clean clone of commit 16bff97),
whose bench check passed at all four levels, and the 112G grade's build of that commit. Rows P1 to
P9 cite the release run ``release-12`` (``make signoff`` from a clean clone of commit 7cd40ed), and rows
M1 and M4 the layouts of release 1.5 and M2 and M3 those of release 1.6 (runs/link_monitor.rst,
runs/idle_power.rst, runs/gate_checks.rst and runs/release.rst). All
twelve bench runs also passed on each of the two RTL changes of release 1.1 (b99dca1, 2af2863).

==== ====================================================================== ============================
Id   Test or run                                                            State
==== ====================================================================== ============================
R1   ``swaps``, step "R1: a stream from reset with no set, then the first   passes
     set swapped in mid-stream". ``rst_compute``, steps "the stream
     restarts from decision 0 once a set is loaded and swapped in again"
     and "the word taken first after the reset is released live".
R2   ``swaps``, steps "R2: a gap after a word, a swap, a reload of the old  passes
     bank, then the stream resumes" and "a load right behind a swap must
     wait for the old bank to drain". ``rst_compute``, step "a compute
     reset while a load waits for the drain after a swap".
R3   ``rst_compute``, ``rst_fabric``, ``rst_both`` and ``rst_sweep``, the   passes
     last with each reset at its minimum length, started at every cycle of
     a crossing.
R4   ``rst_compute``, step "R4: a store write executing and a register read passes
     queued when rst_n falls".
R5   Setup at SS in the sign-off slack check of run release-8: +15.2 ps in  passes
     the tile and +21.8 ps in the top (+15.0 and +16.6 ps in run release-5,
     +13.0 and +24.5 ps in run release-2).
R6   Runs top-fp-A1 to top-fp-A3m (runs/top_floorplan.rst): the track count passes for the tracks; the
     sets the spine (36 rows, shorter spines failed to route), global route top's 64% stays open
     leaves no gcell at capacity and the router ends with 0 violations. On  (``top_utilization``, 29.6%)
     the release 1.2 layout the top's regions reach 29.6% against 64%.
R7   ``cases``, cases ``r7_shift9`` to ``r7_shift12`` of tests/cases (the   passes
     largest hidden sum at shifts 9 to 12).
R8   ``swaps``, step "R8: weights in the slots above HIDDEN and in unused   passes
     fields". ``cases``, case ``r8_unused_slots``.
R9   Flat timing at SS and FF on the release 1.2 layout (``make nneq-flat-  passes
     timing`` in run release-8): all 76 paths positive, the least +18.5 ps
     (setup, ``map_out`` of u_tile0). The decision-state loop at +85.2 ps
     setup (u_tile10) and +99.7 ps hold (u_tile4, FF)
     (runs/decision_loop.rst).
R10  The top's synthesized netlist of run release-2 holds the four          passes
     copies ``u_decide.dec_last_0`` to ``dec_last_3``, two bits each, and
     the sign-off ``rtl`` and ``equiv`` checks pass on it.
R11  ``config``, step "R11: a malformed packet right behind a load is       passes
     answered after it".
R12  Sign-off ``ir`` in run release-5: 0.27% against the tile's 0.5%, and   passes
     1.56% against the top's 2.5%, fed at the M9 pins (no bump map). Run
     release-3 had failed the tile's share at 0.596% before its M5 straps
     were halved to 2.7 um.
R13  Sign-off ``power`` in run top-signoff-2: with its clock gated, the     passes
     SRAM draws 0.18 mW on the ``workload`` run by its typical view, within
     the 3 mW counted.
C1   ``rst_fabric``, step "a response held in the register block behind a   passes
     full response FIFO".
C2   ``rst_compute``, step "a multi-beat read response half taken when      passes
     rst_n is pulsed".
C3   ``rst_compute``, step "mid-traffic and mid-packet: a store write cut   passes
     after its first data beat".
A1   The tile floorplan's cell-area line of the release 1.1 layout, 3,209.4 passes
     um2 with scan twins against at most about 3,386 um2, and the top die
     of 64,239 um2 (runs/area_recovery.rst).
A2   The area report before and after (runs/area_report.rst,                passes
     runs/area_recovery.rst, runs/hold_buffers.rst): the outline follows
     the synthesized area alone, and the hold buffers are judged by timing.
A3   Placed and routed timing of the tile at SS: ``hidden_reduced`` at      passes
     +24.2 ps placed and +14.0 ps routed on the release 1.1 layout, and the
     routed slack of each step in runs/area_recovery.rst. The Dadda tree
     takes 7 levels of 35 to 50 ps, so Booth recoding was not needed.
A4   The area report and the outline of each step (runs/area_recovery.rst): passes
     3,658.2, 3,288.7, 3,196.0 and 3,209.4 um2 with scan twins, against the
     target of 3,386 um2.
A5   ``make region-utilization`` on the release 1.2 layout: 29.6% against   open, listed in
     64% less 5 points (31.8% on the release 1.1 layout).                   signoff/pending
                                                                            (``top_utilization``)
A6   ``swaps``, step "two different sets, swapped back and forth in the     passes
     stream", and every other swap of that run, each checked word by word
     against the model.
A7   The mutants of both levels in the whole sign-off of run release-8:     one survivor at each level,
     tile 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20. Each survivor,  in the README's open items
     an inverted clock at a bank field's clock gate, is listed in the
     README's open items with its reason; the mutant check passes, so
     signoff/pending does not list them.
S1   ``make rtl-equivalence``: the tile's RTL of release 1.1 against that   passes
     of release 1.2, equivalent with every register matched (3 s, exit 0,
     runs/carry_save_source.rst), and its self-test with one sum inverted
     (exit 1). ``make rtl-source-check`` in ``make check``: one module a
     file, named as the file, none generated, with its self-test on a file
     of two modules. ``make equivalence`` of run release-8 proves both
     levels' last netlists equal to the new RTL.
G1   ``make lef-compare`` in run release-10 and in ``make check``: the 112G passes
     top's abstract equals release 1.2's (319.788 x 199.8 um, 743 pins, 800
     port shapes on M4, M7 and M9), and ``lef-compare-selftest`` fails on a
     copy with ``smp_data[0]`` moved by one track. The 112G tile's
     floorplan log reads the fixed die, 49.788 x 94.500 um (346 rows), at
     67.6% utilization, and ``make check-floorplan-112g`` passes it at
     69.9% placed (runs/speed_grade.rst).
G2   Run release-10 (``make signoff`` from a clean clone of commit 16bff97) passes
     rebuilt release 1.2's final DEFs with release-8's checksums
     (63b21b48... tile, 3c5ae06e... top), and its sign-off of the 106G
     levels gave release 1.2's figures (runs/release.rst).
G3   Flat timing at SS and FF of the 112G grade in run release-10 (``make   passes
     flat-timing-112g``): 76 paths, none negative, the prefix path from
     u_tile0's ``map_out`` at +4.1 ps; the loop report
     (runs/decision_loop_112g.rst) at +67.1 ps setup and +90.3 ps hold.
     ``dec_state`` is budgeted at 395 ps (sdc/nneq_tile_112g_func.sdc).
G4   none needed; doc/plan.rst, "Speed grade 112G", gives both figures.     closed
G5   The SRAM's address pins keep +26.5 ps in the 112G top's flow after the passes, as an estimate on
     routed ECO (release 1.2: +39.7 ps), -16.5 ps at global route before    the typical view
     it; sign-off's worst setup path of the 112G top in run release-10 is
     the prefix path, at +11.1 ps (runs/speed_grade.rst).
G6   ``make sdc-period-check`` in run release-10 and in ``make check``: no  passes
     677.6 in the 112G constraints, ``clk`` and the three bounds at 640 ps;
     ``sdc-period-check-selftest`` fails on a crossing bound set back to
     677.6 ps. Sign-off read sdc/nneq_112g_func.sdc in run release-10 (its
     sdc and crossings checks pass).
P1   ``w1`` stays on ``stage_clk[3]`` (rtl/nneq_tile_bank.v). The 112G      passes
     tile's sign-off in run release-12 reads setup +6.9 ps at SS, and no
     path into a stage weight gate is among its worst.
P2   runs/power_recovery.rst derives the tile figures from the macro target target missed, listed in the
     and measures each means. In run release-12 the 106G macro reads 196.3  README
     mW (goal 192.5) and the 112G macro 197.5 mW (goal 195.7); the FIFO
     slots took 0.91 mW off the 106G top's registers.
P3   Only ``u_fec_out.llr`` has early leaves (``EARLY_CLOCK_REGISTERS``).   passes; hold buffers counted
     In run release-12 the port registers stand at most 24.0 ps from the
     mean at SS (limits 33.9 and 32.0 ps), and the tops hold 1,916 and
     2,110 hold buffers (release 1.3: 1,075 and 2,138), most of them at the
     sample port registers.
P4   ``make gating-proof`` in ``make check``: the per-group invariant and   passes
     the equality with release 1.3's registers proved by k-induction
     without the drain rule, the swap-load-swap cover reached, the FIFO
     slots proved. ``gating-proof-selftest`` finds a counterexample on a
     copy without the bank-written term and on one whose slot 0 opens for
     slot 1's write.
P5   Flat timing at SS and FF in run release-12: 76 paths a grade, the      flat timing passes; top
     least +13.0 ps (106G) and +5.2 ps (112G), both on the prefix path from setup floor missed, listed
     u_tile0's ``map_out``. The 112G top's size recovery keeps the prefix
     cones (``SIZE_RECOVERY_KEEP_FANIN``, ``SIZE_RECOVERY_KEEP_FANOUT``).
     The 112G top's own setup, +2.6 ps, misses the +5 ps floor.
P6   none needed; doc/plan.rst gives the routed figure.                     closed
P7   none needed; no means changes a threshold voltage for power.           closed
P8   none needed; the target is 195.7 mW.                                   closed
P9   The locked bench reads fixed case files and cannot take the swap-load- gap listed; clusters judged
     swap sequence (formal/README.rst), so the proof's cover is its only    on the whole tile
     cover, listed in the README. The tile's leaf clusters were chosen on
     the whole tile's power (runs/power_recovery.rst).
M1   The routed spine of both tops, counted by scripts/spine_tracks.py on   passes; routed counts in
     the final DEF (runs/link_monitor.rst): mid-spine carries 241 and 233   runs/link_monitor.rst
     wires (106G, 112G; release 1.4: 255 and 216), the busiest cut 335 and
     325 of 606 tracks. Global route stopped the flow on overflow in
     attempt A3 (454 nets against 374 tracks at the west end). The 112G
     top's setup at SS reads +6.6 ps.
M2   The gate checks of the bench (make gate-checks, runs/gate_checks.rst): passes; the sign-off's
     every monitor gate with reset registers must be open in every cycle of mutant check cannot run the
     a compute reset, and no monitor gate may open at rest outside a        gate checks
     register access; they fail on the copies of survivors 4 and 22 (reset  (runs/gate_checks.rst)
     term of the gate enables) and 104 and 107 (gates held open). The
     sign-off's power with the monitor idle in run release-15: 197.22 mW
     (106G) and 198.42 mW (112G), within the bounds (runs/idle_power.rst);
     the monitor's own cells take 17 uW and 18 uW.
M3   The bench's monitor run: 12 windows read STATUS and a count back as    passes
     they end, and each count read after MON_DONE = 1 must be final;
     windows are started with traffic in flight, and words of an old window
     are dropped by tag. The MON_DONE check of make gate-checks, at the
     monitor's registers: MON_DONE rises only at the edge at which a count
     lands, and no count lands after it; it fails on the copy that sets
     MON_DONE one edge early (runs/gate_checks.rst).
     formal/monitor_count.sby proves that no count wraps in a window of up
     to 2^24 - 1 words.
M4   The sign-off's power and static IR drop on the counting workload (the  passes (estimate)
     workload run with +counting, through the configuration's workload
     variable) on each top (runs/link_monitor.rst), against the top's 2.5%
     share.
==== ====================================================================== ============================
