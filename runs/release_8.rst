Release 8
=========

The release bars on both levels (``make release THREADS=8``, that is
``signoff run signoff/LEVEL.toml --release -j 8``) on the clean clone of the
closing run, after its recorded sign-offs (Partition sign-off 10 and Top
sign-off 10), at commit c38dbaf. This is release 1.2. A release compares its
figures with ``runs/signoff.csv`` and allows nothing open, and on a block of
over 10,000 cells it leaves out the kit's extra DRC rules.

::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the same layouts and netlists as the recorded runs, and the
record check (the main figures within 2% of the recorded ones) passed at
both levels, 22 of 22 items each. The locked limits were beside the clone
this time, and the lock check passed at both levels. The two runs took 28
minutes together on 8 threads.

CI passed on a clean clone with an empty HOME at ee192ea (20 of 20 steps,
the reset skew check among them, in 11 minutes, three steps of four
threads side by side). The commits after c38dbaf change only documents, run
records, the README, the layout pictures, the drop maps of the closing run
and the recorded figures.
``signoff/pending`` is empty.
