Release 6
=========

The release bars on both levels (``make release THREADS=8``, that is
``signoff run signoff/LEVEL.toml --release -j 8``) on the clean clone of the
closing run, after its recorded sign-offs (Partition sign-off 8 and Top
sign-off 8), at commit 915cd29. It repeats Release 5 on the layouts of
Partition route 4 and Top route 7. A release compares its figures with
``runs/signoff.csv`` and allows nothing open, and on a block of over 10,000
cells it leaves out the kit's extra DRC rules.

::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the same layouts and netlists as the recorded runs, and the
record check (the main figures within 2% of the recorded ones) passed at
both levels, 22 of 22 items each. The two runs took 22 minutes together
on 8 threads.

CI passed on a clean clone with an empty HOME at 915cd29 (19 steps in 11
minutes, two steps of three threads side by side while the closing run used
eight more cores). ``signoff/pending`` is empty: the global-route rows of
Release 5 are closed (Partition route 4, Top route 7).
