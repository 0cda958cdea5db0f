Run 08: a repeatable build, the partition's routed setup and the memory-pin antenna
=================================================================================

Run 07's second build from a clean checkout did not repeat the first, its partition
missed setup by 0.0045 ns at one endpoint, and the top kept one antenna violation on a
memory input. Run 08 fixed the first two causes and changed the flow for the third. Each
build below started from an empty build folder in a clean checkout. The partition gives
SIGNOFF PASS. The top stopped at global route with congestion in the spine and was not
signed off in this run.

Repeatable database
-------------------

The first database that differed between run 07's two builds was the partition's scan
stage. ``flow/scan.tcl`` removed the tie cells that no longer drove anything in the order
of ``lsort -unique`` over their database handles, and a handle's text is its address in
memory, so the order, and with it the instance numbering of every later stage, changed
from run to run. The ties are now collected by instance name and removed in name order.

Two clean checkouts of commit 95ae92d in different folders then gave byte-identical
partition databases at every stage compared: floorplan, scan, grid, global placement,
placement, clock tree and global route (``cmp`` of each ``.odb``), and the second
checkout's detailed route, built later from the same stage inputs, equalled the first's
too. The routed repairs were not built twice.

Partition setup
---------------

The partition's worst path runs from a tap register of one filter engine to a partial
sum register of another, 8.06 ns of logic in an 8.696 ns period. In run 07's clean build
the routed repair stopped short of its 0.05 ns margin::

   0* | ... |   -0.327 | ... | u_detect.g_engine\[4\].u_engine.partial_re\[11\]_reg/D
  16* | ... |    0.012 | ... | u_detect.g_engine\[4\].u_engine.partial_re\[11\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

and sign-off read -0.0045 ns on that endpoint. Two causes were found in the path. Its
first cell, ``tap_q[24]_reg`` (``sg13g2_sdfrbpq_1``), drove 121 fF at a 0.80 ns
clock-to-output, and the flow could not size it, because every scan flop was on the
don't-use list of the stages after scan insertion. And the resizer's first call ends once
a pass makes no progress, although a second call, started afresh with sizing, pin swaps,
buffering and cloning, still finds moves: on run 07's routed partition it went from
+0.012 to +0.115 ns with one more resized cell.

The scan flops in use (``sg13g2_sdfrbpq_1`` and ``_2``) are now left free after scan
insertion, and ``repair_setup`` in ``flow/common.tcl`` makes the second call where the
first stops short of the margin, in the stages that the settings name (the partition's
clock tree, global route and routed repair, and the top's routed repair).

The first build of run 08 (commit 95ae92d) then repaired the routed partition to
+0.063 ns, and sign-off read -0.068 ns on another partial sum register of the same kind.
The flow's own timing of the final wires read -0.07 ns on the same database, so the two
timers agree. The loss came from the new route: after its repair the routed repair
removes every wire and routes the whole design again, and that route was not timed. The
worst path moved by 0.13 ns in that route, against 0.009 ns in run 06 and 0.017 ns in
run 07's clean build. The routed repair now aims 0.20 ns above zero (the tolerance of
0.05 ns and 0.15 ns for the new route), and the last routed repair times the final wires
and repairs setup again, with another route, where it lies within the tolerance of zero.

The later builds reached +0.221 ns in the routed repair and +0.119 ns on its new route,
timed in a fresh session. The last routed repair then fixed three slew and load pins and
routed the design again, in rounds of the same session, each timed by a new extraction of
that session. These read -0.347, -0.184 and -0.070 ns, and the repair added buffers and
sizes for them. A fresh session that extracted the final database read +0.39 ns on the
same endpoint, and sign-off read +0.3948 ns::

   flow, third round, same session  u_detect.g_engine[1].u_engine.partial_im[8]_reg/D  -0.07
   flow, fresh session              u_detect.g_engine[1].u_engine.partial_im[8]_reg/D   0.39
   sign-off                         data arrival 9.7675, required 10.1623, slack 0.3948

A second extraction in one session therefore reads a new route up to 0.53 ns slow, and
the rounds' figures were wrong, not the routes. The earlier finding that the flow's
timing after a route in the same session was unreliable (run 07) probably has the same
cause, though that was not checked. The
last routed repair now makes one round a session, and make runs the next session, which
extracts afresh, for up to three rounds and a last timing.


.. list-table:: Partition setup, slow corner, ``func`` (ns)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Run 06
     - Run 07, clean checkout
     - Run 08, 95ae92d
     - Run 08, fdce689
     - Run 08, 5a1e1ea
   * - Global route, after repair
     - +0.06
     - 0.00
     - +0.06 (second call from +0.016)
     - same database
     - same database
   * - Routed, before repair
     - -0.33
     - -0.38
     - -0.18
     - -0.18
     - -0.18
   * - Routed repair, its own timing
     - +0.056
     - +0.012 (stopped)
     - +0.063
     - +0.221
     - +0.221
   * - After the repair's new route, fresh session
     - not timed
     - not timed
     - -0.07
     - +0.119
     - +0.119
   * - Last routed repair
     - none
     - none
     - none
     - three rounds in one session
     - one round (three slew and load pins), then +0.095 in the next session
   * - Sign-off
     - +0.047
     - -0.0045
     - -0.068
     - +0.3948 (SIGNOFF PASS)
     - +0.0947 (SIGNOFF PASS)

Note that a net that a routed repair creates or changes has no parasitics for the rest of
that repair (``EST-0027``: no estimated parasitics, using wire load models), so the repair
times it with no wire. The 0.20 ns margin and the rounds absorb this, and it is open.

Antenna on a memory input
-------------------------

The top's open antenna violation was on ``net14753`` into the report queue's
``A_DIN[31]``: a 243 um Metal2 wire from a buffer up to the pin, ratio 246.97 against
200. Each of the last repair's ten antenna rounds inserted a diode, and none helped. The
net's wires showed why::

   PATH Metal2 1893120 1713600 1893120 1890420
   PATH Metal3 1893120 1890420 1916640 1890420
   PATH Metal1 1916640 1895040 VIA(Metal2)

The memory's halo is a placement blockage 20 um wide, so every diode was legalized just
outside it, at x = 1916 um, 23 um east of the pin, and the router joined the diodes to
the net on Metal3. The Metal2 wire into the pin was never joined to a diode on its own
layer. The routed repair now removes the blockages before its antenna rounds. On run
07's routed top with the blockages removed, one round placed the new diode at
(1892.64, 1886.22) um, directly under the pin and on the wire's track.

The top was not routed in run 08 (see Top below), so the change has not yet been seen on
a routed top, and ``rdet_top:antenna:nets`` stays listed.

Liberty model of the top
------------------------

The model check's 0.12 ns miss on the report outputs came from the output nets' own
load, which write_timing_model states as pin capacitance rather than in the output
tables. The views now fold that load into the tables (see Run 07, Liberty model of the
top), and the check passes at all three corners on run 07's top.

Mutants
-------

The top's bench now catches 24 of the 30 mutants (bar 26): core resets in each core
cycle of a partition read on a 1000 ns core clock catch the configuration master's
request that a core reset left high. The six survivors and the reason that no port shows
them are in the verification page (Mutants) and in ``signoff/pending``.

Top
---

The top of run 08, built on the partition views of commit fdce689, stopped at global
route. The first global route had no overflow, and after the repair of slew and load (53
buffers, 112 resized cells) the incremental route ended with ``GRT-0116`` (global routing
finished with congestion). The congestion report lists 76 cells of vertical overflow, 1
to 4 tracks each, in the spine between x = 1,649 and 1,750 um and y = 799 and 1,044 um,
on nets of the confidence accumulators, the event merger and their gated clocks. In this
build the placement repairs had sized 500 of the top's scan flops to
``sg13g2_sdfrbpq_2`` (none in run 07), while its standard-cell area at the clock tree was
lower (603,078 um2 against 610,811 um2). The cause was not found in this run.

The top built again with the flow of 5a1e1ea, on that build's partition views, passed
global route with no overflow after every repair (setup +0.51 ns and hold +0.08 ns on
global-route estimates, against the top's 0.6 ns pre-route margin) and was in detailed
routing when this was written. No top sign-off was run in run 08.

Partition sign-off
------------------

The partition built with the flow of commit fdce689 was signed off at commit 55fedac,
whose only change is its committed views, from the clean checkout's build folder
(``make signoff-part SIGNOFF_FLAGS=--record``)::

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS rdet_part: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Partition, run 08 sign-off (fdce689 flow, 55fedac)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 08
     - Limit
   * - Setup, slow, every mode
     - +0.3948 ns
     - 0
   * - Hold, fast, every mode
     - +0.0462 ns
     - 0
   * - Clock slew
     - 97.3 ps
     - 150 ps
   * - IR drop, VDD and VSS
     - 0.048% and 0.058%
     - 0.8% (partition's share)
   * - DRC, LVS
     - 0 markers (862 rules), 11 of 11
     - none
   * - Cell area
     - 556,077 um2
     -

The partition built with the flow of commit 5a1e1ea, the last routed repair in sessions
of their own, was signed off at commit 9a4db0c in the same way (setup +0.0947 ns against
+0.095 ns in the flow's last session, hold +0.0490 ns, clock slew 96.0 ps, IR drop 0.048%
and 0.058%, DRC 0 markers, LVS 11 of 11, cell area 555,288 um2)::

   PASS  drc          3 of 3 items passed, 2666 s
   SIGNOFF PASS rdet_part: 30 passed; not applicable: frozen, levels, faults, record

Its stages before the routed repair were built at earlier commits in that checkout, from
stage inputs equal to those of 5a1e1ea, which make's content keys confirmed.

What was not run: the top of this flow (it stopped at global route), the project's own
checks on run 08 (they need the top), and the release runs.

