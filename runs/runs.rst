Runs
====

One row per run that decided something. WNS and TNS are setup at SS with OCV and uncertainty, hold
is the worst hold slack at FF, and area is the standard-cell area of the level. A dash marks a
figure that the stage does not give yet. Each run has a record in this folder.

======================= ======== ============== ============ ======== ======== ======== ======== ===== ============
Run                     Commit   Level          Stage        WNS ps   TNS ps   Hold ps  Overflow DRC   Area um2
======================= ======== ============== ============ ======== ======== ======== ======== ===== ============
sizing-h4               15133b9  nneq_tile      synthesis    -        -        -        -        -     2,902
sizing-h4               15133b9  nneq_tile      place        +19.8    0        -        -        -     3,156
sizing-h4               15133b9  nneq_tile      clock tree   -8.8     -156     +6.3     -        -     -
sizing-h5               2f60bd8  nneq_tile      synthesis    -        -        -        -        -     3,367
sizing-h5               2f60bd8  nneq_tile      place        +23.4    0        -        -        -     3,786
sizing-h5               2f60bd8  nneq_tile      clock tree   +7.1     0        +6.6     -        -     3,947
tile-route              fa7de01  nneq_tile      global route +3.05    0        -0.18    0        -     3,947
tile-route              fa7de01  nneq_tile      routed       +10.8    0        -3.2     0        0     3,947
tile-route              fa7de01  nneq_tile      ECO          +10.8    0        +9.3     0        0     3,972
tile-signoff            fa7de01  nneq_tile      sign-off     +13.0    0        +8.4     -        0     3,939
top-place               7eff8fd+ nneq           place        +30.3    0        -        0        -     -
top-route               7eff8fd+ nneq           ECO          +10.5    0        +6.2     0        0     -
top-signoff-1           7eff8fd+ nneq           sign-off     -3.6     -32.3    +5.4     -        68    1,655
top-signoff-2           f884419  nneq           sign-off     +21.0    0        +3.0     -        68    1,633
sram-pin-drc            1306de5  nneq           GDS, checks  +21.0    0        +3.0     -        0     -
top-fp-A1               de93561+ nneq           ECO          +22.5    0        +6.4     2        0     1,750
top-fp-A1b              de93561+ nneq           ECO          +7.1     0        +6.2     2        0     1,718
top-fp-A2               de93561+ nneq           ECO          -432.8   -28,725  +5.3     87       0     1,754
top-fp-A2s65            de93561+ nneq           ECO          -159.7   -3,333   +7.0     84       0     1,736
top-fp-A2s60            de93561+ nneq           ECO          -62.0    -1,488   +7.8     31       0     1,744
top-fp-A3s55            7b6f962  nneq           ECO          -45.0    -63      +8.2     17       0     1,753
top-fp-A3               7b6f962  nneq           ECO          +0.4     0        +5.9     0        0     1,709
top-fp-A3               7b6f962  nneq           sign-off     +9.4     0        +5.1     -        -     -
                                                timing
top-fp-A3m              4cc3312  nneq           ECO          +16.9    0        +6.4     0        0     1,709
top-fp-A3m              4cc3312  nneq           sign-off     +24.5    0        +5.2     -        -     -
                                                timing
