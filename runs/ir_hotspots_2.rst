IR hot spots 2
==============

The layout of Top route 5 moved the spine and the taps, so we tried again
to clear the top's hot spots, this time with the means that take no routing
tracks or few: spread clock cells, wider spine straps, and more cuts in the
spine's stacks. The partition's straps were tried wider as well.

Method
------

Each trial ran the top's flow from the floorplan to global route on the
netlist and partition views of the closing run at the Top route 5 commit,
with 3 or 4 threads. Its drop came from the flow's own script
(``flow/top/ir_drop.tcl``) on the global-route database, fed at the ten
taps, with every partition drawing 75 mW and the top's cells at a uniform
activity of 0.2. That script keeps the database's layer values (Metal1
1.37 ohm/sq, Via1 to Via4 2 ohm a cut), where sign-off and ``make ir-maps``
take the technology LEF's (0.135 ohm/sq, 20 ohm a cut), so its millivolts
are higher than sign-off's and rank changes only roughly. The windows are
those of IR hot spots 1 on the new die: the sorter's clock gates (x 1,790 to
1,890 um, y 370 to 440 um), the spine centre (within 100 um of 1,802.2,
1,298.4), the clock root (within 50 um of 1,783, 1,312), a window of the
spine's west column (x 1,600 to 1,700 um, y 1,460 to 1,560 um) and the north
spine (x 1,730 to 1,830 um, y 1,680 to 1,780 um).

Trials
------

======================================  ====  ======  ======  ======  ======  ======  ==========
trial (worst pin, mV)                   rail  sorter  centre  root    west    north   overflow
======================================  ====  ======  ======  ======  ======  ======  ==========
Top route 5                             VDD   9.71    8.09    8.09    7.83    9.10    62
Top route 5                             VSS   8.79    7.63    7.57    7.75    8.25
clock cells 10 sites apart              VDD   8.98    8.27    8.07    7.88    9.17    74
clock cells 10 sites apart              VSS   8.66    7.69    7.59    7.78    8.29
the same, spine straps 8 um wide        VDD   8.33    8.82    8.08    8.37    7.83    239
the same, spine straps 8 um wide        VSS   7.98    8.90    7.65    7.80    7.79
stacks of four cuts a row in the spine  --    --      --      --      --      --      861
partition straps 8 um wide              --    --      --      --      --      --      720 (part)
======================================  ====  ======  ======  ======  ======  ======  ==========

- Clock cells spread. After the tree, every driver of a clock net (1,381
  buffers and clock gates) kept 10 free sites on each side
  (``set_placement_padding`` before the last ``detailed_placement``). The
  sorter's clock gates and their root buffers, which stood side by
  side on two rows, no longer set the top's worst pin, and its VDD drop fell
  by 0.7 mV (7.5%). Elsewhere the figures moved by 0.2 mV either way. Taken
  on to the end, that layout's ECO ended at -0.121 ns of setup, with a
  capacitance at its limit, after its routing round.
- Wider spine straps. The spine's TopMetal1 pairs at 8 um in place of 4
  moved the worst pins by up to 0.7 mV either way and took global routing
  to 239 tracks over.
- More cuts. Four cuts a row in every stack from the rails to the spine's
  straps took global routing to 861 tracks over, and the run was stopped
  there.
- Partition straps. TopMetal1 straps of 8 um in the partition took its
  global routing from no overflow to 720 tracks.

Outside the hot spots, the top's cells read 5.4 to 6.4 mV in every 60 by
200 um window of the spine, and the worst pins lie 2 to 3.5 mV above that
level. No change in the spine moved that level, which builds up between the
taps and the spine.

Result
------

None of the trials was adopted: the one change that lowered a hot spot
without costing global routing (clock cells spread) lowered it by 0.7 mV
in the flow's figures, and its layout did not close setup. The hot spots
therefore stand as ``make ir-maps`` found them on the final layouts in the
closing run (Top sign-off 4), at virus power, each within its share:

=====================  ====  ========  ==================  ======  ==========================================
spot                   rail  drop mV   x, y (um)           share   at
=====================  ====  ========  ==================  ======  ==========================================
top, worst             VDD   4.20      1,700.9, 963.4      21.9%   clock buffer beside the accumulator
top, worst             VSS   3.95      2,048.1, 1,179.1    20.6%   clock buffer beside the accumulator
spine centre           VDD   3.45      1,861.4, 1,243.1    18.0%   clock buffer beside the accumulator
accumulator tables     VDD   4.13      1,717.1, 964.0      21.5%   ``u_table_ping``
worst tap region (W2)  VDD   4.20      1,700.9, 963.4      21.9%   the top's worst spot
worst copy, inside     VDD   2.33      by the ingress      12.2%   ``u_part_se``
worst copy, from taps  VDD   4.98      --                  25.9%   ``u_part_se``, 2.64 at its pins
=====================  ====  ========  ==================  ======  ==========================================

The clock root stands at (1,805.0, 1,297.0) and the halo switch's cells are
centred at (1,773.5, 1,383.9).

Not tried
---------

- Each trial is one placement. Global-route overflow swings by hundreds of
  tracks between placements that differ little (Top route 5), so the
  overflow of a single trial judges a change only roughly.
- The trials were not solved with the virus activity or by sign-off.
- A wider ring or longer taps, which would need the spine's width or a
  change of the supply plan, were not tried.
