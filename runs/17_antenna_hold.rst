Run 17: the top's antenna stage times every mode, and each level's final route is timed
=========================================================================================

Run 16's top failed sign-off on one hold path, which its antenna stage had left untimed::

   FAIL  slack        59 of 60 items passed
           fail hold/shift/fast_1p32V_m40C: -0.001833 ns (at least 0), tdi to u_tap.dr_shift[31]_reg/D; 1 of 11146 endpoints miss

Cause
-----

The antenna stage (``flow/antenna_eco.tcl``) places diodes and routes the whole top again
after the routed repair's last timing round, and it did not time the result. The routed
repair's mode sessions repair a miss only, and run 16's ``shift`` session had found
+0.00 ns and left it, so the new route could push that path below zero. The same gap
stood in the routed repair at both levels: its last rounds time ``func`` alone, and a
round that gives up after the last one left its miss in place without failing.

Fix
---

Two flow changes, with no change to the RTL, the constraints or the limits:

* The top's antenna stage now runs one session a mode after its antenna session
  (``flow/antenna_modes.tcl``: ``shift``, then ``mbist``, then ``func``). Each extracts the
  stage's database at the slow and fast corners and times hold in its mode. Where hold is
  under 0.02 ns, it repairs to the 0.08 ns hold margin, routes again along the guides with
  the antenna rounds, and writes the database.
* Each level's final database is timed once more in every mode at both corners
  (``flow/route_timing.tcl``), and the level's GDS is written only when setup and hold
  are met in all three. ``make route-timing-fault`` shows this failing on 0.5 ns of hold
  uncertainty (``route_timing: part func FAIL, setup 0.4320 ns, hold -0.3702 ns``).

First build
-----------

Both levels were built again from an empty build folder at 8 threads (partition) and 12
threads (top), side by side. The stage scripts up to the routed repair are those of commit
e1c9b77, unchanged since, so their keys are those of the later commits too.

The partition gave run 14's layout again: its abstract is byte-identical to the committed
one, and its final route times as in sign-off::

   route_timing: part func PASS, setup 0.4320 ns, hold 0.0798 ns
   route_timing: part shift PASS, setup 19.5172 ns, hold 0.0798 ns
   route_timing: part mbist PASS, setup 0.4320 ns, hold 0.0798 ns

Its sign-off on this build (``signoff run signoff/rdet_part.toml -j 2``, without
``--record``) passed with run 14's figures::

   PASS  slack        63 of 63 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 5433 s
   SIGNOFF PASS rdet_part: 31 passed; not applicable: frozen, levels, faults

The top repeated run 16 stage by stage up to the end of the antenna session:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 16
     - Run 17
   * - Clock tree hold repair, ``func`` and ``shift``
     - 1,072 and 366 hold buffers
     - 1,072 and 366 hold buffers
   * - Global route
     - 180 diodes, setup +0.55 ns, hold +0.06 ns
     - 180 diodes, setup +0.55 ns, hold +0.06 ns
   * - Route: router's antenna rounds
     - 101, 8, 2 diodes
     - 101, 8, 2 diodes
   * - Routed repair
     - 1,681 nets touched; ``shift`` +0.00 ns, ``mbist`` +0.03 ns
     - 1,681 nets touched; ``shift`` +0.00 ns, ``mbist`` +0.03 ns
   * - Routed repair's last round
     - setup +0.337 ns, hold +0.033 ns
     - setup +0.337 ns, hold +0.033 ns
   * - Antenna session
     - 2, 30, 11 and 1 diodes
     - 2, 30, 11 and 1 diodes

The first ``shift`` session found the path that sign-off had failed, within a picosecond
of sign-off's figure::

   u_tap.dr_shift[31]_reg/D (sg13g2_dfrbpq_1)    2.46    2.46    0.00 (VIOLATED)
   antenna_modes: shift hold -0.0004 ns is under the guard of 0.02 ns, repaired here
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   antenna_modes: 102 nets touched by the repair

