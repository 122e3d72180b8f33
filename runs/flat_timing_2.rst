Flat timing 2
=============

The first closing run of this release (``make signoff`` at commit e8f8ec7)
passed every step but flat timing, which failed in the mbist mode at the slow
corner:

::

   setup: worst slack -0.0127 ns from u_part_sw/u_lane1.table_word[1]$_DFF_P_/Q
          to u_part_sw/u_lane1.compare_key[8]$_DFF_P_/D, total negative slack -0.0127 ns
   FAIL flat timing mbist slow: setup -0.0127 ns, hold +0.2892 ns

The same path read +0.065 ns in the func mode of the same flat session, and
the partition's own sign-off read it +0.0671 ns in the mbist mode, which was
its worst setup path. Both sessions took sign-off's extraction of the
partition.

Cause
-----

The partition's new layout (Partition route 5) came out of its ECO with
setup slack of +0.059 ns, just over the ECO's margin of 0.05 ns, where the
layout of release 1.0 had +0.20 ns. That margin covers the gap between the
flow's extraction and sign-off's, not a gap between the partition's own
timing and flat timing of the die.

Read side by side, the two reports of the path have the same clock skew once
the common path's pessimism is removed (launch 0.48 ns after capture less
0.289 ns in flat timing, 0.31 ns less 0.124 ns in the partition's own, about
0.19 ns in both) and the same cell delays but at two ``sg13g2_nand2_1`` gates
(``remap34409`` and ``remap34825``), which read 0.037 ns slower each in flat
timing in the mbist mode. Why those two arcs differ between the sessions was
not found: the partition's mode inputs (``bist_mode``, ``scan_en``) are
driven straight from the top's ports, so both sessions hold the same
constants. It stays listed as a weakness of the partition's own sign-off:
flat timing can read a path inside a copy up to 0.08 ns worse than the
partition does.

Fix
---

The partition's ECO now repairs setup to 0.1 ns beyond its extraction
margin (``ECO_FLAT_SETUP_MARGIN`` in ``flow/part/config.mk``, read by
``flow/common/eco_checks.tcl``), so to 0.15 ns; the extraction gap check
keeps comparing against ``ECO_SETUP_MARGIN``, 0.05 ns. The top's ECO sets no
such margin.

Result
------

The partition's ECO of the same routed layout with the new target, and
sign-off's slack check on it (``signoff run --only slack``, own folder):

=======================================  ===========  ============
figure                                   before       after
=======================================  ===========  ============
ECO after, setup (flow's extraction)     +0.059 ns    +0.147 ns
partition sign-off, setup                +0.067 ns    +0.164 ns
partition sign-off, hold                 +0.057 ns    +0.057 ns
flat timing, mbist slow, setup           -0.0127 ns   +0.0453 ns
=======================================  ===========  ============

The first four rows are the partition of commit e8f8ec7 before and after the
new target; the flat row is the closing run before (e8f8ec7) and the closing
run of this release after (commit 393c80c, Top sign-off 9), both on
sign-off's extraction. In the latter every mode passes flat, with setup
+0.0478 ns in the func mode at the slow corner.
