Run 12: release 1.1 from one make signoff
=========================================

Run 12 is the first build of release 1.1. A clean checkout at commit 2780049,
with an empty build folder and the locked limits beside it, ran::

   make -k -j2 signoff SIGNOFF_FLAGS=--record CI_JOBS=7

at 8 threads a stage, beside run 11's 11d for its first four and a half hours. A session
ends every stop, so the command cannot finish in one: its stages are keyed on the hash of
their inputs and saved in the build folder, and the same command in the same checkout
goes on from the first stage that was not finished. Each resumption is written down here.
The build reached the partition's release run and every sign-off figure at both levels;
the top's release run and the power-ratio check were stopped by the end of its third
session, and the machine was replaced before the next, with the build folder, so the
release is built again from a clean checkout in :doc:`13_release_1_1_rebuild`.

Release 1.1 differs from release 1.0 only in the flow's antenna work and the views that
follow from it (Run 11); the RTL, the bench, the constraints and the outline are
release 1.0's. The top's committed views are still release 1.0's at commit 2780049, so
they are to be written from this build's top and committed, and the checkout moved on to
that commit, before the top's sign-off run, whose ``rebuilt`` check compares them.

First session
-------------

The partition took 2 hours 47 minutes from synthesis to GDS, beside 11d's detailed
route. Its databases equal run 11's 11c partition, whose views are committed: the route
and routed-repair databases are byte-identical, the routed repair took the same three
rounds::

   eco_final: round 1: 12 slew and load violations, setup -0.004 ns, hold 0.057 ns
   eco_final: round 2: 3 slew and load violations, setup 0.104 ns, hold 0.057 ns
   eco_final: round 3: 0 slew and load violations, setup 0.085 ns, hold 0.058 ns

and its LEF and Liberty views are byte-identical to the committed ones.

The partition's sign-off run, with the locked limits beside the checkout, passed in 96
minutes beside the top's flow, DRC being the last check to end::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 162 s
   ...
   PASS  drc          3 of 3 items passed, 5782 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rdet_part: 30 passed; not applicable: frozen, levels, faults, record

with cell area 555,513 um2, power 17.041 mW, setup +0.0847 ns and hold +0.0585 ns, the
figures of 11c's sign-off run. ``--record`` wrote them into the checkout's
``runs/signoff.csv``, which is committed with the release's record.

The top's stages from synthesis to global routing took 45 minutes, and their databases
are byte-identical to 11d's (floorplan, placement, clock tree, global route: 218 diodes
of its own, 184 of the repair, setup +0.42 ns, hold +0.06 ns). Its route stage took 2
hours 35 minutes, and its database is byte-identical to 11d's (554 diodes: 218 of its
own, 278 of the router's repair, 58 of the stricter count). Its routed repair was
running at the end of the session.

Second session
--------------

The same command in the same checkout and build folder went on at the top's routed
repair; every stage key before it was unchanged. The repair's first session, which 11d's
record describes, ran again from the route and gave 11d's figures: 126 repair buffers and
48 hold buffers, 1,650 nets routed again, 36 nets and 42 diodes in the router's antenna
repair, then the stricter count's 10 gates, 1 and 1 (``hold12243/A`` on ``frm_tdata[20]``
at 201.91, 233.07 and 232.27 on Metal3). The ``shift`` session (``flow/eco_modes.tcl``)
then inserted 67 hold buffers and routed 458 nets again; the router's check found 40 nets
(45 diodes), then 1 (1 diode); the stricter count found 13 gates at 180 or more, then 3,
then none::

   strict_antenna_repair: diode strict_diode_654 on net11259 for u_part2/frm_data[47] at 246.12 on Metal4
   strict_antenna_repair: diode strict_diode_655 on frm_tdata[109] for hold12347/A at 199.01 on Metal4
   ...
   strict_antenna_repair: diode strict_diode_667 on frm_tdata[105] for hold12236/A at 222.29 on Metal3
   strict_antenna_repair: diode strict_diode_668 on frm_tdata[118] for hold12219/A at 187.68 on Metal3
   strict_antenna_repair: diode strict_diode_669 on net10826 for u_track.close_time\[2\]_reg/D at 185.38 on Metal4
   lef_antennas: 57115 gates, 0 at a ratio of 180 or more

