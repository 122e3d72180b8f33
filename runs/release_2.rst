Release 2
=========

The release bars on both levels (``make release THREADS=8``, that is
``signoff run signoff/LEVEL.toml --release -j 8``) on the clean clone of the
closing run, after its recorded sign-offs (Partition sign-off 4 and Top
sign-off 4), at commit b379a3d. It repeats Release 1 on the layouts of Top
route 5 and the top's new ECO. A release compares its figures with
``runs/signoff.csv`` and allows nothing open, and on a block of over 10,000
cells it leaves out the kit's extra DRC rules.

::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the same layouts and netlists as the recorded runs, and the
record check (the main figures within 2% of the recorded ones) passed at
both levels, 22 of 22 items each. The two runs took 33 minutes together on
8 threads, the partition's about 17 and the top's about 16, part of it beside
a CI run of two steps on three threads each.

CI passed on clean clones with an empty HOME at b379a3d (17 minutes) and at
da34f36 (15 minutes), 19 steps each, with two steps of three threads side by
side while the closing or release run used eight more cores.

The global-route overflow of the top (62 tracks, ``signoff/pending``) is the
project's own item, not one of sign-off's checks, so the release passes with
it listed.