release-1               b2a188c  nneq_tile      sign-off     +13.0    0        +8.4     -        0     3,939
release-1               b2a188c  nneq           sign-off     +24.5    0        +5.2     -        0     1,661
release-2               35218b5  nneq_tile      sign-off     +13.0    0        +8.4     -        0     3,939
release-2               35218b5  nneq           sign-off     +24.5    0        +5.2     -        0     1,661
release-3               c420e8b  nneq_tile      sign-off     -        -        -        -        -     -
release-4               c4e0d25  nneq_tile      sign-off     +15.0    0        +4.6     -        0     3,393
release-4               c4e0d25  nneq           sign-off     +16.6    0        +5.7     -        0     1,668
release-5               d40cc6a  nneq_tile      sign-off     +15.0    0        +4.6     -        0     3,393
release-5               d40cc6a  nneq           sign-off     +16.6    0        +5.7     -        0     1,668
trees-rows              b394ebf+ nneq_tile      place        -21.8    -4,357   -        -        -     3,299
trees-rows              b394ebf+ nneq_tile      global route -52.5    -15,311  -        3        -     3,355
trees-rows              b394ebf+ nneq_tile      ECO          -43.9    -11,755  -        -        -     3,357
trees-dadda             94c9aeb  nneq_tile      place        +19.6    0        -        -        -     3,299
trees-dadda             94c9aeb  nneq_tile      global route +9.7     0        -        0        -     3,415
trees-dadda             94c9aeb  nneq_tile      ECO          +13.0    0        +5.2     0        0     3,417
trees-dadda             94c9aeb  nneq           place        +51.5    0        -        -        -     -
trees-dadda             94c9aeb  nneq           global route -5.5     -16      -        0        -     -
trees-dadda             94c9aeb  nneq           ECO          +17.3    0        +6.7     0        0     -
trees-dadda             94c9aeb  nneq_tile      sign-off     +15.2    0        +4.7     -        -     -
                                                timing
trees-dadda             94c9aeb  nneq           sign-off     +21.8    0        +5.4     -        -     -
                                                timing
release-6               fa9e6d3  nneq_tile      sign-off     +15.2    0        +4.7     -        0     3,392
release-7               33264b4  nneq_tile      sign-off     +15.2    0        +4.7     -        0     3,392
release-7               33264b4  nneq           sign-off     +21.8    0        +5.4     -        0     1,629
release-8               cb72f06  nneq_tile      sign-off     +15.2    0        +4.7     -        0     3,392
release-8               cb72f06  nneq           sign-off     +21.8    0        +5.4     -        0     1,629
speed-a1                6bb6e9c+ nneq_tile_112g place        +14.7    0        -        -        -     -
speed-a1                6bb6e9c+ nneq_tile_112g clock tree   -18.9    -19      -        -        -     -
speed-a1                6bb6e9c+ nneq_tile_112g global route -13.8    -172     -        -        -     -
speed-a1                6bb6e9c+ nneq_tile_112g ECO          -5.0     -8.1     -        -        -     -
speed-a2                3a1d449  nneq_tile_112g place        +18.8    0        -        -        -     3,183
speed-a2                3a1d449  nneq_tile_112g global route +3.7     0        -        0        -     3,243
speed-a2                3a1d449  nneq_tile_112g ECO          +2.5     0        +5.1     0        0     3,246
speed-a2                3a1d449  nneq_112g      place        +46.5    0        -        -        -     -
speed-a2                3a1d449  nneq_112g      global route -16.5    -16.5    -        0        -     -
speed-a2                3a1d449  nneq_112g      ECO          +3.0     0        +8.0     0        0     -
release-9               3a1d449  nneq_tile      sign-off     +15.2    0        +4.7     -        0     3,392
release-9               3a1d449  nneq           sign-off     +21.8    0        +5.4     -        0     1,629
release-9               3a1d449  nneq_tile_112g sign-off     +6.4     0        +4.9     -        0     3,220
release-9               3a1d449  nneq_112g      sign-off     +11.1    0        +6.8     -        0     1,716
release-10              16bff97  nneq_tile      sign-off     +15.2    0        +4.7     -        0     3,392
release-10              16bff97  nneq           sign-off     +21.8    0        +5.4     -        0     1,629
release-10              16bff97  nneq_tile_112g sign-off     +6.4     0        +4.9     -        0     3,220
release-10              16bff97  nneq_112g      sign-off     +11.1    0        +6.8     -        0     1,716
power-0                 7eea93f  nneq_tile      ECO          +9.6     0        -        -        0     -
power-0                 7eea93f  nneq_tile_112g ECO          +2.9     0        -        -        0     -
power-1                 2c06715+ nneq_tile      ECO          +5.7     0        -        -        0     -
power-1                 2c06715+ nneq           ECO          +10.6    0        -        -        0     -
power-1                 2c06715+ nneq_tile_112g ECO          +2.4     0        -        -        0     -
power-1                 2c06715+ nneq_112g      ECO          +3.5     0        -        -        0     -
power-2                 f31dfce  nneq_tile      ECO          +7.6     0        -        -        0     -
power-2                 f31dfce  nneq           ECO          +16.0    0        -        -        0     -
power-2                 f31dfce  nneq_tile_112g ECO          +2.7     0        -        -        0     -
power-2                 f31dfce  nneq_112g      ECO          +3.3     0        -        -        0     -
power-3                 7c6861b  nneq           ECO          +15.0    0        -        -        0     -
release-11              7c6861b  nneq_tile      sign-off     -        -        -        -        -     -
power-4                 7cd40ed  nneq_tile      ECO          +6.5     0        -        -        0     -
power-4                 7cd40ed  nneq           ECO          +11.2    0        -        -        0     -
power-4                 7cd40ed  nneq_tile_112g ECO          +3.3     0        -        -        0     -
power-4                 7cd40ed  nneq_112g      ECO          +3.1     0        -        -        0     -
release-12              7cd40ed  nneq_tile      sign-off     +13.2    0        +3.7     -        0     3,356
release-12              7cd40ed  nneq           sign-off     +15.7    0        +3.8     -        0     1,553
release-12              7cd40ed  nneq_tile_112g sign-off     +6.9     0        +3.6     -        0     3,208
release-12              7cd40ed  nneq_112g      sign-off     +2.6     0        +4.1     -        0     1,573
monitor-a7              e393175+ nneq           sign-off     +14.5    0        +7.7     -        -     2,444
                                                timing