It routed again (26, 2 and 0 nets over the router's ratio, then 10 diodes from the
stricter count and 3 more from the router), and then stopped at the placement check
after the fill, without writing its database::

   [INFO DPL-0001] Placed 182024 filler instances.
   [WARNING DPL-0005] Overlap check failed (6).
   [ERROR DPL-0033] detailed placement checks failed.

The session's last diode change was the router's round of 3 diodes, which
``repair_antennas`` legalizes and the flow then moves beside their gates' Metal2 tracks,
after the placer's last legalization. The fill that followed did not see the 3 diodes at
their new sites, which fits the six overlaps; the overlapping cells were not listed, so
this is the cause as far as read.

The mode sessions now run the placement check before the fill as well, and on a failed
check after it they remove the fill, legalize, route again and check again. The stage's
first session, whose script and inputs had not changed, was kept: its progress file was
given the new key by hand, so that the stage went on from the ``shift`` session. That
session repeated the first one's repair and rounds exactly (22 hold buffers; 33, 2, 10
and 3 diodes) and filled the same 182,024 sites, and both checks passed this time. The
placement check reads the cells' sites afresh before the fill, which is the likely
reason. Note that the same order of rounds stands in the routed repair's sessions at both
levels (``flow/eco_modes.tcl``, ``flow/eco_final.tcl``), where the placement check after
the fill would stop the stage on such an overlap rather than pass it.

The ``mbist`` and ``func`` sessions that followed found hold at +0.0686 ns in both and
left the database as it was. The final stage removed the fillers beside the memories, and
the final route's timing passed in every mode::

   route_timing: top func PASS, setup 0.4010 ns, hold 0.0686 ns
   route_timing: top shift PASS, setup 0.4930 ns, hold 0.0611 ns
   route_timing: top mbist PASS, setup 0.4010 ns, hold 0.0686 ns

The GDS was streamed with no orphan cell. The route took 1 hour 9 minutes, the routed
repair 23 minutes, the antenna session 40 minutes and each ``shift`` session about 40
minutes; from synthesis to the GDS, the stop between the two ``shift`` sessions included,
the top took 4 hours.

.. image:: images/run17_top_final.png
   :width: 480

Run 17's final top (``final.odb``).

Own checks on the final top
---------------------------

These ran on the final netlists of the first build's partition and top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``tests/xprop``
     - ``xprop: PASS``, 4,400 frames, 1,332 reads, 603 writes, 12 reports (950 s)
   * - ``tests/scan_shift``
     - ``flush: all 10 chains passed``, ``window: all 10 chains passed``; chains of 2,117,
       2,492 and 2,493 flops (203 s)
   * - ``tests/sram_enable``
     - ``sram_enable: 0 failures``
   * - ``scripts/physical_report.tcl``
     - ``physical: PASS`` at both levels; channels 26.46 um, partition utilization 54.4%,
       top utilization 90.8%
   * - ``tests/power``
     - ``POWER PASS``: idle 9.48%, partial load 32.58% of 88.29 mW; 98.81% of flops behind
       a clock gate, flat, 94.8% (top) and 98.3% (partition) behind a gate of their own level
   * - ``make views``, ``make views-check``
     - ``views-check: standalone SDC and Liberty model pass``; the top's views were
       copied to ``views/rdet_top``
   * - ``make antenna-top`` (stricter deck)
     - did not finish: the machine stopped while it ran
   * - ``scripts/flat_timing.sh``
     - ``flat: PASS, 6 sessions``; setup +0.401 ns, hold +0.056 ns (``shift``, fast)

Sign-off of the first build
---------------------------

