Link monitor for release 1.5
============================

Release 1.5 adds the link monitor of Ludlamite-NNEQ interface, section "Link monitor", to the top
of both grades. The tiles stay as released: each tile's final DEF keeps release 1.4's checksum
(c495fcb303f906a03a195aa11da3effc at 106G, c1b5d2e722f99abc087ba958f9930fc0 at 112G; the 112G tile
was rebuilt three times during the attempts, whenever its grade file changed, and came out equal
each time). The top keeps release 1.2's outline, pins, power grid and SRAM place, and is laid out
again by its own flow. The structure is in doc/plan.rst, section "Link monitor".

Bench
-----

The bench's locked copy was released for this change alone. The datapath model and the cases stay
locked; the monitor's reference is new (tb/nneq_monitor_ref.sv). The new run ``monitor`` checks 71
windows and about 590 reads bit-exact against the reference in 3.7 s of the simulator's time, among
them every case that the plan names: windows started with traffic in flight, across swaps and
gaps and across a swap to an unloaded bank, THRESHOLD 0 to 33 and 63 on words that carry every LLR
of -32..31 in both bits, reads during windows, 12 STATUS and count reads back to back as a window
ends, MON_WORDS of 0 and 1, writes to MON_CTRL and MON_WORDS during a window, and a compute and a
fabric reset in mid-window with an access first after each. Since the bench sees only the ports,
the reference tries every first word that the packet's last beat and its response allow, and a
window passes only if one start explains every read.

Changed lines of tb/nneq_tb.sv against release 1.4 (commit 45339a6). Eight lines of release 1.4
were replaced; every other change adds lines, and no run or check was removed:

