RTL repairs 1
=============

Three faults of the RTL of release 1.1, each found by a test at the top's ports
or by reading the reset paths, were mended at commit 7561d33. The layout was
then built anew from that RTL (Partition sign-off 10, Top sign-off 10). No
metal or functional ECO of the release 1.1 layout was made.

Backlog of small events
-----------------------

With ``clu_tready`` held low, events with few contributions leave the
partitions' output queues at once and wait as end entries in the
accumulator's input buffers and queue, so the partitions keep room and the
block kept taking events: nine behind a 9,000-cycle stall, twenty behind a
40,000-cycle one. Two stores of per-event information were smaller than that.
The accumulator's unsettled-flag FIFO had four entries and a 3-bit count: the
fifth flag was lost and the eighth push wrapped the count to 0, so
``handoff_ready`` never rose again and the block hung. ``in_flight`` in
``top_cfg`` had four bits and wrapped at 16, so ``STATUS.busy`` read 0 with 16
events held.

The block now holds at most ``EVENTS_HELD`` = 8 events taken and not yet
sent. ``top_cfg`` raises ``events_full`` from ``in_flight`` and the
``event_in`` pulse, and the distributor holds an event's first beat while it
is high, as it does for ``CONTROL.enable``. The flag FIFO has eight entries,
which covers every event between its ``seq_done`` and its hand-off to the
sorter, and ``in_flight`` needs no more than its four bits. The other stores
of per-event information are bounded by their own flow control: the input
queue's five slots, and the egress ``events_ready`` count, which the output
queue's room holds to three.

STATUS.busy after the last beat
-------------------------------

After beat 95 the distributor's beat count returns to 0 one cycle before
``in_flight`` counts the event, so ``STATUS.busy`` read 0 for that cycle.
``busy`` now also includes ``event_in``.

SRAM strobes at a core reset
----------------------------

The core reset is asserted asynchronously and reaches the flops of different
units at different times while the SRAM clocks run. Several SRAM enables were
decoded from flops of more than one unit, and rose for that spread. The
clearest case: a table word written during an event leaves ``table_pending``
high in ``part_cfg``, and where the reset reaches ``busy`` in ``part_seq``
first, ``pending_write = table_pending && !busy`` drove ``A_MEN`` and
``A_WEN`` of the lane's table while ``A_ADDR`` swung, so a clock edge in the
spread wrote the pending word, which the specification says is lost. The same
held for the load reads of the input queue, the egress read of both queues,
and the cluster tables, whose select ``acc_table`` switched the cache's and
the sorter's strobes.

Every SRAM enable, write and read strobe is now a flop with an asynchronous
clear, or an OR of such flops, loaded from the next state of the units that
decide it: ``part_seq`` registers ``issue_valid`` and the load reads,
``part_cfg`` the table write and read strobes and the table address (without
reset), ``egress`` its issue and queue read, and the accumulator the strobes
of each cluster table from the next state of the cache, the sorter and the
table select. A strobe that a clock edge loads while the reset is spreading
is cleared when the reset reaches it, before the next edge.

Tests
-----

Each fault has a test that fails on the RTL of 31ad233 and passes at 7561d33.
The bench's runs stay twelve.

==================================  =====================================  ==============================================
fault                               test                                   at 31ad233
==================================  =====================================  ==============================================
backlog, hang                       accworst: 9 and 16 empty events        ``first beat of an event taken while 8 events
                                    behind a held sink                     were held``; 8 events not sent after 20000
                                                                           cycles
backlog, lost unsettled flag        unsettled: an unsettled event behind   header bit 24 clear, ``UNSETTLED_COUNT`` 4
                                    five empty ones, sink held             against 5
STATUS.busy                         spi: STATUS read swept cycle by cycle  ``STATUS 00000000 from a read -3 cycles from
                                    round a lone event's last beat         the last beat``
SRAM strobes at a reset             ``make reset-skew``                    7 of 56 resets fail
==================================  =====================================  ==============================================

``make reset-skew`` runs the bench's ``reset_skew`` run inside a wrapper that
forces the reset of one unit early or late around one clock edge of each core
reset, and watches every port of the 18 SRAMs. On 31ad233 it showed the pending
table word written (``u_part_nw.u_lane0.u_table word 36 changed``), egress
reads of the queues started (``u_outq.u_macro.B_MEN``), and cluster table
strobes started under the cache and the sorter. It passes at 7561d33 in about
16 s, and is a CI step. It models one unit at a time and a spread of one clock
edge; the spread of the reset over the layout was not measured.

The new strobe flops do not change what the block does: a comparison in
simulation of each new flop against the decode that it replaces (a scratch
testbench around the bench, not committed) found no difference in any cycle of
the twelve runs as they stood before the new cases. No formal proof of this
was run. The most events held in those runs:

===========  ===========  ============================
run          events held  unsettled flags waiting
===========  ===========  ============================
sustained    5            1
virus        6            2
reset_core   7            3
accworst     6            3
===========  ===========  ============================

The limit of eight never engaged in those runs, and the virus run's interval
stays at 604.2 cycles. The new accworst case reaches it on purpose.

Layout
------

A trial build of both levels from 7561d33 (``make THREADS=8``, scratch clone)
came out as follows, and the closing run at c38dbaf, whose RTL and layout
settings are the same, built the same layouts (Partition sign-off 10, Top
sign-off 10).

=====================================  ==============  ===============
figure                                 partition       top
=====================================  ==============  ===============
cells at synthesis                     47,241          29,418
setup, flow's extraction               +0.191 ns       +0.113 ns
hold, flow's extraction                +0.085 ns       +0.126 ns
global route, tracks over (first,      1, 1            225, 354
after repairs)
router DRC                             0               0
=====================================  ==============  ===============

Release 1.1 synthesized to 47,662 and 29,331 cells. The top's global route
overflow on this draw stands at its south edge by the spine (the cluster
stream and scan pins), not at the tables' north corners as in Top route 8.
