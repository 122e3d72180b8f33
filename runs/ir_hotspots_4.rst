IR hot spots 4
==============

The fourth round on the drop under the power virus. IR hot spots 3 left
three things open: the spine centre (its worst cell, the clock root's first
buffer, stands where the stacks keep two cuts), each partition copy's worst
path (4.98 mV from the taps, of which about 2.4 to 2.65 mV build up in the
ring and TopMetal2 before the copy's pins), and 323 tracks of global-route
overflow at the top. This round tried the partition's stacks, the signal
layers and the global route's repairs, and adopted taps as long as the kit's
supply pad together with more ECO rounds at the top.

Every trial started from the closing run of Top sign-off 5 (commit d235679)
and ran the flow with 8 threads unless a row says otherwise.

Trials
------

=====================================================  ==========================================================
change                                                 result
=====================================================  ==========================================================
partition: four cuts a level in every stack            partition global route 5 tracks over on Metal2 to Metal4
                                                       (0 before), on the gcells of the TopMetal1 strap columns
                                                       (x = 511 and 662 um), 4 threads
partition: three cuts a level                          8 tracks over, the tightest gcell at the east edge
partition: four cuts outside the middle 60%, 70% or    2, 1 and 2 tracks over, 7 threads; 9,712, 7,680 and
80% of the band between the macro rows                 5,656 vias widened
signal routing up to Metal5 at the top                 global route 0 tracks over, wirelength 4.03 to 3.50 m,
                                                       one setup miss left at global route against 739; not
                                                       allowed (below)
the same in the partition, four cuts a level           1 track over
top without the global route's repairs                 52 tracks over (first pass), the ECO ended at -0.109 ns
                                                       of setup from -1.828 ns
taps 80 um long in place of 20                         adopted (below)
=====================================================  ==========================================================

Both levels route signals on Metal1 to Metal4 only, as the layer plan
requires (Killinite-CLU floorplan, clocking and power, section Routing
layers), and the project's floorplan check holds the flow's settings to
that. With Metal5 free for signals over the
accumulator tables, the cache's nets would cross the tables instead of
passing round their ends, and the top's global route had no overflow at
all. That is recorded here as the cause of the overflow (the tables block
Metal1 to Metal4 over 784 um of the spine's height), not as a change.

Partition stacks with more cuts take vertical tracks on the strap columns of
a partition where 43% of the die already stands above 100% of what detailed
routing can fill at global route, and every variant overflowed, also those
that kept two cuts in the middle of the band, where the lanes' shared
logic lies and where four cuts everywhere had overflowed. The partition keeps two
cuts, and its copies' own drop is unchanged.

Taps
----

Each of the ten taps was 20 um of its ring rail. A tap is where a supply pad
of the chip lands on the ring, and the kit's supply pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) are 80 um wide, with their core-side supply across that
width. The taps are now 80 um long, centred where they were
(``flow/top/taps.tcl``). The places, the count and the sides stay as the
power plan gives them. Sign-off's IR analysis feeds each rail over its pin
shapes, so it sees the same change.

The change moved the layout. The flow's timing repair moves cells off the
rails that sag most in its own estimate of the drop, which reads the taps,
so from the clock tree on the layout differs from Top sign-off 5 (98 cells
moved off sagging rails against 97).

ECO rounds
----------

On that layout the top's ECO closed setup before its routing round (+0.088
ns) and lost it in the round: 384 nets routed again, some longer than the
repair's estimate, left -0.263 ns of setup and one net 11% over its
capacitance limit, on the configuration data from ``u_cfg`` to
``u_part_sw``. The ECO now repeats repair and routing of the touched nets
while anything is missed, up to three more rounds. The second round cleared
the capacitance (-0.174 ns), the third setup::

   ECO after: setup -0.263 ns, hold 0.123 ns, slew and capacitance 58% and -11% below their limits, 0 fanout
   ECO after round 2: setup -0.174 ns, hold 0.123 ns, slew and capacitance 59% and 38% below their limits, 0 fanout
   ECO after round 3: setup 0.065 ns, hold 0.123 ns, slew and capacitance 59% and 38% below their limits, 0 fanout
   ECO after: shift hold 0.133 ns

The rerouting and the repair are procedures that the partition's ECO shares
(``flow/common/eco_checks.tcl``). The partition's ECO needs no second round,
and its final DEF is the same as before.

On the trial, sign-off's slack and electrical checks passed (``signoff run
signoff/clu_top.toml --only slack,electrical``): setup +0.079 ns, hold
+0.097 ns (shift mode, fast). Global routing ended 54 tracks over after its
first pass and 73 after the repairs (52 gcell edges), against 52 and 323 on
the layout of Top sign-off 5. The ``scan_clk`` trunk's last leg is 422 um
long again (1,519 um there).

Before and after
----------------

From ``make ir-maps`` at virus power on the trial, against the closing run of
Top sign-off 5, with the share of the 19.2 mV that 2% at 1.25 times virus
power leaves. The closing run of this layout is Top sign-off 6.

=====================  ====  ===============  ===============  ==============================================
spot                   rail  before mV         after mV         worst cell after
=====================  ====  ===============  ===============  ==============================================
top, worst             VDD   3.71 (19.3%)     3.31 (17.2%)     ``_38576_``, (2,040.7, 1,175.2)
top, worst             VSS   3.80 (19.8%)     3.40 (17.7%)     ``u_acc.queue[78]``, (1,915.8, 1,141.9)
accumulator tables     VDD   3.62 (18.8%)     3.17 (16.5%)     ``u_acc.u_table_ping``
accumulator tables     VSS   3.65 (19.0%)     3.26 (17.0%)     ``u_acc.u_table_pong``
spine centre           VDD   3.44 (17.9%)     2.95 (15.4%)     ``clkbuf_0__00950_``, (1,704.2, 1,356.5)
spine centre           VSS   3.35 (17.4%)     2.88 (15.0%)     ``clkbuf_0__00950_``
tap W1                 VDD   3.39             2.88
tap W2                 VDD   3.71             3.27
tap W3                 VDD   3.32             2.96
tap E1                 VDD   3.69             3.31
tap E2                 VDD   3.23             2.88
worst copy, at pins    VDD   2.65             2.26             ``u_part_se``
worst copy, inside     VDD   2.33 (12.2%)     2.33 (12.2%)     ``u_part_se``, by the ingress
worst copy, from taps  VDD   4.98 (26.0%)     4.59 (23.9%)     ``u_part_se``
=====================  ====  ===============  ===============  ==============================================

Every spot of the top fell by 0.39 to 0.50 mV, and each copy's path from the
taps by 0.39 mV, all of it before the copy's pins.

Not cleared
-----------

- Each copy's own drop (2.21 to 2.33 mV) is unchanged; more cuts in the
  partition's stacks overflowed its global route.
- The top's global route still ends over its adjusted capacity. The cause
  is the tables' block of every signal layer over 784 um of the spine, which
  the layer plan fixes.
