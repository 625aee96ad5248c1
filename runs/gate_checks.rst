Clock gate checks in the top bench
==================================

The gating rules of the plan are now checked at the clock gates themselves, while a bench run
runs, and MON_DONE and the weight stage's data registers at the monitor's and the stage's own
registers. The checks stand in two new bench files, ``tb/nneq_gate_list.sv`` (the gates, with
their role and clock) and ``tb/nneq_gate_check.sv`` (the checkers and their ``bind``
statements). Each checker is bound to the kit's clock gate cell ``ICGx1_ASAP7_75t_R`` (``u_icg``
in ``rtl/nneq_clock_gate.v``), or to an RTL module, and sees only what its ``bind`` connects,
beside the bench's own ports (``clk``, ``fab_clk``, ``rst_n``, ``scan_en``, ``fec_valid``).
Failures go to the bench's own error count, so a run that breaks a rule ends in BENCH FAIL. No
line of ``tb/nneq_tb.sv`` changed.

The sign-off does not take the binds. With the two files in design.json's bench list, its design
check fails (``signoff run signoff/nneq.toml --only design,bench,coverage``)::

  FAIL  design       13 of 14 items passed, 18 s
        fail bench/inside: 5 places where the bench reaches inside the design: tb/nneq_gate_check.sv:367
        bind ICGx1_ASAP7_75t_R, tb/nneq_gate_check.sv:368 bind nneq_clock_gate, tb/nneq_gate_check.sv:369
        bind nneq_tb, tb/nneq_gate_check.sv:371 bind nneq_monitor, tb/nneq_gate_check.sv:374 bind
        nneq_weight_stage

The files therefore stay out of design.json's bench list, and ``make gate-checks`` (in make
check, after ``bench-extra``) runs every run of that list in the four-state simulator with the two
files added, 95 s for the twelve. It fails unless every run ends in BENCH PASS and prints
``gate checks: 971 clock gates checked, 971 listed``. The sign-off's bench, coverage and mutant
checks see the bench as before.

Rules
-----

The rules come from the gating tables of the Ludlamite-NNEQ plan (section "Clocks and resets",
and section "Link monitor", "Clock gates"), its section "Stage weight gates", and review finding
M2 (Ludlamite-NNEQ design review).