monitor-a7              e393175+ nneq_112g      sign-off     +0.7     0        +2.9     -        -     2,473
                                                timing
monitor-a9              e393175+ nneq           sign-off     +16.7    0        +7.1     -        -     2,510
                                                timing
monitor-a9              e393175+ nneq_112g      sign-off     -4.1     -20.8    +7.1     -        -     2,419
                                                timing
monitor-a17             8eb5757  nneq           sign-off     +15.7    0        +7.9     -        0     2,543
                                                timing
monitor-a17             8eb5757  nneq_112g      sign-off     +6.6     0        +4.9     -        0     2,452
                                                timing
power16-a1              7ef66bd  nneq           sign-off     +13.7    0        +5.0     -        -     2,399
                                                timing
power16-a1              7ef66bd  nneq_112g      sign-off     +4.8     0        -6.7     -        -     2,331
                                                timing
power16-a1c             113e724  nneq           sign-off     +8.4     0        +5.0     -        -     2,423
                                                timing
power16-a1c             113e724  nneq_112g      sign-off     +0.3     0        +6.2     -        -     2,355
                                                timing
power16-a2c             2ec93d9  nneq           sign-off     +12.0    0        +5.4     -        -     2,380
                                                timing
power16-a2c             2ec93d9  nneq_112g      sign-off     +6.2     0        +3.6     -        -     2,338
                                                timing
power16-a3              c17c582+ nneq           sign-off     +12.5    0        +4.9     -        -     2,381
                                                timing
power16-a3              c17c582+ nneq_112g      sign-off     +2.4     0        +6.3     -        -     2,324
                                                timing
power16-a3b             c17c582  nneq           sign-off     +17.6    0        +4.4     -        -     2,380
                                                timing
power16-a3b             c17c582  nneq_112g      sign-off     +5.7     0        +5.8     -        -     2,330
                                                timing
top16-a                 38f58e6  nneq           sign-off     +18.4    0        -3.0     -        -     2,346
                                                timing
