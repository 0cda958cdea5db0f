Run 15: the top with the RTL repairs
====================================

Run 14 laid out the partition with the four RTL repairs, and its top stopped at global
route. This run builds the top again from the same RTL, on the partition's committed
abstract, with more horizontal routing resource at global route and its OpenROAD
sessions at 12 threads (``TOP_THREADS``; the partition's stay at 8). The partition's
build of run 14 stands.

Global route at the spine's foot
--------------------------------

In run 14 the antenna repair at global route left 12 gcells at the spine's foot (x 1,418
to 1,462 um, y 0 to 101 um) over their horizontal capacity by 1 to 4 tracks. There the
frame stream's pins meet their input buffers and two hold buffers each, so the nets run
sideways between the pins and the registers of the frame fanout. The top kept 60% of
Metal3 and 85% of Metal5 for global routing, while Metal5 carried 9% of its resource over
the whole top. It now keeps 75% of Metal3 and 95% of Metal5.

The clock tree stage gave run 14's repair again (939 endpoints short of hold in
``func``, worst ``part_frm_data[81]_reg/D`` at -0.78 ns, 1,072 hold buffers; ``shift``
-0.21 ns, 366 hold buffers; ``mbist`` met at +0.17 ns), and the global-route stage then
passed in 8 minutes, where run 14's had spent an hour before failing::

   Metal3          345450        123431           35.73%             0 /  0 /  0
   Metal5          456685         26881            5.89%             0 /  0 /  0
   Total          1318851        342342           25.96%             0 /  0 /  0
   [INFO GRT-0012] Found 281 antenna violations.
   [INFO GRT-0302] Inserted 244 jumpers for 206 nets.
   ...
   [INFO GRT-0012] Found 0 antenna violations.
   diodes: 186 added by the antenna repair
   worst slack max 0.53
   worst slack min 0.07

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - Run 14
     - Run 15
   * - Tracks kept, Metal3 and Metal5
     - 60%, 85%
     - 75%, 95%
   * - Overflow after the antenna repair
     - 12 gcells, 1 to 4 tracks (GRT-0232)
     - none
   * - Antenna repair
     - 224 jumpers, 191 diodes, then stopped
     - 268 jumpers, 186 diodes, 0 violations left
   * - Setup and hold on global-route parasitics
     - not reached
     - +0.53 ns, +0.07 ns

Why the top needs so many hold buffers
--------------------------------------

The worst hold path after the clock tree runs from ``u_fanout.frame_data[81]_reg`` to
``part_frm_data[81]_reg``, two registers of the frame fanout behind two clock gates. The
capture gate (``sg13g2_slgcp_1``) drives the root of a seven-level tree through a long
wire, 0.10 pF in all, so the capture clock arrives 1.53 ns after the launch clock at the
slow corner (5.40 against 3.87 ns) and 0.78 ns after it at the fast one (2.57 against
1.79 ns). The clock stage balances the top's gated branches by delaying the early ones
and does not speed up a late one, so the hold repair pads these paths. The frame stream's
inputs get two hold buffers each for the same reason, since the fanout's first
registers are clocked after the mean arrival that their input budget refers to. The
layout was not changed for this in this run.

A shift margin that was dropped
-------------------------------

A first attempt raised the ``shift`` hold margin of the clock tree stage from 0.08 to
0.2 ns, to keep the routed top from a ``shift`` repair session. The session then found
4,583 endpoints short, inserted 4,305 hold buffers and left ``shift`` setup at -0.33 ns,
so the margin went back to 0.08 ns before the build that this record describes.

The partition's repair figure
-----------------------------

Run 14's record left untraced why the partition's routed repair read +0.059 ns of setup
where sign-off reads +0.432 ns. The repair's worst path runs from the ``scan_en`` input
to a clock gate's scan enable (``_52691_/SCE``). The flow leaves ``scan_en`` free so
that the shift paths get their hold repair, while sign-off holds it at 0 in ``func`` and
times it in ``shift``. The next path of the same report, in the filter engine, is the
+0.432 ns that sign-off gives (``openroad`` on run 14's ``eco.odb``, extracted as sign-off
extracts, slow corner).

