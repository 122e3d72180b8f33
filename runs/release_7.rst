Release 7
=========

The release bars on both levels (``make release THREADS=8``, that is
``signoff run signoff/LEVEL.toml --release -j 8``) on the clean clone of the
closing run, after its recorded sign-offs (Partition sign-off 9 and Top
sign-off 9), at commit 393c80c. This is release 1.1. A release compares its
figures with ``runs/signoff.csv`` and allows nothing open, and on a block of
over 10,000 cells it leaves out the kit's extra DRC rules.

::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the same layouts and netlists as the recorded runs, and the
record check (the main figures within 2% of the recorded ones) passed at
both levels, 22 of 22 items each. The two runs took 33 minutes together on
8 threads, the last 15 of them beside the CI run below.

CI passed on a clean clone with an empty HOME at 2dffc45 (19 of 19 steps in
15 minutes, two steps of three threads side by side). The commits after
393c80c change only run records, notes, the README, the layout pictures,
the drop maps of the closing run and the recorded figures.
``signoff/pending`` is empty.
