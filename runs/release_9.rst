Release 9
=========

The release bars on both levels (``make release THREADS=8``, that is
``signoff run signoff/LEVEL.toml --release -j 8``) on the clean clone of the
closing run, after its recorded sign-offs (Partition sign-off 11 and Top
sign-off 11), at commit b05dc9b, whose layouts are those built at d76ef4a.
This is release 1.3. A release compares its figures with
``runs/signoff.csv`` and allows nothing open, and on a block of over 10,000
cells it leaves out the kit's extra DRC rules.

::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the same layouts and netlists as the recorded runs. The
record check (the main figures within 2% of the recorded ones) passed at
both levels, 22 of 22 items each, and the lock check 2 of 2. The two runs
took 46 minutes together on 8 threads. The wide-metal space check passed
on the same clone before them (Top sign-off 11).

CI passed on a clean clone with an empty HOME at b05dc9b (21 of 21 steps,
the wide-space check and its case among them, in 28 minutes, two steps of
three threads side by side, while the closing run used eight threads). The
commits after b05dc9b change only documents, run records, the README, the
layout pictures, the drop maps of the closing run and the recorded figures.
``signoff/pending`` is empty.