``signoff run signoff/rdet_top.toml -j 8 --record`` on the first build, with the
partition's sign-off run above, was stopped with the machine before its ``drc`` check
ended, and the build folder, the run's folder and its log were lost with it. Up to the
stop it had printed a pass for each check that had ended, among them ``slack`` with 60 of
60 items, and ``lvs``, ``ir``, ``routing``, ``rebuilt``, ``mutants``, ``rtl``,
``coverage``, ``electrical``, ``corners`` and ``crossings``; ``drc`` and ``gatesim`` had
not ended. These lines are not the figures of a finished run, and nothing in this record
or the README rests on them as sign-off.

Flat timing and sign-off at the ports
-------------------------------------

In run 16 flat timing gave +0.026 ns in ``shift`` at the fast corner where sign-off gave
-0.0018 ns on the ``tdi`` path. The input delay counts from the mean clock arrival at the
registers, taken at the register nearest that mean, and the two choose different ones.
On run 17's final netlists, in ``shift`` at the fast corner, sign-off takes
``u_track.u_confidence.report_bin[24]_reg`` at 1.9721 ns, while flat timing, which sees
the partitions' registers as well, takes ``u_part2/u_detect.g_engine[0].u_engine.partial_re[2]_reg``
at 2.0019 ns::

   0.0015    2.0019 ^ u_part2/u_detect.g_engine[0].u_engine.partial_re[2]_reg/CLK (sg13g2_sdfrbpq_1)
   0.0000    2.0019 v input external delay

Flat timing therefore reads hold from an input port about 0.03 ns better than sign-off,
which covers the difference seen in run 16. Its port figures are a weaker check than
sign-off's, and its hold at the ports is not used as evidence here.

Second build
------------

Both levels were built once more from an empty build folder at commit f459b38, whose flow
is that of fee637d, side by side at the same thread counts (8 and 12) and with no step by
hand, on a machine that took longer for each stage than the first build's.

The partition gave the first build's results again: its abstract is byte-identical to the
committed one, and its final route timed as before::

   route_timing: part func PASS, setup 0.4320 ns, hold 0.0798 ns
   route_timing: part shift PASS, setup 19.5172 ns, hold 0.0798 ns
   route_timing: part mbist PASS, setup 0.4320 ns, hold 0.0798 ns

Its sign-off (``make signoff-part CI_JOBS=2``, without ``--record``)::

   PASS  slack        63 of 63 items passed, 2998 s
   PASS  drc          3 of 3 items passed, 10082 s
   figures: ... power_mw=16.334 period_ns=8.696 setup_slack_ns=0.43196 hold_slack_ns=0.079775 ...
   SIGNOFF PASS rdet_part: 31 passed; not applicable: frozen, levels, faults

Its IR drop (0.070%) and clock slew (101.3 ps) equal run 14's.

The top repeated the first build's figures at each stage that ended: 1,072 and 366 hold
buffers at the clock tree, 180 diodes at global route with setup +0.55 ns and hold
+0.06 ns, the router's rounds of 101, 8 and 2 diodes, and in the routed repair 1,681 nets
touched, ``shift`` at +0.00 ns and ``mbist`` at +0.03 ns, and a last round at setup
+0.337 ns and hold +0.033 ns. The route took 2 hours 18 minutes and the routed repair 1 hour
34 minutes, while the partition's build and sign-off and, for its first hour, ``make ci``
ran beside it.
The antenna stage's antenna session then added 2, 30, 11 and 1 diodes, as in the first
build. The second build had not gone past that session when this record was written:
its top has no GDS, and no sign-off run of it was started.

``make ci`` in a clean checkout of commit f459b38, with an empty ``HOME`` and at low
priority beside these builds, passed (``ci: all checks passed``).

What was not run
----------------

No sign-off run of run 17's top finished, on either build, so the top of the current flow
is not signed off; the stricter antenna deck on the first build's top did not finish
either. The first build's machine stopped before the top's sign-off ended, the build
folder does not outlast the machine, and the second build's top had not reached its GDS
when this record was written. No release run was made. The first build's first ``shift``
session, which stopped on the placement check, was not run again with the old script, so
the overlapping cells were never listed.