Each mode session took about two hours at 8 threads, most of it in the detailed router's
passes after each antenna repair, so the routed repair as a whole (the first session, two
mode sessions and up to four last rounds) runs longer than what a working session leaves
after the top's route. Make ran the stage as one recipe and deleted its database when
stopped, so a stop inside it would have started the stage again from the route. The flow
now runs a stage's sessions in ``flow/stage.sh``, which writes each finished session to
the stage's progress file, headed by the stage key, and goes on from the first unfinished
one when make runs again with the same key (commit ddefb14; the stage keys are
unchanged, since the Makefile is not among a stage's inputs). The checkout was moved on to
that commit between the ``shift`` and ``mbist`` sessions: the make running the old recipe
was stopped a few seconds into the ``mbist`` session, before that session had written
anything, and the stage's progress file was written once by hand with the two sessions
that the logs show finished (``eco``, ``mode_shift``), its database being the one that the
``shift`` session wrote. The same make command then went on with the ``mbist`` session.

The ``mbist`` session found hold met and repaired nothing, and the last repair's first
round found nothing to repair and ended the stage::

   eco_modes: mbist hold is met, nothing to repair
   eco_final: round 1: 0 slew and load violations, setup 0.321 ns, hold 0.077 ns
   eco_final: done, slew, load and timing are met
   final: 692 fillers removed beside 2 memories

The routed repair took 4 hours 23 minutes at 8 threads from the route to the end of its
last round, four minutes of it between the two makes, almost all of the rest in the first
session (2 hours 12 minutes to its database) and the ``shift`` session (1 hour 55 minutes). The top's
GDS and views followed in 20 minutes. The final top holds 670 diodes: 218 of
``flow/block_antennas.tcl`` beside the partitions' inputs and outputs, 366 of the
router's repair and 86 of the stricter count (``openroad`` on ``final.odb``, cells of the
kit's antenna master by name prefix). Its LEF states ``ANTENNAGATEAREA`` on 1,354 pin
layers, where release 1.0's had none.

.. image:: images/run12_top_final.png
   :width: 480

The final top (``final.odb``, ``flow/image.tcl``).

The global router's incremental runs in the routed repair wrote three congestion reports
into the checkout's root, named after object handles (``_60899563af550000_p_odb__dbNet``
and two more); they were moved into the build folder and are not part of the release.

``make views-commit`` in the release checkout changed the top's views only (the
partition's equal the committed ones), and they were committed as ad1872b; the checkout
was moved on to it. The top's sign-off run then began from the same make command's target
for it, with the partition's run of the first session standing, since the partition's
GDS, RTL and views are the same at ad1872b and the top's ``levels`` check reads that run::

   make -k signoff-top -o signoff-part SIGNOFF_FLAGS=--record CI_JOBS=11

at 11 jobs, beside a 4-thread run of the stricter deck (below). Its checks up to the
layout decks passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 183 s
   PASS  electrical   28 of 28 items passed, 230 s
   PASS  slack        60 of 60 items passed, 234 s
   PASS  clocks       27 of 27 items passed, 605 s
   PASS  routing      6 of 6 items passed, 641 s
   PASS  gatesim      20 of 20 items passed, 802 s
   PASS  power        5 of 5 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1687 s
   PASS  rtl          6 of 6 items passed, 1807 s