================================ ============================================================
Gates                            Rule
================================ ============================================================
every gate                       the gated clock rises only at a rising edge of its own clock
                                 (``clk``, or ``fab_clk`` for the command FIFO's slots)
monitor gates with reset         open in every edge at which the compute reset holds the
registers (12)                   design, that is two edges after ``rst_n`` was seen low (M2)
all 24 monitor gates             at rest (all closed at the edge before, or just out of
                                 reset) no monitor gate opens, but the two register unit gates
                                 of ``u_monitor.u_west`` in an edge where the register
                                 block's gate is open (a register access)
tile stage gates, edges 3 to 13  open exactly in the edges whose word ``fec_valid`` shows as
(132)                            valid 15 - k edges later (12 for edge 3)
tile stage weight groups (60)    open only with a word that ``fec_valid`` later shows as
                                 valid, at the group's edge, and at most once for each
                                 command or compute reset
tile bank fields (744)           open at most once for each command or compute reset
================================ ============================================================

The register block's gate opens for every command, and a reload or a bank write always follows
a command (a swap, a load) or a reset, so these counts hold in every correct run. The comparison
with ``fec_valid`` skips any edge within 15 edges of a compute reset, since a reset drops the
words in flight. The rest rule follows from the monitor's structure: with every gate closed no
monitor register changes, and only a request from the register block can open a gate again.
The monitor and stage rules are suspended from the first rise of ``scan_en`` to the next
compute reset (no run raises it today).

Two checks are bound to RTL modules and run only where the RTL hierarchy stands:

- MON_DONE (``nneq_monitor``): MON_DONE rises only at an edge at which a count lands in the
  west half's totals (``count`` high), or in a window in which no count landed, and no count
  lands at an edge at which MON_DONE is already high (Ludlamite-NNEQ interface, section "Link
  monitor").
- Weight stage (``nneq_weight_stage``, both copies): ``data``, ``address`` and ``bank`` change
  only at an edge with ``wt_we_in`` high.

Gate list
---------

``tb/nneq_gate_list.sv`` holds the 971 gates by path below ``dut`` (the ``nneq_clock_gate``
instance, whose cell is ``u_icg``), each with its role, clock and, for tile gates, the stage that
opens it. The tiles' 78 gates are written once and repeated for the 12 tiles, with 5 hidden units
as in ``rtl/nneq_defs.vh``. At 10 ps every checker has given its path (from ``%m``, which prints
the same dotted path for the flattened design's escaped names), and the registry:

- fails the run for each gate that is not on the list, and for each listed gate that is
  missing, so that a renamed gate turns no check off;
- counts the RTL's ``nneq_clock_gate`` wrappers, and fails the run if there are wrappers but no
  cells, or a number of cells other than the wrappers;
- in the RTL, fails the run unless one MON_DONE checker and two weight stage checkers exist.

============================ ============= ========== =====================================
Form                         Gate cells    Wrappers   Result
============================ ============= ========== =====================================
RTL (``make gate-checks``)   971           971        every gate and RTL check runs
flattened ``nneq`` of the    971           0          every gate check runs; the MON_DONE and
mutant check                                          weight stage checks do not, and the
                                                      bench says so in one line
gate-level netlists          0             0          no gate check applies, and the bench
                                                      says so in one line
============================ ============= ========== =====================================

Each run prints ``gate checks: 971 clock gates checked, 971 listed`` in the RTL and the mutant
form, and ``gate checks: the design has no clock-gate cell (a gate-level netlist), so the gate
checks do not apply`` on a netlist.

Checks seen to fail
-------------------

Each check was run on a throwaway copy of the RTL, outside the repository, that holds each
survivor's change behind ``+copy_mutant=N`` in the instance that the sign-off named, so that a
run turns on exactly one change. The runs below are those of the four-state simulator on that copy
(the command of ``make xcheck`` with ``+test=RUN +copy_mutant=N``), with the first failing line.

====== ==================== ============================================================================
Mutant Run                  First failing line
====== ==================== ============================================================================
4      xcheck               ``[2.034 ns] ERROR gate check: u_monitor.u_east.u_pipeline_gate is closed in
                            a compute reset``
22     xcheck               ``[2.034 ns] ERROR gate check: u_monitor.u_relay.u_clock_gate is closed in a
                            compute reset``
104    xcheck               ``[4.746 ns] ERROR gate check: u_monitor.u_east_half.u_snapshot_gate opens
                            with the link monitor at rest and no register access``
107    xcheck               ``[4.746 ns] ERROR gate check: u_monitor.u_window.u_control_gate opens with
                            the link monitor at rest and no register access``
7      swaps, mixed seed 2  ``[56.274 ns] ERROR gate check: u_tile11.g_stage[3].u_clock_gate was open
                            for a word that fec_valid shows as not valid`` (gaps passes)
15     xcheck, swaps        ``[1.356 ns] ERROR gate check: u_tile9.u_bank.g_bank[0].g_dfe[5].u_dfe_gate
                            rose at 0.678 ns, away from a rising edge of clk``; in swaps also at
                            6264 and 6812 ns, when bank 0 is loaded after reset
23     rst_compute, mixed   ``[327.369 ns] ERROR weight stage check:
       seed 2               nneq_tb.dut.u_weight_west.u_stage_check's data registers loaded with
                            wt_we_in low`` (rst_sweep passes)
200    monitor              ``[1532.958 ns] ERROR done check: a count landed after MON_DONE rose``
                            (MON_DONE one edge early, the copy's own number)
====== ==================== ============================================================================

The MON_DONE copy sets ``done_flag`` from ``last2 && tag2 == window_tag``, one edge before the
window's last count lands. Mutant 23 shows only when a compute reset catches a load: the loader's
``wt_data`` then takes its beat at the reset edge while ``wt_we`` falls, and the mutated stage
takes it one edge later.

Mutant figures
--------------

The sign-off's mutant check ran while design.json still listed the two files (commit 2bd97c1,
``signoff run signoff/nneq.toml --only mutants``, 1,502 s). It runs no design check, so the binds stood, and it
shows what the checks would give if the sign-off took them. Every run passed with no mutant on.

==================== ============ ============ =========
Draw                 Release 1.5  2bd97c1      Bar
==================== ============ ============ =========
main (30)            24           28           26
control (20)         17           19           14
==================== ============ ============ =========

============ ========== ============ ==========================================================================
Mutant       Draw       Caught by    First failing line
============ ========== ============ ==========================================================================
4            main       xcheck       ``[2.712 ns] ERROR gate check: u_monitor.u_east.u_pipeline_gate is closed
                                     in a compute reset``
7            main       rst_both     ``[470.532 ns] ERROR gate check: u_tile11.g_stage[3].u_clock_gate was open
                                     for a word that fec_valid shows as not valid``
15           main       rst_fabric   ``[821.736 ns] ERROR gate check: u_tile9.u_bank.g_bank[0].g_dfe[5].u_dfe_gate
                                     rose at 821.058 ns, away from a rising edge of clk``
22           main       xcheck       ``[2.034 ns] ERROR gate check: u_monitor.u_relay.u_clock_gate is closed in
                                     a compute reset``
104          control    xcheck       ``[4.746 ns] ERROR gate check: u_monitor.u_east_half.u_snapshot_gate opens
                                     with the link monitor at rest and no register access``
107          control    xcheck       ``[4.746 ns] ERROR gate check: u_monitor.u_window.u_control_gate opens with
                                     the link monitor at rest and no register access``
============ ========== ============ ==========================================================================

The survivors are 1 and 23 of the main draw and 91 of the control draw (``u_cfg_tx.start_owed``
stuck at 0, release 1.4's survivor). Three mutants hung in xcheck (10, 11 and 25) and count as
caught, as before. The twelve runs of that bench on the flattened design took 14.1 s, against
8.4 s in release 1.5's mutant check, and 95 s in the four-state simulator (``make gate-checks``).

With the files out of the bench list, the sign-off's mutant check counts what the bench sees at
the ports and in its own runs; the release run gives its figures (runs/release.rst).

What stays a survivor
---------------------

- 1 (``u_monitor.u_slice4``, bit 2 of an early partial column sum stuck at 0): an early partial
  sum of one to three flags never reaches 4, so no output and no gate can show it.
- 23 (``u_weight_west``'s data enable stuck at 1) in the sign-off's mutant check: its check is
  bound to ``nneq_weight_stage``, which the flattened design does not hold, and no clock gate
  sees the stage's data. The RTL bench catches it in ``rst_compute`` and ``mixed``.

What went unchecked
-------------------

- The gating rules of the configuration FIFO slots, the register block, the loader and the
  weight store are not checked beyond the clock edge rule, and the bank field rule checks that a
  field is written at most once a command, not that it is written by its own beat.
- The stage weight groups' rule is a bound: a group that reloads once too often between two
  commands fails, a group that reloads for a word whose tag equals its held bank, with a command
  in between, does not.
- The MON_DONE and weight stage checks do not run in the mutant check or on netlists.
- The tile levels' own bench (designs/nneq_tile.json) does not include the new files.
- The gate-level form was not run with the checks; the one-line note there was seen only by
  reading the registry. The 112G mutant check with the binds was not run.
- The sign-off's bench with the files listed was seen only through its design check and its
  mutant check; its bench check was stopped while building.
