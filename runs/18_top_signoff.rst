Run 18: both levels built from an empty folder with the current flow, and signed off
====================================================================================

Run 17's top reached its GDS once, but no sign-off run of it finished, and its build folder
was lost with the machine. This run builds both levels again from committed files, with
the flow of commit d5a19b1, and runs both levels' sign-off and the project's own checks on
the result.

Change
------

Commit d5a19b1 changes comments only, in the top's antenna stage (``flow/antenna_eco.tcl``,
``flow/antenna_modes.tcl``): the router's check after the routed repair, the hold guard of
the mode sessions and the placement check before the fill each named the run that showed
the need for it (run 16's two partition inputs on Metal4, run 16's ``tdi`` path, run 17's
six overlaps), and now state the hazard that the step guards. The stage's key covers both
scripts, so the top's antenna stage and everything after it ran again with this commit's
flow. No command, constraint, limit or RTL changed since run 17 (commit 33d22bd).

Build
-----

Both levels were built in one checkout from an empty build folder, side by side, the
partition at 8 threads (``make part-gds part-abstract``) and the top at 12
(``make top-gds``), with nothing else running until the partition's build ended.

The partition gave run 14's layout once more. Its build took 47 minutes, its abstract is
byte-identical to the committed one, and its final route timed as before::

   route_timing: part func PASS, setup 0.4320 ns, hold 0.0798 ns
   route_timing: part shift PASS, setup 19.5172 ns, hold 0.0798 ns
   route_timing: part mbist PASS, setup 0.4320 ns, hold 0.0798 ns

The top repeated run 17 at every stage:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Run 18 (same as run 17)
   * - Synthesis
     - 16,750 cells without 1,270 buffers; 94.9% of flops behind a gate
   * - Clock tree hold repair, ``func`` and ``shift``
     - 1,072 and 366 hold buffers
   * - Global route
     - 180 diodes, setup +0.55 ns, hold +0.06 ns
   * - Route: router's antenna rounds, then the stricter count
     - 101, 8 and 2 diodes; 56, 9 and 1 diodes
   * - Routed repair
     - 1,681 nets touched; ``shift`` and ``mbist`` met with no repair; last round setup
       +0.337 ns, hold +0.033 ns
   * - Antenna session
     - 2, 30, 11 and 1 diodes
   * - ``shift`` session
     - hold -0.0004 ns, under the 0.02 ns guard: 22 hold buffers, 102 nets; route again
       with 33, 2 and 3 diodes from the router and 10 from the stricter count; 182,024
       fill cells, placement check passed before and after the fill
   * - ``mbist`` and ``func`` sessions
     - hold +0.0686 ns in both, nothing to repair

Its final route timed in every mode::

   route_timing: top func PASS, setup 0.4010 ns, hold 0.0686 ns
   route_timing: top shift PASS, setup 0.4930 ns, hold 0.0611 ns
   route_timing: top mbist PASS, setup 0.4010 ns, hold 0.0686 ns

The GDS was streamed with no orphan cell, 3 hours 30 minutes after the top's build
began: the route took 55 minutes, the routed repair 44 minutes and the antenna stage
1 hour 34 minutes. The picture of the final database (``make top-image
IMAGE_STAGE=final``) is byte-identical to run 17's, so the record shows that one.

.. image:: images/run17_top_final.png
   :width: 480

Run 18's final top (``final.odb``), the same picture as run 17's.

``make views`` wrote both levels' hand-off views; the LEF, Liberty and SDC files committed
under ``views/`` are byte-identical to the ones it wrote, so ``make views-commit`` had
nothing to change.

Sign-off
--------

The partition's sign-off ran first, beside the top's build, as ``make signoff-part
SIGNOFF_FLAGS=--record CI_JOBS=3``; it built the partition's views and ran
``signoff run signoff/rdet_part.toml -j 3 --record``, whose last check ended after 3,434 s
(an hour with the views)::

   PASS  slack        63 of 63 items passed, 706 s
   PASS  drc          3 of 3 items passed, 2812 s
   figures: ... power_mw=16.334 period_ns=8.696 setup_slack_ns=0.43196 hold_slack_ns=0.079775 ...
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdet_part: 30 passed; not applicable: frozen, levels, faults, record