and then ``lvs`` (12 of 12, 1946 s) and ``mutants`` (2 of 2, 1984 s). The layout decks
(``drc``: six decks and the tiled run, on the top's GDS with the partitions merged) were
still running at the end of the session, which stopped the run, so the top has no verdict
and no figures from it yet, and ``--record`` wrote nothing for the top. Its run is to be
made again.

The stricter deck ran on a scratch stream of the top's DEF written by the ``shift``
session (the flow's own streaming commands, ``flow/gds.sh``, into a scratch folder, with
the partitions' GDS merged in). The later sessions changed no wire: the ``mbist`` session
and the last round repaired nothing, and the final stage removes fillers only. The deck
marked nothing::

   antenna: /var/cache/dbg/s20/shift.gds (rdet_top), stricter deck, 4 threads
   antenna: deck ran in 2185 s
   antenna: 0 markers at 0 gates
   antenna: no gate above the limit

against run 09's five gates at 200.1 to 202.8 and 11c's route stage's three at 203.08 to
211.11. The deck on the final GDS itself is one of the own checks (``make antenna``),
which the third session ran (below). The deck on this build's partition GDS, run the same way (``tests/antenna/run.sh``,
4 threads) beside the top's sign-off run, marked nothing either (971 s).

Before and after
----------------

Release 1.0's figures are those of run 10 (its sign-off runs) and run 09 (its stricter
deck); release 1.1's are this build's so far. Release 1.0's final top database was not
kept, so its diodes are given at global route, before detailed routing, as its record has
them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0
     - Release 1.1 build (run 12)
   * - Top diodes at global route
     - 886 beside the partitions' pins (``flow/block_antennas.tcl``), 135 of the repair:
       1,021
     - 218 beside the partitions' pins, where the abstracts' figures need them, 184 of the
       repair: 402
   * - Top diodes, final
     - not kept
     - 670: 218 beside the partitions' pins, 366 of the router's repair, 86 of the
       stricter count
   * - Stricter deck, top with the partitions merged
     - 5 gates at 200.1 to 202.8 (run 09)
     - no gate: a scratch stream of the final wiring, and ``make antenna`` on the final
       GDS (0 markers, 1,743 s at 3 threads)
   * - Stricter deck, partition
     - 2 gates at 202.83 and 200.06
     - no gate (``tests/antenna/run.sh`` on this build's GDS, 4 threads, 971 s, and
       ``make antenna``, 0 markers, 729 s at 3 threads)
   * - Partition setup, hold (sign-off)
     - +0.0947 ns, +0.0490 ns
     - +0.0847 ns, +0.0585 ns
   * - Top setup, hold
     - +0.3305 ns, +0.0329 ns in ``shift`` (sign-off)
     - +0.3194 ns, +0.0550 ns in ``shift`` and +0.0773 ns in ``func`` and ``mbist``
       (sign-off, the ``--record`` run of the third session)
   * - Slew and load
     - met at both levels (sign-off ``electrical``)
     - met at both levels (sign-off ``electrical``: partition, and top 28 of 28)
   * - Clock slew
     - partition 96.0 ps, top 71.3 ps
     - partition 96.7 ps, top 85.1 ps
   * - Die, utilization
     - 3,375.36 x 2,249.10 um (7.59 mm2); partition 54.3%
     - the same outline; partition 54.3%

``make own-faults`` ran on this build in the second session, at commit 2780049, beside the
routed repair: each of its commands failed on its planted fault, as it must, and the
target passed::

   antenna: 14 markers at 2 gates
   antenna-fault: the stricter deck marks the planted gate
   xprop: FAIL, 16 errors
   == check failed as expected
   sram_enable: 6 failures
   == check failed on the fault, as it must
   sram_enable: 4 failures
   == check failed on the fault, as it must
   flat: every session failed setup on the bad input, as it must
   physical: channel u_part0 to u_part1 failed on the bad input, as it must
   == the run failed on the fault as expected (window: ...)
   == the run failed on the fault as expected (flush: ...)
   == the run failed on the fault as expected (trace: ...)
   check-floorplan-fault: the check failed on the bad input, as it must

Its inputs are the two levels' placed databases, which no later stage changes.

Third session
-------------

The build folder and the checkout were those of the second session. The checkout was
moved on to acdd21e (run record only), and the partition's figures of its first-session
run were committed (0fa874e), so that each release run compares its figures with the
committed record. No stage of the flow ran again: the own checks and sign-off runs below
read the databases, GDS and views that the first two sessions wrote.

The top's sign-off run of the second session, which had stopped in DRC, was not made
again in one piece. Its figures were recorded from a run of every check that gives one
(``signoff run signoff/rdet_top.toml --record --only`` with design, bench, coverage,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, timing, rebuilt, goals and lock; 27 passed, 853 s at 7 jobs), and the
whole set of checks, DRC included, was left to the top's release run. That run began
beside the partition's release run, and it read the partition's power while the
partition's run had emptied its folder, so its power check counted each partition at
nothing (11.33 mW for the top, with the note that the partition's power was only what its
Liberty states). The power and IR checks were run again with ``--record --only power,ir``
in a folder of their own once the partition's release run had ended, and counted each
partition at the 17.04 mW of that run: 79.50 mW, where release 1.0 had 79.46 mW. That
figure replaced the first in ``runs/signoff.csv``; every other figure is the first run's.

The partition's release run (``signoff run signoff/rdet_part.toml --release -j 7``, 41
minutes) passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   ...
   PASS  drc          3 of 3 items passed, 1045 s
   PASS  lvs          3 of 3 items passed, 1058 s
   PASS  gatesim      20 of 20 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1361 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rdet_part: 31 passed; not applicable: frozen, levels, faults

The top's release run followed it, into a folder of its own (``signoff run
signoff/rdet_top.toml --release -j 13 --out build/signoff-release/rdet_top``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   ...
   PASS  power        5 of 5 items passed, 892 s

and had passed every check up to the routing and power checks when the session ended,
with ``drc``, ``lvs``, ``mutants``, ``ir`` and ``rtl`` still running. The end of the
session stopped it, so it has no verdict; its passed checks are not counted here.

