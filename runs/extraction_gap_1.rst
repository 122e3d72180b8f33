Extraction gap 1
================

Sign-off read the top's slow corner 0.1 to 0.3 ns worse than the flow's own
extraction (Top sign-off 1), and the top's ECO carried a setup margin of
0.35 ns to cover it. We timed the same layouts (the final top of Top route 2
and the final partition of Partition route 2) in one timer session per
extraction, on the 200 worst endpoints of each check, with
``scripts/extraction_gap.tcl``.

Cause
-----

Both extractions use the same rules file and the same technology LEF, so we
compared the SPEF files net by net. Total capacitance agreed within 2%, but
sign-off's nets had 5.7 times the flow's resistance (median over nets above
5 ohm). The platform's RC script, which the flow sources at every stage, sets
Via1 to Via4 at 2 ohms a cut, TopVia1 at 0.4 and TopVia2 at 0.22, a tenth of
the kit's technology LEF (20, 4.0 and 2.2 ohms), and extraction takes the
cut resistance from the database. Sign-off sets the LEF's values before it
extracts. Its SPEF also carries a capacitance scale in its header: 1.12 at
the slow corner and 0.88 at the fast one, where the flow read one nominal
SPEF at both.

Fix
---

- ``flow/common/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) sources the
  platform's wire estimates and sets the kit's via resistances.
- ``flow/common/extract.tcl`` writes the extraction once for each corner with
  ``RC_CORNER_SCALE`` (slow 1.12, typ 1.0, fast 0.88) in its C_UNIT, and the
  ECO and the partition's timing views read the copy of their corner.
- The ECO's setup margin is 0.05 ns at both levels, and hold keeps 0.02 ns.
- ``make extraction-gap-LEVEL`` repeats the comparison on a final layout
  after its whole sign-off, and fails where the flow reads an endpoint better
  than sign-off by more than the ECO's margin. Its case
  ``extraction-gap-rejects-optimistic-flow`` holds three endpoints of the old
  extraction.

Result
------

Slack with the flow's SPEF minus slack with sign-off's, over the 200 worst
endpoints (ns). A positive figure is optimism.

=================  =====================  =====================  =====================
level, check       flow as it was         kit vias, scaled C     worst slack, sign-off
=================  =====================  =====================  =====================
top, setup         -0.047 to +0.317       -0.095 to +0.004       -0.0346
top, hold          -0.005 to +0.038       -0.001 to +0.003       +0.0932
partition, setup   -0.048 to +1.370       -0.023 to +0.022       +0.0657
partition, hold    -0.026 to +0.027       -0.004 to +0.006       +0.0595
=================  =====================  =====================  =====================

The mean gap at the top's setup went from +0.096 to -0.024 ns, so the flow
now reads slightly worse than sign-off there. What is left comes from
coupling: the flow's extractor writes twice as many coupling capacitors and
3% more total capacitance.

The timer here is the router's, and its worst top setup slack with
sign-off's SPEF (-0.0346 ns) is not sign-off's own figure (-0.0013 ns):
the two timers differ as well, which these runs do not cover.
