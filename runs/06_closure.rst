Run 06: grid, outline and timing correlation
============================================

Run 06 rebuilt the partition from its floorplan and the top from its floorplan on the
partition's new views, with the fixes below. The partition was built from the files of
commit 6913fed with 8 threads and signed off twice: at 6913fed (SIGNOFF OPEN, only the
mutant bar open), and at 9fccabe with the bench change that answers a mutant::

   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 2830 s
   SIGNOFF PASS rdet_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Partition figures (sign-off, 9fccabe): setup +0.047 ns at slow and hold +0.048 ns at fast
in every mode, DRC 0, IR drop 0.066%, utilization 54.3%, clock slew 100.5 ps, skew
0.341 ns, 16.95 mW. The top's rebuild is described under Top below.

.. image:: images/part_route.png
   :width: 360

Partition grid on Metal5 and TopMetal1
--------------------------------------

Run 05's partition had Metal5 straps only across the macros, because pdngen stopped when
Metal5 straps ran over the rows as well. The smallest grid that fails is the core grid
alone (Metal1 rails, TopMetal1 straps, one pair of Metal5 straps per 75.6 um, no macro
grid). pdngen stops in its channel repair::

   [WARNING PDN-0178] Remaining channel (9.6000, 245.4800) - (1418.8800, 261.0400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each channel is a band of rails centred on one Metal5 strap. The failing and passing
grids, all with Metal1 to TopMetal1 stacks and Metal5 joined to TopMetal1, were:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Metal5 strap
     - Position
     - pdngen
   * - 0.6, 1.0, 1.2 or 1.6 um
     - over a rail
     - stops (14 or 28 channels)
   * - 0.6, 0.8, 1.0 um
     - beside a rail, 0.28 um clear
     - finishes
   * - 1.2 um
     - centred between two rails
     - finishes
   * - 2.0 or 2.4 um
     - centred between two rails
     - stops (28 channels)
   * - Metal1 to Metal5 connection, no stacks to TopMetal1
     - any
     - stops (the whole core is one channel)

The candidate cause of vias along every overlap of the parallel Metal1 and Metal5 is
ruled out: a Metal1 to Metal5 connection placed no vias at all, since the strap overlaps
no rail, and left every rail unconnected. A strap that lies over a rail, or comes close
to one, takes away that rail's via stacks to TopMetal1 at every crossing, and pdngen
cannot repair the rails it leaves. pdngen's source was not read to confirm this.

The straps are 1.2 um wide, centred between two rails, one pair every 75.6 um
(specification, Floorplan). The grid check, IR drop and DRC pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition
     - Run 05
     - Run 06
   * - Metal5 resource at global route
     - 336,628
     - 323,732 (-3.8%)
   * - Metal5 usage and overflow at global route
     - 14.01%, 0
     - 13.88%, 0
   * - Metal5 signal wire
     - not kept
     - 302,610 um
   * - IR drop VDD / VSS (sign-off, 0.8% share)
     - 0.053% (worst rail)
     - 0.055% / 0.066%

Flow and sign-off correlation
-----------------------------

The routed repair aimed 0.2 ns above its margin in the partition, and the top repaired
to 0.6 ns, both found by trial. The flow's routed timing was compared with sign-off's
slack check on the same endpoints of run 05's final databases (the 20 worst setup and
hold endpoints of sign-off and of each flow variant, ``func``). Four causes were found:

- The flow read the kit's cell Liberty (revision 0.1.4), sign-off the flow platform's
  copy (0.1.3). Pin capacitances differ (``sg13g2_sdfrbpq_1/CLK`` 2.79 fF against a
  range of 2.58 to 2.97 fF), which moved the top's worst setup by up to 0.25 ns.
- The flow extracted with the platform's rules after the platform's RC script, which
  sets every cut to 2 ohm (the technology LEF gives 20 ohm for Via1 to Via4), and did not
  scale capacitance by corner (sign-off: 1.12 at slow, 0.88 at fast).
- ``adjust_rc`` does not compound, so the first fast SPEF came out at 0.786 times the
  extraction.
