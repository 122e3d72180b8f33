Wide space 1
============

The top's supply ring broke the kit's rule TM2.bR: 5.0 um of space beside a
TopMetal2 line wider than 5.0 um, where the two run side by side for more
than 50 um. Its north and south sides were two TopMetal2 rails of 5.5 um,
2.0 um apart, along the die's whole width. Sign-off's drc passed these
layouts, because the kit's KLayout deck writes the rule as a separation
between the layer and its own wide part, which reports nothing where the two
overlap. The rails are now 4.8 um wide (commit d76ef4a), and
``scripts/wide_space_check`` (``make wide-space``) checks the rule on the
top's final GDS.

The check on a case
-------------------

``make wide-space-rejects-wide-rails`` writes ``tests/cases/wide_space``'s
GDS, seven groups of TopMetal2 lines, two of which break the rule. The check
found those two and no other::

   TM2.bR: TopMetal2 wider than 5 um needs 5 um of space over a run of more than 50 um; 14 merged shapes, 9 with a wide part, 4 spaces under 5 um over more than 50 um
     marker at (100.00, 6.50) in case: space 2.000 um beside a wide line over 200.00 um
     marker at (1122.45, 30.00) in case: space 4.900 um beside a wide line over 60.00 um
   WIDE SPACE FAIL TM2.bR: 2 markers

The kit's deck, run on the same GDS by its own script with the topmetal2
table alone (``run_drc.py --table=topmetal2``, recommended rules enabled, as
its log says), reported no marker and passed. So did a GDS of only group a's
two 5.5 um lines. A KLayout script with the deck's two steps showed why: the
wide part had two shapes, and the separation between the layer and it gave
no edge pair, while a plain space check with the same run limit gave one.

The check on the release 1.2 layout
-----------------------------------

Release 1.2's top was built again from commit 8b4e3c5 on a clean clone
(``make gds-clu_top THREADS=6``; the closing run of that release had 8
threads, so cells and wires differ, but the ring does not depend on them).
The check found the two markers of the report::

   TM2.bR: TopMetal2 wider than 5 um needs 5 um of space over a run of more than 50 um; 105 merged shapes, 105 with a wide part, 2 spaces under 5 um over more than 50 um
     marker at (1818.00, 6.62) in clu_top: space 2.000 um beside a wide line over 3605.52 um
     marker at (1818.00, 2567.56) in clu_top: space 2.000 um beside a wide line over 3605.52 um
   WIDE SPACE FAIL TM2.bR: 2 markers

The check on the layout with 4.8 um rails
-----------------------------------------

On the top's final GDS of the closing run at d76ef4a (Top sign-off 11), read
before its sign-off started, the check passed::

   TM2.bR: TopMetal2 wider than 5 um needs 5 um of space over a run of more than 50 um; 105 merged shapes, 101 with a wide part, 2 spaces under 5 um over more than 50 um
   WIDE SPACE PASS clu_top: TM2.bR

The two spaces under 5.0 um are those between the ring's rails at the north
and south, now beside no wide line. The outer rails lie at y 1.52 to 6.32
and 2,567.86 to 2,572.66, the inner ones 2.0 um inside them. The 100 other
spaces between TopMetal2 shapes over a run of more than 50 um are the 5.0 um
between the 20 um straps, at the rule's minimum. The check took 11 s.

Other wide-metal rules
----------------------

The deck writes the wide-metal rules of Metal1 to Metal5 (M1.e, M1.f, Mn.e,
Mn.f) in the same way, and on a case of two 0.5 um Metal2 lines 0.21 um apart
its metaln table reported nothing, where Mn.e asks 0.24 um. Sign-off's drc
therefore cannot see those rules either. A scratch copy of the check with
those rules added (rule values from the same table; not committed) found no
marker on the closing run's layouts: M1.e, M1.f and M2.e to M5.f on the
partition's GDS, and M2.e to M5.f on the top's, the partitions' included::

   M1.e: Metal1 wider than 0.3 um needs 0.22 um of space over a run of more than 1 um; 614523 merged shapes, 192136 with a wide part, 73959 spaces under 0.22 um over more than 1 um
   M2.e: Metal2 wider than 0.39 um needs 0.24 um of space over a run of more than 1 um; 1277791 merged shapes, 29232 with a wide part, 24297 spaces under 0.24 um over more than 1 um
   M3.e: Metal3 wider than 0.39 um needs 0.24 um of space over a run of more than 1 um; 741584 merged shapes, 23837 with a wide part, 866025 spaces under 0.24 um over more than 1 um
   M4.e: Metal4 wider than 0.39 um needs 0.24 um of space over a run of more than 1 um; 259430 merged shapes, 2898 with a wide part, 197200 spaces under 0.24 um over more than 1 um
   M5.e: Metal5 wider than 0.39 um needs 0.24 um of space over a run of more than 1 um; 29261 merged shapes, 29261 with a wide part, 0 spaces under 0.24 um over more than 1 um

(The first line is the partition's, the others the top's; every .f rule
found no shape wider than 10 um.) The top's Metal1 was not probed, and these
rules took 18 minutes on one core at the top, so the project's check holds
only TM2.bR, and the Metal rules stand under Open in the README.
