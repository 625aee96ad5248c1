Runs
====

One row per run that decided something. WNS and TNS are setup at SS with OCV and uncertainty, hold
is the worst hold slack at FF, and area is the standard-cell area of the level. A dash marks a
figure that the stage does not give yet. Each run has a record in this folder.

======================= ======== ========== ============ ======== ======== ======== ======== ===== ============
Run                     Commit   Level      Stage        WNS ps   TNS ps   Hold ps  Overflow DRC   Area um2
======================= ======== ========== ============ ======== ======== ======== ======== ===== ============
sizing-h4               15133b9  nneq_tile  synthesis    -        -        -        -        -     2,902
sizing-h4               15133b9  nneq_tile  place        +19.8    0        -        -        -     3,156
sizing-h4               15133b9  nneq_tile  clock tree   -8.8     -156     +6.3     -        -     -
sizing-h5               2f60bd8  nneq_tile  synthesis    -        -        -        -        -     3,367
sizing-h5               2f60bd8  nneq_tile  place        +23.4    0        -        -        -     3,786
sizing-h5               2f60bd8  nneq_tile  clock tree   +7.1     0        +6.6     -        -     3,947
tile-route              fa7de01  nneq_tile  global route +3.05    0        -0.18    0        -     3,947
tile-route              fa7de01  nneq_tile  routed       +10.8    0        -3.2     0        0     3,947
tile-route              fa7de01  nneq_tile  ECO          +10.8    0        +9.3     0        0     3,972
tile-signoff            fa7de01  nneq_tile  sign-off     +13.0    0        +8.4     -        0     3,939
top-place               7eff8fd+ nneq       place        +30.3    0        -        0        -     -
top-route               7eff8fd+ nneq       ECO          +10.5    0        +6.2     0        0     -
top-signoff-1           7eff8fd+ nneq       sign-off     -3.6     -32.3    +5.4     -        68    1,655
top-signoff-2           f884419  nneq       sign-off     +21.0    0        +3.0     -        68    1,633
sram-pin-drc            (this)   nneq       GDS, checks  +21.0    0        +3.0     -        0     -
======================= ======== ========== ============ ======== ======== ======== ======== ===== ============

A commit marked with + had the top's layout scripts in the working tree, before they were
committed in 075a6ed. The row marked (this) comes from the commit that adds it.