- The SDC was read before the parasitics, so the port budgets took their reference
  register without wires, and every top port path moved by 0.199 ns.

The flow now reads sign-off's cell Liberty, extracts with the kit's rules and cut
resistances, scales each corner from the extraction, and reads the SPEF before and after
the SDC (``extract_routed`` and ``read_routed`` in the flow's common script). Largest
difference between the flow and sign-off on those endpoints, in ns:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Endpoints
     - Run 05 flow
     - First fix (kit Liberty)
     - Now
   * - Top, setup (slow)
     - 0.437
     - 0.249
     - 0.000
   * - Top, hold (fast)
     - 0.190
     - 0.131
     - 0.002
   * - Partition, setup (slow)
     - 0.154
     - 0.335
     - 0.001
   * - Partition, hold (fast)
     - 0.030
     - 0.041
     - 0.002

Some of the endpoints, slack in ns (top, ``func``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoint
     - Sign-off
     - Run 05 flow
     - Now
   * - ``u_track.u_queue.u_queue.wdata[15]_reg/D`` setup
     - 0.041
     - 0.337
     - 0.041
   * - ``_25694_/GATE`` (clock gate enable) setup
     - 0.420
     - 0.688
     - 0.420
   * - ``reported[5]_reg/D`` setup
     - 0.434
     - 0.678
     - 0.433
   * - ``u_mbist.rdata0_q[14]_reg/D`` setup
     - 0.416
     - 0.413
     - 0.416
   * - ``rpt_tvalid_reg/D`` hold
     - 0.079
     - 0.269
     - 0.077
   * - ``u_track.u_queue.u_queue.g_256x32.u_macro/A_DIN[19]`` hold
     - 0.029
     - 0.018
     - 0.029

The 0.6 ns at the top made up for the old flow being 0.23 to 0.44 ns optimistic at its
worst setup endpoints. The gating check uses the same clock arrival in both (the early,
derated arrival at the gate's clock pin, with reconvergence credit), and the partitions'
root gates have over 4.8 ns of setup slack. The routed repair now aims at the tolerance,
0.05 ns above zero. The partition of run 06 was repaired to that target, and sign-off
measured +0.047 ns at slow.

Flat timing
-----------

Flat timing found -0.143 ns at slow on ``frame_time[0]_reg`` to the report queue's
``wdata[15]_reg``, where sign-off's top passed with +0.041 ns. The flat check read the
kit's cell Liberty, sign-off the platform's. On the same netlists and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - Timing
     - Liberty
     - Setup (slow)
     - Hold (slow)
   * - hierarchical
     - 0.1.3 (sign-off's)
     - +0.0408
     - +0.1072
   * - flat
     - 0.1.3
     - +0.0408
     - +0.1072
   * - hierarchical
     - 0.1.4 (kit's)
     - -0.1427
     - +0.0685
   * - flat
     - 0.1.4
     - -0.1427
     - +0.0685

Flat and hierarchical slack agree to 0.1 ps with either Liberty on top-only endpoints,
so neither the partitions' clock pins nor their views take part. Paths through partition
pins time 0.03 to 0.33 ns worse flat than through run 05's views, all with 0.19 ns or
more of slack left. The flat check now reads sign-off's Liberty, times every partition
pin in every mode, and fails on a crash, a time-out or a missing report. The ten scan
inputs are constrained in ``func`` and ``mbist`` by the ``tck`` budget of 22 ns, and as
crossings into ``clk_core`` by a bound of 30.696 ns (the budget and one core period)
with hold dropped. On run 05's databases the check then passed ``func`` and ``mbist``
and failed ``shift`` hold only (-0.362 ns, sign-off's figure).

Top
---

The top was rebuilt from its floorplan on the partition's run 06 views, with 8 threads.

The die is 3:2. The register margin below partitions 0 and 3 grew from 16 to 22 rows
(83.16 um), which widens the spine's foot, where the stream pins, the input and output
registers and the register port's nets meet. The die is 3,375.36 x 2,249.10 um (aspect
1.501, 7,591,522 um2; goals 7.45 to 7.62 mm2 and 1.495 to 1.505). A first try with 20 rows
gave 2,241.54 um (aspect 1.506), because the partition die is 1,062.18 um high, not the
1,065.96 um of the outline at 54%. The VDD straps on TopMetal2 now run through the tile
centres (run 05 had them 3 um below), so the six taps a rail lie at x = 562.56, 1,687.68
and 2,812.80 um and y = 562.28 and 1,686.88 um, each VSS tap 28.11 um above.

A trial tree on the placed top showed where the 16 slow clock pins of run 05 came from:
a leaf net of ``sg13g2_buf_8`` ran 600 um down the spine to four frame fan-out registers,
and the balance chains of ``sg13g2_buf_2`` drove their registers over up to 286 um.
Each chain now ends in a ``sg13g2_buf_4``, and pins more than 100 um from their leaf
driver get a buffer of their own (228 in run 06). Clock slew on the trial tree with
placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree
     - Slow
     - Typical
     - Pins over 150 ps (slow)
   * - Chains of ``sg13g2_buf_2``, reach 150 um
     - 189 ps
     - 123 ps
     - 17
   * - Chains end in ``sg13g2_buf_4``, reach 100 um
     - 111 ps
     - 72 ps
     - 0

Hold in ``shift`` and ``mbist`` is repaired after the clock tree in a session of each
mode. Run 06's tree:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Hold before
     - Hold buffers
     - Hold after (setup)
   * - ``shift``
     - -0.24 ns, 253 endpoints
     - 253
     - +0.08 ns (+0.56 ns)
   * - ``mbist``
     - -0.11 ns, 67 endpoints
     - 67
     - +0.08 ns (-0.05 ns before the global route's repair)

The first global route had no overflow, but the incremental route after the repair's 87
buffers ended in congestion in the spine's middle (GRT-0116), where the clock gates and
their trees meet (7 um tiles with 22 horizontal tracks and 25 used). The top now keeps
40% of Metal2's and 60% of Metal3's tracks for global routing, against 35% and 50% before
(Metal4 and Metal5 stay at 85%). The setting is read only by the global route, so the
stages before it were kept. Global route then finished with no overflow, setup +0.33 ns
and hold +0.07 ns on global-route parasitics.

Mutants
-------

The partition's mbist run now aborts BIST in the partition engines' checkerboard read
pass, then polls MBIST_STATUS on a slow core clock and fails on any fail bit that reads
1 before done (interface, JTAG TAP). The read-issue survivor sets a stale fail bit
there, so the partition's draw catches 26 of 30 (bar 26). Of the other survivors, one
is equal in effect (the BIST wait count), one is unreachable (``DWELL_K`` is clamped to
12 or more), one needs a faulty macro to show (port A's write enable during BIST) and
one only a 2^32-frame wrap (the fitter's stop flag). The top stays at 23 of 30, each
survivor traced on every output port in every cycle of the ten bench runs (the reasons
are in the open items).

Timing exceptions
-----------------

The top's constraints hold 40 timing exceptions over its three modes. The partition's
hold 7, which are all case analysis. Every bound below is a
``set_max_delay -ignore_clock_latency`` paired with a ``set_false_path -hold`` on the
same paths. The endpoint counts are those that sign-off's timing check recorded for run
05 at the slow corner, except in the rows that the new scan-input constraints change.
The scan inputs are now timed against ``tck`` in ``func`` and ``mbist``, so the
scan-input rows and the rows from ``tck`` to ``clk_core`` were counted again with
OpenSTA on run 05's routed top (``eco.odb``) with the partition's slow timing view and
the current constraints. The same count gives the run 05 figure of every unchanged row.
Case analysis has no endpoint count. An endpoint is counted once under each exception
that reaches it.

.. list-table::
   :header-rows: 1
   :widths: 8 29 10 7 7 8 31

   * - Level
     - Constraint
     - Modes
     - ``func``
     - ``mbist``
     - ``shift``
     - Reason
   * - top
     - ``set_case_analysis 0 test_mode``
     - ``func``, ``mbist``
     - not counted
     - not counted
     -
     - The test clock muxes pass the functional clocks.
   * - top
     - ``set_case_analysis 0 scan_en``
     - ``func``, ``mbist``
     - not counted
     - not counted
     -
     - Scan is off.
   * - top
     - ``set_case_analysis 1 test_mode``
     - ``shift``
     -
     -
     - not counted
     - Shift holds test mode high.
   * - top
     - ``set_case_analysis 1 scan_en``
     - ``shift``
     -
     -
     - not counted
     - Shift holds scan enable high.
   * - top
     - ``set_case_analysis 0 u_part*/evt_kind[1]``
     - all three
     - not counted
     - not counted
     - not counted
     - A partition sends only descriptor and PRI events, so the bit is tied low inside it.
   * - top
     - ``set_case_analysis 1`` on the top macros' ``*_BIST_EN``
     - ``mbist``
     -
     - not counted
     -
     - The BIST engine owns both top macros for the whole run.
   * - top
     - ``set_max_delay 8.696 -from {rst_core_n rst_reg_n trst_n}``
     - ``func``, ``mbist``
     - 11
     - 11
     -
     - Each reset is released through a synchronizer in its own domain, within one core
       period.
   * - top
     - ``set_false_path -hold -from {rst_core_n rst_reg_n trst_n}``
     - ``func``, ``mbist``
     - 11
     - 11
     -
     - The reset ports have no clock.
   * - top
     - ``set_max_delay 8.696 -from {rst_core_n rst_reg_n trst_n}``
     - ``shift``
     -
     -
     - 5,081
     - Each reset is released through a synchronizer on ``tck``, within one core period.
   * - top
     - ``set_false_path -hold -from {rst_core_n rst_reg_n trst_n}``
     - ``shift``
     -
     -
     - 5,081
     - The reset ports have no clock.
   * - top
     - ``set_max_delay 30.696 -from scan_in[*] -to clk_core``
     - ``func``, ``mbist``
     - 9 (22 in run 05)
     - 9 (22 in run 05)
     -
     - A chain's first ``clk_core`` flop takes its scan input as a crossing from ``tck``,
       bounded by the port's 22 ns budget and one core period.
   * - top
     - ``set_false_path -hold -from scan_in[*] -to clk_core``
     - ``func``, ``mbist``
     - 9 (22 in run 05)
     - 9 (22 in run 05)
     -
     - That crossing is never captured while ``scan_en`` is low.
   * - top
     - ``set_max_delay 8.696 -to scan_out[*]``
     - ``func``, ``mbist``
     - 10
     - 10
     -
     - The last flop of a chain drives its output on any clock, bounded by one core period
       in place of a ``tck`` budget.
   * - top
     - ``set_false_path -hold -to scan_out[*]``
     - ``func``, ``mbist``
     - 10
     - 10
     -
     - No functional value passes.
   * - top
     - ``set_max_delay 8.696 -from clk_reg -to clk_core``
     - ``func``, ``mbist``
     - 358
     - 358
     -
     - The bridge's request toggle crosses, and its held address and data settle within
       one core period, ahead of the toggle's synchronizer.
   * - top
     - ``set_false_path -hold -from clk_reg -to clk_core``
     - ``func``, ``mbist``
     - 358
     - 358
     -
     - The clocks have no phase relation.
   * - top
     - ``set_max_delay 8.696 -from clk_core -to clk_reg``
     - ``func``, ``mbist``
     - 36
     - 36
     -
     - The acknowledge toggle and the held read data return.
   * - top
     - ``set_false_path -hold -from clk_core -to clk_reg``
     - ``func``, ``mbist``
     - 36
     - 36
     -
     - The clocks have no phase relation.
   * - top
     - ``set_max_delay 8.696 -from tck -to clk_core``
     - ``func``, ``mbist``
     - 16 (7 in run 05)
     - 16 (7 in run 05)
     -
     - The BIST run and select levels cross through two-flop synchronizers.
   * - top
     - ``set_false_path -hold -from tck -to clk_core``
     - ``func``, ``mbist``
     - 16 (7 in run 05)
     - 16 (7 in run 05)
     -
     - The levels are synchronized, so hold is dropped.
   * - top
     - ``set_max_delay 8.696 -from clk_core -to tck``
     - ``func``, ``mbist``
     - 11
     - 11
     -
     - The BIST done and fail levels return through two-flop synchronizers.
   * - top
     - ``set_false_path -hold -from clk_core -to tck``
     - ``func``, ``mbist``
     - 11
     - 11
     -
     - Status is read only after done.
   * - partition
     - ``set_case_analysis 0 test_mode``
     - ``func``, ``mbist``
     - not counted
     - not counted
     -
     - Test mode is off in operation and while BIST runs.
   * - partition
     - ``set_case_analysis 0 scan_en``
     - ``func``, ``mbist``
     - not counted
     - not counted
     -
     - Scan is off in operation and while BIST runs.
   * - partition
     - ``set_case_analysis 1 test_mode``
     - ``shift``
     -
     -
     - not counted
     - Shift holds test mode high.
   * - partition
     - ``set_case_analysis 1 scan_en``
     - ``shift``
     -
     -
     - not counted
     - Shift holds scan enable high.
   * - partition
     - ``set_case_analysis 1`` on the macros' ``*_BIST_EN``
     - ``mbist``
     -
     - not counted
     -
     - The BIST engine owns both macros for the whole run.
   * - top
     - 40 exceptions, 17 in ``func``, 18 in ``mbist`` and 5 in ``shift``
     -
     - 902
     - 902
     - 10,162
     - 11,966 endpoints in all, against 11,982 in run 05.
   * - partition
     - 7 exceptions, 2 in ``func``, 3 in ``mbist`` and 2 in ``shift``
     -
     -
     -
     -
     - No endpoints, as in run 05.

The eleven reset endpoints in ``func`` and ``mbist`` are the reset pins of the six
synchronizer flops, inputs of four reset gates at which the case analysis on
``test_mode`` ends the path, and one antenna diode on ``rst_reg_n``. Run 05's scan-input
bound reached 22 endpoints, of which twelve were diode pins and one was chain 8's first
flop, which is on ``tck`` and is now timed from ``tck`` to ``tck``.

Four bounds, and with them their hold exceptions, reach further than their comments say.
In ``shift`` the reset bound covers 5,081 endpoints rather than a synchronizer, because
test mode bypasses the reset synchronizers (Specification, Test), so the ports reach
5,069 register reset pins, the four partitions' ``rst_core_n`` pins and eight diode
pins. The bound from ``tck`` to ``clk_core`` matches 16 endpoints against the six
synchronizer first stages of its reason, because it also takes the nine scan-input
endpoints (``dwell_count[18]_reg/SCD`` and ``u_part0`` to ``u_part3`` ``scan_in[0]`` and
``scan_in[1]``) and ``part_frm_data[183]_reg/SCD``, where chain 8 crosses from
``scan_lockup_8_0``. The scan-input endpoints take the 30.696 ns bound, since an
exception from a port outranks one from a clock, and their hold is dropped by either
false path. The bound from ``clk_core`` to ``clk_reg`` also covers
``g_cfg[0].u_cfg_master.wdata[30]_reg/SCD``, where chain 9 crosses from
``scan_lockup_9_0``. Both bridge bounds also carry the bridge's reset crossings, which
the specification lists (Specification, Clocks, resets and modes) but their comment does
not. These are ``u_bridge.u_reg_reset`` from ``u_bist_ctrl.func_hold_n_reg`` and
``u_bridge.u_core_reset`` from ``u_bridge.u_reg_reset.synchronized_reg``, two flops
each.

Two comments in the constraints are narrower than what their exceptions cover. The reset
bound in ``shift`` reaches 5,081 endpoints, because test mode bypasses the reset
synchronizers and the ports reach every register's reset pin directly, while its comment
speaks of a synchronizer on ``tck``. The bridge bounds also carry the bridge's reset
crossings, and two bounds reach a scan stitch behind a lockup latch. The comments are not
yet corrected, since a change to the constraints restarts the top's layout.
