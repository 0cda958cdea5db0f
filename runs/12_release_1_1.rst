Run 12: release 1.1 from one make signoff
=========================================

Run 12 is the build of release 1.1, not yet finished. A clean checkout at commit 2780049,
with an empty build folder and the locked limits beside it, ran::

   make -k -j2 signoff SIGNOFF_FLAGS=--record CI_JOBS=7

at 8 threads a stage, beside run 11's 11d for its first four and a half hours. A session
ends every stop, so the command cannot finish in one: its stages are keyed on the hash of
their inputs and saved in the build folder, and the same command in the same checkout
goes on from the first stage that was not finished. Each resumption is written down here.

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
still to come. The deck on this build's partition GDS, run the same way (``tests/antenna/run.sh``,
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
     - no gate (a scratch stream of the final wiring); the deck on the final GDS is to come
   * - Stricter deck, partition
     - 2 gates at 202.83 and 200.06
     - no gate (``tests/antenna/run.sh`` on this build's GDS, 4 threads, 971 s; the own
       check ``make antenna`` is to run it again)
   * - Partition setup, hold (sign-off)
     - +0.0947 ns, +0.0490 ns
     - +0.0847 ns, +0.0585 ns
   * - Top setup, hold
     - +0.3305 ns, +0.0329 ns in ``shift`` (sign-off)
     - +0.321 ns, +0.077 ns (the flow's last round); +0.06 ns in ``shift`` after its
       session; sign-off's figures below
   * - Slew and load
     - met at both levels (sign-off ``electrical``)
     - met at both levels (sign-off ``electrical``: partition, and top 28 of 28)
   * - Clock slew
     - partition 96.0 ps, top 71.3 ps
     - partition 96.7 ps; top below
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

Still to come
-------------

- The own checks on the final databases (``make signoff-own``: flat timing, physical
  figures, the four-state reset check, the scan shift simulation, memory enables, the
  views check, the stricter deck on each level's GDS, power), in the same checkout.
- The release runs: the partition's first (``signoff run signoff/rdet_part.toml
  --release``), since the top's ``levels`` check reads the partition's last run, then the
  top's into a folder of its own. The partition's normal run was made at commit 2780049;
  its release run is to be made at the release commit.
- The README's statement of release 1.1 and its targets table from this build.