Sign-off figures
~~~~~~~~~~~~~~~~

.. list-table:: Sign-off figures, run 12 (slow corner for setup, fast for hold)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rdet_part``
     - ``rdet_top``
     - Limit
   * - Setup, ``func`` and ``mbist``
     - +0.0847 ns
     - +0.3194 ns (``rpt_tready`` to ``queue_words[8]_reg/D``)
     - 0
   * - Setup, ``shift``
     - +20.846 ns
     - +0.858 ns (``tdo``)
     - 0
   * - Hold, fast, worst mode
     - +0.0585 ns
     - +0.0550 ns (``shift``, ``access_rdata[30]_reg`` to ``reg_rdata[30]_reg``);
       +0.0773 ns in ``func`` and ``mbist``
     - 0
   * - Clock slew
     - 96.7 ps
     - 85.1 ps
     - 150 ps
   * - Port register skew, worst
     - 0.175 ns (``tck``, ``shift``), 0.166 ns (``clk_core``)
     - 0.240 ns (``clk_core``), 0.552 ns (``clk_reg``), 0.580 ns (``tck``, ``shift``)
     - 0.5 ns (``clk_core``), 1.2 ns (``clk_reg``), 1.5 ns (``tck``)
   * - IR drop, worst rail
     - 0.058% (``VSS``)
     - 0.179% (``VDD``), 0.122% (``VSS``)
     - 0.8% a level
   * - Power, ``workload``, typical corner
     - 17.04 mW
     - 79.50 mW, each partition at 17.04 mW
     -
   * - Cell area, wire
     - 555,513 um2
     - 615,804 um2, 2,414,818 um of wire, 219,860 vias
     -
   * - Timed endpoints, exceptions
     - 40,506, 7 exceptions
     - 49,026, 40 exceptions over 11,954 endpoints
     -

The figures are those of the partition's release run and of the top's ``--record`` run
and its power and IR run. The top's layout decks (``drc``) have no verdict in run 12: the
second session's run and the third session's release run were both stopped in them.

Own checks
~~~~~~~~~~

The own checks of ``make signoff-own`` ran in the same checkout, each by its own command
as that target runs it, so that they could run beside the sign-off runs: the physical
figures, the four-state reset check, the scan shift simulation, the memory enables and
power at once; ``make antenna views-check`` beside them; flat timing once the partition's
release run had ended, since it reads the partition's and the top's sign-off netlists and
parasitics in their run folders (the top's from the ``--record`` run above; the top's
release run wrote to a folder of its own).

.. list-table:: Own checks, run 12
   :header-rows: 1
   :widths: 26 50 12

   * - Check
     - Result
     - Verdict
   * - Flat timing (``scripts/flat_timing.sh``), 3 modes at slow and fast
     - setup +0.085 ns (``func`` and ``mbist``, slow), +0.885 ns (``shift``); hold
       +0.058 ns (``func`` and ``mbist``, fast), +0.055 ns (``shift``); no unconstrained
       endpoint; six sessions of 100 to 112 s
     - pass
   * - Physical figures (``scripts/physical_report.tcl``)
     - partition utilization 54.3%, channels between partitions 26.46 um
     - pass
   * - Four-state reset check (``tests/xprop``), final netlists
     - no control output unknown after reset, 4,400 frames, 1,614 s
     - pass
   * - Scan shift (``tests/scan_shift``), final netlists
     - all 10 chains flushed (2,151 to 2,496 flops), two-state and four-state
     - pass
   * - Memory enables (``tests/sram_enable``)
     - 14 memory ports in ``workload``, ``partial``, ``idle`` and ``mbist``, no enable
       cycle without a request in 1,446,061 enable cycles
     - pass
   * - Hand-off views (``make views-check``)
     - standalone SDC give the working constraints' port slacks in every mode and corner
       (223 partition and 434 top ports, 0.000 ps apart), and the top's Liberty model agrees
       with the routed top at each corner (1,624 arcs within 0.020 ns or 2%)
     - pass
   * - Stricter antenna deck (``make antenna``), final GDS
     - partition: 0 markers (729 s at 3 threads); top with the partitions merged: 0
       markers (1,743 s at 3 threads); 56 and 670 diodes listed, none joining no gate
     - pass
   * - Power ratios and clock gating (``tests/power``), final netlists
     - the gate-level simulations of ``workload``, ``partial`` and ``idle`` were running
       when the session ended, which stopped them
     - no verdict