top16-a                 38f58e6  nneq_112g      sign-off     +5.1     0        +7.0     -        -     2,360
                                                timing
top16-b                 8c24aa5  nneq           sign-off     +14.5    0        +6.3     -        -     2,363
                                                timing
top16-c                 64465c4+ nneq           sign-off     +19.0    0        +3.3     -        -     2,350
                                                timing
top16-d                 64465c4+ nneq           sign-off     +24.9    0        +4.3     -        -     2,354
                                                timing
top16-e                 a97d9be  nneq_112g      sign-off     +1.9     0        +4.4     -        -     2,356
                                                timing
release-17              97d90c8  nneq_tile      sign-off     +13.2    0        +3.7     -        0     3,356
release-17              97d90c8  nneq           sign-off     +14.5    0        +6.3     -        0     2,363
release-17              97d90c8  nneq_tile_112g sign-off     +6.9     0        +3.6     -        0     3,208
release-17              97d90c8  nneq_112g      sign-off     +1.9     0        +4.4     -        0     2,356
======================= ======== ============== ============ ======== ======== ======== ======== ===== ============

A commit marked with + had the top's layout scripts in the working tree, before they were committed
in 075a6ed (top-place to top-signoff-1) or 7b6f962 (top-fp-A1 to top-fp-A2s60). Run trees-rows had
word-level carry-save trees in the working tree on b394ebf, which were never committed, and the
trees-dadda and release-6 and -7 runs are the hand-written trees of release 1.2
(runs/carry_save_source.rst). The top-fp runs are the outline attempts of runs/top_floorplan.rst.
Their overflow column counts the gcells that global route left at or over capacity, and their area
is the flow's count of the top's cells with the well taps. "Sign-off timing" rows come from
``signoff run --only timing``. The release runs are whole sign-off runs inside ``make signoff``
(runs/release.rst). The speed runs are the 112G grade's attempts (runs/speed_grade.rst): speed-a1
was built from the working tree on 6bb6e9c, before commit efe607f, with ``win_valid`` and
``win_live`` still at 380 ps, and speed-a2 is the layout of commit 3a1d449, which release-9 and
release-10 rebuilt. Release-9 passed the sign-off of all four levels and then stopped before the own
checks (runs/release.rst). The 112G tile's global route left 3 gcell edges one track over the
adjusted capacity, with free tracks on each, and no overflow. Release-3 failed the tile's IR drop,
and its other figures are not kept; its commit may also have been 4b67b7d, which builds the same
layout. Release-6 failed the tile's coverage check, and its top was not run.

The power runs are the attempts of runs/power_recovery.rst, ECO rows with the flow's own setup
slack. Power-0 is release 1.3's RTL with the size recovery stage, power-1 the gated RTL merged in
2c06715 with the early-clock fixes of f31dfce in the working tree, power-2 and power-3 the layouts
of f31dfce and 7c6861b, and power-4 that of 7cd40ed, which release-12 rebuilt with the same final
DEFs. Release-11 (7c6861b) failed the 106G tile's electrical check and was stopped, so it has no
figures here (runs/release.rst).

The monitor runs are attempts A7, A9 and A17 of runs/link_monitor.rst, with the sign-off's partial
timing checks on the top alone (the tiles are release 1.4's). A7 and A9 had later RTL and flow
changes in the working tree; A17 is the layout of 8eb5757, which the project's build rebuilt with
the same final DEFs.

The power16 runs are the attempts of runs/idle_power.rst on both tops, with the sign-off's partial
timing checks (setup at SS, hold at FF). Power16-a3 had leaves of 24 in the 112G grade's settings in
the working tree; power16-a3b is the layout of c17c582, which the release run rebuilt with the same
final DEFs.

The top16 runs are the attempts of runs/monitor_restart.rst on both tops after the link monitor's
mend, with the sign-off's partial timing checks. Top16-a failed hold at the 106G top and port skew
at the 112G top; top16-b and top16-e are the layouts of release 1.7.
