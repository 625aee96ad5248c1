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
sizing-h5               (this)   nneq_tile  synthesis    -        -        -        -        -     3,367
sizing-h5               (this)   nneq_tile  place        +23.4    0        -        -        -     3,786
sizing-h5               (this)   nneq_tile  clock tree   +7.1     0        +6.6     -        -     3,947
======================= ======== ========== ============ ======== ======== ======== ======== ===== ============