Route
-----

The route stage (``flow/route.tcl``) took 2 hours 20 minutes at 12 threads. The router
ended each pass with no violation, and the antenna rounds went as follows::

   [INFO ANT-0001] Found 89 pin violations.        126 diodes
   [INFO ANT-0001] Found 10 pin violations.         14 diodes
   [INFO ANT-0001] Found 2 pin violations.           2 diodes
   [INFO ANT-0001] Found 0 pin violations.
   lef_antennas: 56836 gates, 59 at a ratio of 180 or more     59 diodes
   lef_antennas: 56836 gates, 6 at a ratio of 180 or more       6 diodes
   lef_antennas: 56836 gates, 2 at a ratio of 180 or more       2 diodes
   [INFO ANT-0001] Found 2 pin violations.

Two nets (``net11096`` and the clock net ``clknet_3_0_0__12555_``) are left over the
router's ratio after the last round of the stricter count, for the routed repair's
antenna rounds. The stricter count's last round still found a gate that the round before
had not (``part_frm_time[106]_reg/D`` at 354.60 on Metal4), since each route moves wires.

.. image:: images/run15_top_route.png
   :width: 480

The routed top (``route.odb``).

Timed on the routed database, extracted as sign-off extracts (``openroad`` at the slow
and fast corners, outside the flow), ``func`` has +0.46 ns of setup
(``_25552_/GATE``) and +0.01 ns of hold (the report queue's ``A_DIN[8]``), and ``shift``
has -0.01 ns of hold at one endpoint (``u_tap.dr_shift[31]_reg/D``).

Routed repair and GDS
---------------------

The routed repair (``flow/eco.tcl`` and its mode and last sessions) took 1 hour 48
minutes. Its first session repaired 306 slew violations on the extracted wires (140
buffers, 162 resized cells) and 78 more on estimated ones (26 buffers), then hold at 53
endpoints (48 hold buffers), routed the design again along its guides with 1,700 nets
touched, and ended its antenna rounds with none left::

   [INFO ANT-0002] Found 53 net violations.        77 diodes
   [INFO ANT-0002] Found 4 net violations.          4 diodes
   [INFO ANT-0002] Found 0 net violations.
   lef_antennas: 57050 gates, 18 at a ratio of 180 or more     18 diodes
   lef_antennas: 57050 gates, 2 at a ratio of 180 or more       2 diodes
   lef_antennas: 57050 gates, 1 at a ratio of 180 or more       1 diodes
   [INFO ANT-0002] Found 0 net violations.

The new route left ``shift`` hold met, so neither test mode needed a round, and the last
repair's first round found nothing to do::

   eco_modes: shift hold is met, nothing to repair       (worst +0.03 ns)
   eco_modes: mbist hold is met, nothing to repair       (worst +0.06 ns)
   eco_final: round 1: 0 slew and load violations, setup 0.120 ns, hold 0.057 ns
   eco_final: done, slew, load and timing are met
   final: 692 fillers removed beside 2 memories

The GDS followed at once. From the floorplan to the GDS the top took 4 hours 25 minutes
at 12 threads, with the partition's committed abstract standing in for its build. In run
12 the top's route alone took 2 hours 35 minutes and its routed repair 4 hours 23
minutes at 8 threads, two mode sessions among them.

The top's views were written from ``final.odb`` (``make views``, 7 minutes) and copied
to ``views/rdet_top`` (``make views-commit VIEWS_LEVELS=top``); they replace run 12's,
which were of the RTL before the repairs.

Own checks on the final top
---------------------------

These ran on run 15's final top and run 14's final partition, outside ``make
signoff-own`` and beside each other, since that target waits for both levels' sign-off
runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``scripts/physical_report.tcl``, top
     - ``physical: PASS``; utilization 90.8%, channels 26.46 um between ``u_part0`` and
       ``u_part1`` and between ``u_part2`` and ``u_part3``
   * - ``tests/scan_shift``
     - ``flush: all 10 chains passed``, ``window: all 10 chains passed``; chains of
       2,117 flops through the partitions and of 2,492 and 2,493 flops with one lockup
       latch each at the top (291 s)
   * - ``tests/xprop`` on both final netlists
     - ``xprop: FAIL, 43 errors``: ``scan_out[9]`` is unknown after the resets (``ERROR
       unknown scan_out x000000000`` from 8 ns on). This run's trace named
       ``u_track.u_dwell.pulse_count[502]_reg`` as the driver, which is wrong: that flop
       ends chain 8. The driver is a held word of the register bridge, which has no
       reset (Run 16: the top's last scan chain ends on a register with a reset).
   * - ``tests/power``
     - ``POWER PASS``: idle 8.36 mW and partial load 28.75 mW against full load
       88.27 mW (ratios 0.095 and 0.326, limits 0.15 and 0.40); 98.81% of all flops
       behind a clock gate, flat, 94.8% of the top's and 98.3% of each partition's
       behind a gate of their own level
   * - stricter antenna deck, top GDS
     - ``antenna: 0 markers at 0 gates``, ``antenna: no gate above the limit`` (6
       threads, 1,993 s; 700 diodes listed, 464 joined at their net's lowest metal at
       the gate)
   * - ``make views-check``
     - ``views-check: standalone SDC and Liberty model pass`` (top Liberty: 1,624 arcs
       within 0.020 ns or 2.0% of the routed timing at each corner)

Sign-off
--------

The top's sign-off run (``make -k signoff-top -o signoff-part SIGNOFF_FLAGS=--record
CI_JOBS=8``) ran on this layout in the next working session, at commit b720ba1 with
run 14's partition and its sign-off, beside run 16's route. It took 2 hours 30 minutes,
of which the layout decks took all but the first 40 minutes::

   PASS  slack        60 of 60 items passed, 338 s
   PASS  gatesim      20 of 20 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  lvs          12 of 12 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 8994 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rdet_top: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top sign-off
     - Run 10 (release 1.0)
     - Run 15
   * - Setup, slow corner
     - +0.330 ns
     - +0.120 ns (``func`` and ``mbist``)
   * - Hold, fast corner
     - +0.033 ns (``shift``)
     - +0.030 ns (``shift``), +0.057 ns (``func``)
   * - Static IR drop, VDD
     - 0.315%
     - 0.323% (3.88 mV, limit 0.8%)
   * - Clock slew
     - 71.3 ps
     - 83.1 ps
   * - DRC, LVS
     - clean
     - clean

The ``workload`` test draws 76.22 mW at the typical corner, 65.76 mW of it in the
macros. Flat timing across the hierarchy (``scripts/flat_timing.sh``, on the two sign-off runs'
netlists and parasitics) passes in every mode::

   mode   corner setup WNS  setup TNS  hold WNS   hold TNS  unconstrained  verdict
   func   slow      0.120      0.000     0.213      0.000              0  pass
   func   fast      1.246      0.000     0.052      0.000              0  pass
   shift  slow      0.589      0.000     0.213      0.000              0  pass
   shift  fast      1.132      0.000     0.051      0.000              0  pass
   mbist  slow      0.120      0.000     0.213      0.000              0  pass
   mbist  fast      1.246      0.000     0.052      0.000              0  pass
   flat: PASS, 6 sessions

The four-state check still fails on this layout, so this top is signed off by
``signoff`` but not by the project's own checks. No release run was made.

The flow writes the first global route's congestion report again under a garbled file
name in the checkout's root after some later incremental routes (four such files in the
routed repair, one at global route, each equal to ``grt_congestion.rpt``). They are no
part of the build and were deleted.
