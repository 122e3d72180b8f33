Release 5
=========

The release bars on both levels (``make release THREADS=8``, that is
``signoff run signoff/LEVEL.toml --release -j 8``) on the clean clone of the
closing run, after its recorded sign-offs (Partition sign-off 7 and Top
sign-off 7), at commit a915888. It repeats Release 4 on the layouts with the
wider spine, the partition's VDD strap at its east edge and the clock muxes
kept single. A release compares its figures with ``runs/signoff.csv`` and
allows nothing open, and on a block of over 10,000 cells it leaves out the
kit's extra DRC rules.

::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the same layouts and netlists as the recorded runs, and the
record check (the main figures within 2% of the recorded ones) passed at
both levels, 22 of 22 items each. The two runs took 25 minutes together on
8 threads.

CI passed on a clean clone with an empty HOME at a915888 (19 steps in 13
minutes, two steps of three threads side by side while the closing run used
eight more cores).

The global-route overflow of both levels (the top's 20 tracks and the
partition's 2, ``signoff/pending``) is the project's own item, not one of
sign-off's checks, so the release passes with it listed.
