Run 02: both levels placed
==========================

Both levels were taken from synthesis through scan replacement, the grid, global
placement, chain stitching and detailed placement at commit 1744bea, with 8 threads.
The top was placed against an abstract and a slow-corner Liberty view of the placed
partition.

.. image:: images/part_place.png

.. image:: images/top_place.png

Results
-------

::

   timing: rdet_part at slow, placement parasitics, ideal clocks
   worst slack max 0.30
   tns max 0.00
   check: pass  placed utilization (50.4%, target 54% after the tree)
   scan: chain 0 has 2158 flops and 0 lockup latches
   scan: chain 1 has 2159 flops and 0 lockup latches
   check: 0 failed

   timing: rdet_top at slow, placement parasitics, ideal clocks
   worst slack max 0.02
   tns max 0.00
   scan: chain 8 has 2507 flops and 1 lockup latches
   scan: chain 9 has 2508 flops and 1 lockup latches
   [INFO GPL-0042] Number of overflowed tiles: 43275 (29.92%)

The partition's worst paths run from the histogram pipeline's address register to its
forwarded count (+0.30 ns), then the filter engines' tap controls to their partial sums
(+0.56 ns). The top's worst paths run from the dwell accumulator's read select to the
clock gates of the 32 accumulator banks (+0.02 ns).

Before and after
----------------

An earlier run of the same flow found two faults that this run carries fixes for. The
channels between the partitions were 30.24 um, over the 30 um limit, and are now seven
rows (26.46 um), so the die shrank from 2,230.20 to 2,226.42 um in height. Registers that
drive resets were scan flops without a bypass, so a shift could reset a domain. The RTL
now bypasses them in test mode. The top's slack fell from +0.09 to +0.02 ns between
the two runs. Its worst path is the dwell accumulator's select, which the changes did not
touch, and the cause of the shift was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - This run
   * - Top WNS
     - +0.09 ns
     - +0.02 ns
   * - Channel between partitions
     - 30.24 um
     - 26.46 um
   * - Top die
     - 3,375.36 x 2,230.20 um
     - 3,375.36 x 2,226.42 um

Open
----

- The top's placement estimate shows 29.9% of its tiles overflowed, against 4.8% in the
  partition. The 499 um spine holds about 467,000 um2 of top cells, 40% more than
  planned, next to the four pin bands. It is the first thing to resolve before routing,
  by a wider spine or by spreading the top's logic along the channels.
- pdngen crashed, or had not finished after five minutes, with Metal5 straps over the
  partition's rows as well as TopMetal1. The partition's grid therefore has Metal5
  straps only across the macros.
- Hold, the clock trees, the fast corner and the ``shift`` and ``mbist`` modes were not
  timed. Three slew misses (0.65 ns against 0.60 ns) remain on the report queue's
  ``A_BIST_DIN`` pins.