Its 20 figures equal the ones that ``runs/signoff.csv`` held, so that file did not change
for the partition.

When the top's GDS was written, ``make views`` wrote the top's views, and
``signoff run signoff/rdet_top.toml -j 8 --record`` ran on the top, with the partition's
run above in its default folder::

   PASS  slack        60 of 60 items passed, 131 s
   PASS  gatesim      20 of 20 items passed, 594 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  lvs          12 of 12 items passed, 904 s
   PASS  drc          3 of 3 items passed, 4256 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=76.241 period_ns=8.696 setup_slack_ns=0.40101 hold_slack_ns=0.059652 ... die_aspect=1.5008
   SIGNOFF PASS rdet_top: 31 passed; not applicable: frozen, faults, record

Its last check, the DRC deck, ended after 4,256 s; the views and the run took 1 hour 16
minutes together. Its report gives, at the slow corner, setup +0.401 ns in ``func`` and
``mbist`` and +0.494 ns in ``shift``; at the fast corner, hold +0.0686 ns in ``func`` and
``mbist`` and +0.0597 ns in ``shift``; static IR drop 0.324% (3.88 mV); clock slew 77.3
ps; power 76.24 mW at the typical corner. These agree with the final route's timing above
to within a picosecond and a half. The top's figures in ``runs/signoff.csv`` are this
run's; in place of run 16's they raise hold from -0.0018 ns to +0.0597 ns and setup from
+0.376 ns to +0.401 ns.

These are the ``signoff-part`` and ``signoff-top`` steps of ``make signoff`` and the commands
that they run, started one at a time as each level's GDS was written rather than by one
``make -k -j2 signoff``, which would have run the partition's sign-off a second time
after the top's build.

Own checks
----------

The checks of ``make signoff-own`` ran on the final netlists, databases and GDS of this
build, each by the command that the target runs: the partition's physical figures and
antenna deck beside the top's build, the rest beside the top's sign-off run, flat timing
once that run had written its parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``tests/xprop``
     - ``xprop: PASS``, 4,400 frames, 1,332 reads, 603 writes, 12 reports (1,176 s)
   * - ``tests/scan_shift``
     - ``flush: all 10 chains passed``, ``window: all 10 chains passed``; chains of 2,117,
       2,492 and 2,493 flops (231 s)
   * - ``tests/sram_enable``
     - ``sram_enable: 0 failures``
   * - ``scripts/physical_report.tcl``
     - ``physical: PASS`` at both levels; channels 26.46 um, partition utilization 54.4%,
       top utilization 90.8%
   * - ``tests/power``
     - ``POWER PASS``: idle 9.48%, partial load 32.58% of 88.29 mW; 98.81% of flops behind
       a clock gate, flat, 94.8% (top) and 98.3% (partition) behind a gate of their own level
   * - ``make views-check``
     - ``views-check: standalone SDC and Liberty model pass``
   * - ``make antenna-part``, ``make antenna-top`` (stricter deck)
     - ``antenna: no gate above the limit`` at both levels, 0 markers (partition 533 s, top
       1,249 s, 4 threads); the top's 740 diodes listed, 527 joined at their net's lowest
       metal, 209 above it, 4 at no gate
   * - ``scripts/flat_timing.sh``
     - ``flat: PASS, 6 sessions``; setup +0.401 ns (``func``, slow), hold +0.056 ns
       (``shift``, fast)

``make ci`` in a clean checkout of commit d5a19b1, with an empty ``HOME`` and at low
priority beside the top's sign-off run, passed in 16 minutes (``ci: all checks passed``).

What was not run
----------------

``make signoff`` was not run as one command, as said above. No release run (``signoff
--release``) was made. The build was made once; its repeatability rests on run 17's two
builds and on this build giving their figures again.
