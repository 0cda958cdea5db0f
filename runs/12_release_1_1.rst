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

Still to come
-------------

- The top's routed repair, GDS and views; the views committed, the
  checkout moved on to that commit, and the command run again to its end: both levels'
  sign-off runs, the views check and the own checks, among them the stricter antenna deck
  on each level's GDS (``make antenna``).
- ``make own-faults`` on that build, and the release runs at both levels.
- The before-and-after table of the top's diodes, the deck's worst gates, setup, hold,
  slew and load, die and utilization.