========================================================= ==============================================
Line of release 1.4 (old number)                          Replacement and reason
========================================================= ==============================================
925, 926: ``return {12'h000, 4'(hidden), 5'h00, ...``     STATUS model with MON_BUSY (bit 12) and
                                                          MON_DONE (bit 13), 0 unless a window ran
947: ``OP_REG_WRITE: if (address != 16'd2) ...``          writes to 2, 3 and 4 allowed, BAD_ADDRESS
                                                          otherwise (new address map)
948: ``OP_REG_READ: if (address > 16'd2) ...``            reads of 0 to 9 allowed (new address map)
1018: ``if (e.code == CODE_OK) begin``                    a REG_WRITE to 3 or 4 goes to the monitor's
                                                          model, the old branch follows as ``else``
2176: ``post(reg_write(3, random32()));``                 config run: the unmapped write probe moves
                                                          to 10, and 11
2178: ``post(reg_read(3));``                              config run: the unmapped read probe moves to
                                                          10, 11 and 16'hFFFF
2282: ``post(reg_read(random_range(0, 3)));``             backpressure step: a draw of 3 becomes 10,
                                                          so one unmapped read stays in the mix
========================================================= ==============================================

The additions: the import of the reference package, the model of THRESHOLD, MON_WORDS and the
STATUS bits and of their clear by a compute reset, the masks of reads that a fabric reset makes
unknown, the monitor's helpers (sweep sets and words, the port log, window tracking), the
``run_monitor`` task and its dispatch line, and, after the first release run, ``+counting`` in
``run_workload`` and the read of MON_CTRL after a MON_WORDS write in the monitor run.

The sign-off takes twelve bench runs at most, and release 1.4's list held twelve. The monitor run
took the place of ``+test=mixed +seed=3``, which now runs as ``make bench-extra`` in make check,
on the same bench and plusargs in the four-state simulator.

Checks shown to fail, in throwaway copies: the monitor run fails on a reference with a swapped Gray
map, ``<`` for ``<=``, -32 read as 31, a zero LLR read as negative, a window one word long and a
snapshot 20 edges late, and on RTL mutants of the Gray map, the threshold in either LLR, the -32
magnitude, the window length, the tag, the STATUS bits, both address maps, the empty window, the
start delay, the latched THRESHOLD, the clear, the snapshot index, the serial carry and a reset.
One RTL mutant survives the bench: MON_DONE set one edge before the last count lands. The bench
sees only the ports and cannot pin a packet's edge that closely. Not tested: a MON_CTRL write
caught by a fabric reset, a monitor write inside a compute reset, and windows near 2^24 words.

Attempts
--------

Each attempt is a layout of both tops from the RTL and settings of that moment (logs of the
project's build), judged by the flow's final report and, where it routed, by a partial sign-off
(``--only slack,clocks,electrical,placement,routing,parasitics,corners,size,structure``).

**A1.** The first monitor, all in the spine. The 112G top missed by 85.0 ps from the weight
store's ``rd_out`` into ``u_regs.u_loader.wt_data[4]``: the loader's output registers, which drive
all twelve tiles, were pulled east by the new cells, 112 ps of wire from the store. The monitor's
acknowledge into the register block's state missed by 16.0 ps. The 106G ECO left 25 router
violations at x 24.7 um, the spine's west end. Fix: a weight stage in each half of the spine, and
the acknowledge registered in the register block.

**A2.** The 112G top stopped at the global route of size recovery (GRT-0116), where the placement's
trial route had already read 119% at (100.3, 100.3) um, column 1, with the monitor's west half and
slice 1 beside each other; the spine held 51.8% cells after placement. Fix: next attempt.

**A3.** The west half and the register unit in the west column. The 106G top stopped at global
route: 454 nets had to cross x = 30.2 um against 374 tracks (GRT-1285), because every net between
the column and the spine passes the spine's west end. This is the flow stopping on overflow in the
spine, as the plan asks. Fix: the halves stay in the spine.

**A4.** All of the monitor in the spine, its 841 registers with two free sites on each side. The
112G top passed its partial sign-off (+7.5 ps setup, +4.9 ps hold), but the 106G ECO left 39 router
violations at x 24.7 um, where the spine's west-end cut carried 344 wires (56.8% of its tracks).

**A5, A6.** The register unit in the west column, and both halves' snapshots sent one bit a cycle,
so that no 29-bit bus crosses to it. The 106G top routed clean, but its routed repair inserted 719
buffers and 1,580 hold cells into the spine, and the legalized result read -72.7 ps on the wrapped
samples into ``u_tile11``; without size recovery (A6) it read -55.3 ps on ``u_decide.pre_map``.
The database before the repair read -0.13 ps. Fix: further repair rounds.

**A7.** The window in the west column, each column forming its own take, two repair rounds: both
tops routed, 106G +14.5 / +7.7 ps, 112G +0.7 / +2.9 ps (``u_align.port_valid`` into the west tiles'
``win_valid``, and the store's data pins).

**A8 to A14.** The east snapshot on a relay register at mid-spine, the totals' enables and the clear
from registers, a shared gate for a half's sums and totals (A9's 112G missed by 4.1 ps there, its
launch 118 ps after its capture on another branch), free-clock weight stages, THRESHOLD copies in the
halves, and size recovery off. Three kinds of path failed in turn by 24 to 118 ps: gate enables
driven across half of the spine, whose gate clocks sit about 170 ps early on the tree; a command
relay's enable; and long nets that the repair left on BUFx2 drivers at up to 386 ps of slew. Each fix
moved the worst path elsewhere. Two attempts (A11, A12) also stopped on spine congestion at
placement densities of 70% and 60%.

**A15 to A17.** The window and register unit in the west column, the east control boxed beside the
mid-spine box, three repair rounds, no size recovery, and the sample valid and bank bits copied for
the east tiles, so that no full-width net has one register behind it. Placement densities of 60% and
65% were laid out side by side in a second work tree: at 60% the 106G top left one port register
(``u_rsp_fifo.slot[3][12]``) 42.7 ps before the mean clock arrival against 33.9 ps, and at 65% a
fabric-domain hold path at -0.06 ps and the 112G top at +4.7 ps. A17, at 62% (106G) and 60% (112G),
passes every partial check in both grades and is the layout of release 1.5 (commit 8eb5757, rebuilt
with the same final DEFs).

Release 1.5 against release 1.4
-------------------------------

Release 1.4 figures are those of run release-12; release 1.5's setup, hold, idle power and idle IR
drop are those of run release-14 (runs/release.rst), whose final DEFs equal the layout of commit
8eb5757 in the project's build, and the other figures were read from that build.

============================== ============ ============ ============ ============
Figure                         106G, 1.4    106G, 1.5    112G, 1.4    112G, 1.5
============================== ============ ============ ============ ============
Synthesized cells              6,294        11,177       6,406        11,145
Placed cells                   10,602       17,943       11,066       16,944
Cell area, um2                 1,552.9      2,543.3      1,572.6      2,451.6
Flops                          2,186        3,077        2,186        3,077
Hold buffers                   1,916        2,996        2,110        2,520
Wire length, um                164,668      201,720      161,504      199,510
Spine wires, west end          244          237          210          243
Spine wires, cuts 1 to 5       157, 210,    239, 237,    153, 199,    248, 228,
                               255, 208,    241, 291,    216, 192,    233, 268,
                               172          269          174          301
Busiest cut, wires of 606      284          335          289          325
Trial route at placement       115%         124%         114%         113%
Setup at SS, ps                +15.7        +15.7         +2.6         +6.6   
Hold at FF, ps                 +3.8         +7.9          +4.1         +4.9   
Flat timing, least, ps         +13.0        +19.6         +5.2         +4.3   
Power, monitor idle, mW        196.3        198.2         197.5        199.1  
Power, monitor counting, mW    -            200.8        -            202.0 
IR drop, idle                  1.94%        2.11%         1.97%        2.17%  
IR drop, counting (estimate)   -            2.23%        -            2.28%  
============================== ============ ============ ============ ============

Spine wires are those that ``scripts/spine_tracks.py`` counts across a vertical cut through the
spine on M2, M4 and M6 of the final DEF, at the west end (x = 23.976 um) and at the cut nearest each
column boundary; cut 3 is mid-spine. The trial route is the placement stage's
``check_routability``, its tightest gcell against what detailed routing fills with ease; no
attempt that reached detailed routing had overflow. The hold buffers are those of the routed
repairs, 440 and 450 chains of them at the FEC register's inputs and 226 and 232 at the sample
port registers, as in release 1.4; the three rounds of repair add about 350 over one round.

Power with the monitor counting is the sign-off's own power check on the workload run with
``+counting`` (a window of 2^24 - 1 words at THRESHOLD 8 from before the measured stretch), on the
same final netlists and parasitics; a top's partial run gives its own cells and the SRAM, to which
the tiles' 12 x 15.312 mW (106G) and 12 x 15.351 mW (112G) of release 1.4 are added, since the
tiles are unchanged. The flow's estimate (``make flow-power`` with each run's activity) reads 11.2
and 13.7 mW for the 106G top's own cells and SRAM, idle and counting, and 11.3 and 14.2 mW for the
112G top's, against the sign-off's 14.50 and 17.03 mW, and 14.86 and 17.76 mW, which count the SRAM
at its 3.18 mW figure: the same 2.5 and 2.9 mW for counting. The static IR
drop in the counting mode is that of the same partial run, against the top's 2.5% share; it is an
estimate, since the workload is not the sign-off's.

Mutants
-------

The sign-off draws 30 mutants over all of the top's RTL and 20 more in its control logic. In run
release-13 the bench caught 24 of the main draw (80%, against 85%) and 17 of the control draw. The
survivors of the main draw, from mutants/mutants.csv of that run:

====== ===================================================== ========================================
Number Change                                                Why no port can see it
====== ===================================================== ========================================
1      bit 2 of one add of ``u_monitor.u_slice4``'s column   the bench's sweeps fill every kind of a
       sums stuck at 0                                       column with all six symbols, which catch
                                                             the later adds; an early partial sum of
                                                             one to three flags never reaches 4
4      ``!rst_n`` stuck at 0 in the enable of                the gate is open whenever a valid bit is
       ``u_monitor.u_east``'s pipeline gate                  set, so the clear lands; valid bits
                                                             already 0 need none
7      ``bank_live_east`` stuck at 1 in ``u_tile11``'s       as release 1.4's survivor of the same
       stage enable                                          kind: the tile's stages run for words
                                                             that are not live, whose results no
                                                             register of the FEC port takes
15     the clock of one weight bank field's gate inverted    as in every release since 1.1: the
                                                             field loads half a cycle earlier, and
                                                             only timing can see it
22     ``!rst_n`` stuck at 0 in the relay's gate enable      the relay follows its input one edge
                                                             after any change, long before a
                                                             snapshot can be read
23     ``wt_we_in`` stuck at 1 as the data enable of         the stage's data is written into a bank
       ``u_weight_west``                                     only with ``wt_we``, which is unchanged
====== ===================================================== ========================================

The sign-off's prover, which tries each survivor for equivalence and would take such a mutant out of
the count, stopped on a memory cell that it cannot read (``$mem_v2``, mutants/proofs/
proof_model.log). The reasons above are read from the RTL, not proved. The check is listed in
signoff/pending as a limit of the tool for both tops. Of the control draw's survivors, 96 (a
MON_WORDS write also taken by THRESHOLD) could be seen at the ports: the monitor run now reads
MON_CTRL after a MON_WORDS write with other low bits, and fails on a copy of the RTL with that
change. 91 is release 1.4's ``start_owed`` survivor in ``u_cfg_tx``, and 104 holds the east half's
snapshot gate open, which costs power alone.

What misses
-----------

The sign-off's power with the monitor idle misses the bound of release 1.4 plus 1.0 mW in both
grades. The monitor's own cells take 17 uW idle (106G), so the miss is the layout's growth around
it. By class, against release 1.4's own cells and SRAM (12.59 and 13.28 mW), the 106G top adds 0.30
mW in the clock tree (284 buffers and gates against 180), 0.49 mW in hold buffers (2,996 against
1,916), 0.49 mW in repair and port buffers (4,039 against 2,303: no size recovery, three repair
rounds), 0.09 mW in the free-running weight stages and 0.53 mW in other logic, mostly the
isolation gates' inputs on the 432 FEC nets and the longer FEC wires; the 112G top adds 0.72 mW in
its tree (leaves of 16), 0.19 mW in repair buffers and 0.57 mW in other logic. The attempts were
judged on timing, which the monitor's spine put at risk at every layout, and no attempt was made on
power alone; the levers are size recovery with the monitor's long nets kept out of it, fewer repair
rounds, and hold repair that pads fewer FEC inputs.

What went unchecked
-------------------

The monitor run covers windows of up to a few hundred words; no window near 2^24 words was run,
and in release 1.5 the claim that no count wraps rested on the arithmetic of doc/plan.rst. A
MON_CTRL write caught by a fabric reset, and a monitor write inside the compute reset, were not run.
The counting mode's power and IR drop were measured on the workload at TT only.

From release 1.6 the formal proof of formal/monitor_count.sby (``make monitor-proof``, formal/
README.rst, "Link monitor counts") shows that no count wraps in a window of up to 2^24 - 1 words,
and the bench runs the monitor writes across both resets (runs/monitor_resets.rst).
