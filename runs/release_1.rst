Release 1
=========

The release bars on both levels (``make release THREADS=8``, that is
``signoff run signoff/LEVEL.toml --release -j 8``) on the clean clone of
the closing run, after its recorded sign-offs (Partition sign-off 3 and Top
sign-off 2), at commit 8ea2dc7. A release compares its figures with
``runs/signoff.csv`` and allows nothing open, and on a block of over 10,000
cells it leaves out the kit's extra DRC rules.

::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the same layouts and netlists as the recorded runs, and the
record check (the main figures within 2% of the recorded ones) passed at
both levels, 22 of 22 items each. The partition's run took 35 minutes and
the top's 27 on the loaded machine.

CI passed on clean clones at 9f04158 (30.5 minutes) and at 26b45a6 (28
minutes), 19 steps each, with two steps of three threads side by side while
the closing and release runs used eight more cores.
