Drop figure 1
=============

Release 1.0 had two figures for the static drop of the routed top.
``flow/top/ir_drop.tcl`` (``make ir-clu_top``) solved the top's grid from the
layout database, whose layer values are the flow's own (Metal1 1.37 ohm/sq,
2 ohm a via cut), fed at the ten taps with a fixed power for each partition.
``make ir-maps`` (``scripts/ir_maps`` and ``scripts/ir_maps.tcl``) solves the
top and each partition copy with the technology LEF's layer and via
resistances, as sign-off's IR check does, at the virus activity. The two
ranked changes alike but gave different millivolts, so a record could quote
a drop that sign-off would not read.

Fix
---

The flow's own drop script and its make target are removed (commit b373fd1),
and the flow's notes say that static drop is read from ``make ir-maps``. The
records that used the flow's figure are Top IR 1 and IR hot spots 2; every
later record, and from this release on every record, quotes ``make ir-maps``
or sign-off's IR check, and names which.

Result
------

==============================  ==================================  ============================
figure                          before                              after
==============================  ==================================  ============================
drop figures of the routed top  two (flow's script, drop maps)      one (drop maps), and sign-off
layer values                    database's and technology LEF's      technology LEF's
==============================  ==================================  ============================

The drop maps of the closing layouts are in the closing run's records (Top
sign-off 9).
