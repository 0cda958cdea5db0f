Run 07: routed repair in every mode and a build from a clean checkout
=====================================================================

Run 06's top was routed and streamed to GDS, and a sign-off run of its timing and layout
checks (``--only timing,layout``, no DRC or LVS) gave three kinds of miss: hold in
``shift``, slew and load on nets that the routed repair had split, and setup of +0.001 ns
on one of those nets. The clock trees and the top's outline passed. The fixes below went
into run 07, which built both levels from an empty build folder in a clean checkout.

Run 06 top, sign-off's timing and layout checks
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 06 top
     - Limit
   * - Setup, slow, every mode
     - +0.001 ns
     - 0
   * - Hold, fast, ``func`` and ``mbist``
     - +0.049 ns
     - 0
   * - Hold, ``shift``, typical and fast
     - -0.029 and -0.054 ns, 8 endpoints
     - 0
   * - Clock slew
     - 62.6 ps (run 05: 184 ps)
     - 150 ps
   * - Slew, slow
     - 2.58 ns at 10 pins
     - 2.507 ns
   * - Load, slow
     - 414 fF at 3 buffers
     - 300 fF
   * - IR drop, six taps a rail
     - 0.309%
     - 0.8% (top's share)

Sign-off's lines::

   fail hold/shift/fast_1p32V_m40C: -0.05424 ns (at least 0), reg_wdata[15] to
     g_cfg[0].u_cfg_master.wdata[15]_reg/D; 8 of 11155 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout14555/X 414 fF
     (at most 300), fanout14570/X 378.2 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 10 pins over; worst part_frm_time[32]_reg/D 2.58 ns
     (at most 2.507), u_track.close_time[0]_reg/D 2.579 ns (at most 2.507)

Hold in the test modes on the routed database
---------------------------------------------

The worst ``shift`` endpoints are register port inputs captured on the register tree,
whose ``tck`` arrival in ``shift`` runs through the register clock mux and its balance
chain, while the port budget counts from a core register. The repair after the clock
tree left them at +0.08 ns on estimated wires, and routing took 0.13 ns of that away.
The flow's routed timing read -0.054 ns on the same endpoint as sign-off.

``flow/eco_modes.tcl`` now runs after the routed functional repair, one session a test
mode. It extracts the routed database, reads the mode's constraints, and when hold
misses, repairs it to the 0.08 ns margin and routes the design again along the guides.
On run 06's routed top the ``shift`` round inserted 41 buffers and ended at +0.07 ns
once routed again. Its antenna rounds did not settle within five (26, 3, 1, 23, 2 and 1
violations), so the round now allows ten.

Slew and load on split nets
---------------------------

The three buffers over 300 fF (``sg13g2_buf_1``) were inserted by the routed repair
itself. The repair timed the extracted wires, but a net that it splits has none, so it
sized the new buffers for no wire at all::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Once routed, ``fanout14555`` drove 414 fF down the spine at a 2.58 ns transition, and
the setup path at +0.001 ns runs through it (``frame_time[0]_reg`` to a root gate's
enable, 1.99 ns in that buffer). On estimated wires alone the repair found 14 slew
violations where the extraction finds 300, so the estimate cannot replace the
extraction. The top's routed repair now makes two passes: the first on the extracted
wires, the second on estimated wires, which gives the split nets a wire, after which the
timing repair reads the extraction again. On run 06's routed top the second pass found
26 slew and one load violation on the new nets and inserted 17 buffers.

Sign-off of run 07
------------------

Run 07's partition is run 06's database (the routed repair's changes since then do not
touch the partition's path), signed off again at commit 9c3eb2d with its committed views
compared::

   PASS  rebuilt      13 of 13 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2995 s
   SIGNOFF PASS rdet_part: 30 passed; not applicable: frozen, levels, faults, record

Run 07's top is run 06's routed top, with the two-pass routed repair, the ``shift`` round
(41 hold buffers, 45 antenna diodes, +0.07 ns after routing) and no ``mbist`` round
(hold +0.07 ns). Sign-off at commit baae2d8::

   PASS  slack        60 of 60 items passed, 137 s
   FAIL  electrical   25 of 28 items passed, 133 s
   FAIL  routing      5 of 8 items passed, 678 s
   FAIL  drc          3 of 6 items passed, 4479 s
   SIGNOFF FAIL rdet_top (not signed off): 27 passed; failed: routing, drc, electrical;
     open: mutants; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, top)
     - Run 06 (trial)
     - Run 07
   * - Setup, slow, every mode
     - +0.001 ns
     - +0.249 ns
   * - Hold, fast, ``func`` and ``mbist``
     - +0.049 ns
     - +0.074 ns
   * - Hold, ``shift``, fast
     - -0.054 ns
     - +0.066 ns
   * - Slew and load
     - 10 pins, 3 buffers over
     - 1 pin over (0.6185 ns against 0.5952 ns)
   * - Clock slew, skew at the port registers
     - 62.6 ps, 0.528 ns
     - 63.0 ps, 0.528 ns
   * - IR drop, fed at six taps a rail
     - 0.309%
     - 0.309% (3.71 mV)
   * - Min-area (router's check, Metal2 to Metal4)
     - not run
     - 9,273 (DRC: 29,279)

Timing now passes in every mode at every corner. The min-area violations come from the
``shift`` round, which extracted its wires to report hold before writing the database:
the extraction drops the router's min-area patches. The one slew pin is the routing's
doing, and is described next.

Slew after the last routing
---------------------------

Each test-mode round routes the whole design again, and long wires move. After the
``shift`` round, sign-off's slew check found one pin over::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
     u_track.u_dwell.u_record.g_512x32.u_macro/A_BIST_ADDR[5] 0.6185 ns (at most 0.5952)

The dwell record's BIST address is driven by a ``sg13g2_buf_2`` some 360 um from the
macro's pins, and the round's routing lengthened it. ``flow/eco_final.tcl`` now runs
last in the routed repair at both levels. It extracts the final wires, and when a pin is
over its slew or load limit it repairs slew and load with the level's margins (two passes
at the top, as above) and routes again. On run 07's top it found the one violation,
repaired 89 slew violations inside the 50% margin with 27 resized cells and 26 buffers,
then 12 more on estimated wires.

Second sign-off of run 07's top
-------------------------------

The last repair's database (with the ``shift`` round's database written before any
extraction) was streamed again, its views rebuilt and committed, and sign-off run at
commit 94eb487. These checks had finished when this record was written::

   PASS  rebuilt      13 of 13 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 47 s
   PASS  electrical   28 of 28 items passed, 97 s
   PASS  slack        60 of 60 items passed, 101 s
   PASS  clocks       27 of 27 items passed, 264 s
   PASS  power        5 of 5 items passed, 526 s
   PASS  routing      6 of 6 items passed, 529 s

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``func``
     - +0.247 ns
     - +0.253 ns
     - +1.174 ns
     - +0.037 ns
   * - ``shift``
     - +0.546 ns
     - +0.219 ns
     - +1.081 ns
     - +0.015 ns
   * - ``mbist``
     - +0.247 ns
     - +0.253 ns
     - +1.174 ns
     - +0.037 ns

The worst slew is now 0.571 ns at the dwell record's ``A_BIST_ADDR[7]`` (limit 0.5952).
The last repair's routing took 0.05 ns of hold in ``shift`` and ``func`` at the fast
corner, which is the cost of routing the whole design again, and left one antenna
violation that ten rounds of diodes did not remove::

   fail nets: 1 nets break an antenna rule: net14753 on Metal2 at
     u_track.u_queue.u_queue.g_256x32.u_macro/A_DIN[31] (ratio 246.97, at most 200.00)

The violation is listed in the open items. LVS (12 of 12), IR drop and register
correspondence passed later in the same run; DRC had not finished when this record was
written, so the run is not recorded in runs/signoff.csv.

Own checks on run 07
~~~~~~~~~~~~~~~~~~~~

Run on the top of the last repair and run 06's partition, with sign-off's parasitics of
the second run:

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Check
     - Result
     - Verdict
   * - Flat timing
     - Every mode at slow and fast: setup +0.047 ns (``func``, ``mbist``, a partition
       path), hold +0.037 ns (``func``, ``mbist``, fast), no unconstrained endpoint
     - pass
   * - Physical figures
     - Partition 54.3%, partition ``clk_core`` insertion 1.60 to 2.46 ns, top ``tck``
       3.99 to 5.11 ns
     - pass
   * - Four-state reset
     - 4,400 frames on both final netlists, 1 ns register output delay
     - pass
   * - Scan shift
     - All ten chains flushed: 2,151 and 2,152 flops in chains 0 to 7, 2,496 flops and a
       lockup latch in chains 8 and 9
     - pass
   * - Memory enables
     - No idle enable in 1,446,061 enable cycles of 14 ports (workload, partial, idle,
       BIST)
     - pass
   * - Standalone SDC (``views-check``)
     - All 18 mode and corner files of both levels give the working constraints' port
       slacks (0.000 ps apart)
     - pass
   * - Top's Liberty model (``views-check``)
     - Slow corner: 53 arcs outside 0.020 ns or 2.0%, worst the report outputs'
       clock-to-output (``rpt_tdata[21]`` 4.489 ns in the model, 4.611 ns on the routed
       top), so the model is up to about 0.12 ns optimistic
     - fail
   * - Power ratios
     - Running when this record was written
     - not known

The cause of the Liberty model's miss and its fix are given below.

Liberty model's output load
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output wire is not left out of the model. On the routed top, ``rpt_tdata[21]`` is
driven by a ``sg13g2_buf_1`` whose net carries 0.0272 pF of its own wire and pins besides
the 0.010 pF set on the port, and the wire after the buffer adds 0.003 ns::

   Fanout       Cap      Slew     Delay      Time   Description
        1    0.0372    0.2427    0.2711    4.6079 ^ output10287/X (sg13g2_buf_1)
                       0.2428    0.0031    4.6111 ^ rpt_tdata[21] (out)

``write_timing_model`` gives that 0.0272 pF as the output pin's capacitance and indexes
the pin's tables by the external load alone. OpenSTA adds the pin capacitance to the load
when it reads the model, and gives 4.611 ns for the port at 0.010 pF. The views check
reads the table at 0.010 pF alone, which gives 4.489 ns, so it misses the buffer's delay
into its own net. Any timer that does not load a driver with its output pin's capacitance
reads the model the same way. The partition's hand-off view has the same form (up to
0.172 ns on ``evt_data``).

``flow/views_corner.tcl`` now samples each output table again at its index plus the net's
load and writes the output pin's capacitance as zero. The Liberty check on run 07's top,
and run by hand on the partition, with their extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Before
     - After, late
     - After, early
   * - Slow
     - 53 arcs outside, -0.141 ns
     - 1,624 arcs pass, -0.002 ns
     - +0.004 ns
   * - Typical
     - 30 arcs outside, -0.081 ns
     - 1,624 arcs pass, -0.002 ns
     - +0.005 ns
   * - Fast
     - 12 arcs outside, -0.046 ns
     - 1,624 arcs pass, -0.002 ns
     - +0.003 ns
   * - Partition, slow
     - 194 arcs outside, -0.172 ns
     - 852 arcs pass, -0.004 ns
     - 0.000 ns

A negative figure is a model earlier than the routed timing. The early arcs compare the
model's one clock-to-output with the routed early arrival. OpenSTA reads the same delay
from the model before and after the change (``rpt_tdata[21]`` 4.611 ns both times). Up to
0.2 pF on four top outputs at the slow corner, the model stays within 0.008 ns of the
routed timing, early. ``make views-fault`` now also gives the Liberty check a model with
``rpt_tdata[21]`` 0.15 ns early, and the check fails at the slow and fast corners (4 arcs
outside each).

The partition's model that the top's flow reads (``flow/abstract.tcl``) is unchanged,
since OpenSTA counts its output pins' capacitance. Read that way, its ``evt_data`` outputs
are within 0.002 ns of the routed partition at the slow corner. The partition's hand-off
views at the typical and fast corners were checked only after the change (852 arcs pass,
worst -0.003 ns). The views in ``views/`` are still the ones written before the change
and must be built and committed again.

A second build from a clean checkout
------------------------------------

Both levels were also built from an empty build folder in a clean checkout of the same
files, with 8 threads. The builds did not repeat. The first database that differs is
the partition's scan stage (the floorplans are equal byte for byte), and every later
stage differs from there. The scan stage removes the tie cells that it frees in the
order of their database handles, which changes from one session to the next, so the
ids of later objects change. Synthesis also writes the checkout's path into source
attributes, which changes every stage's key but no result.

On that build the partition's routed repair stopped short of its target::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   final | ... | 0.012 | ... | u_detect.g_engine\[4\].u_engine.partial_re\[11\]_reg/D

and sign-off's slack check (``--only slack,electrical``) found one endpoint over::

   fail setup/func/slow_1p08V_125C: -0.004522 ns (at least 0),
     u_detect.g_engine[0].u_engine.tap_q[24]_reg/Q to
     u_detect.g_engine[4].u_engine.partial_re[11]_reg/D; 1 of 9125 endpoints miss

Run 06's partition, built from the same scripts, reached +0.056 ns in the flow and
+0.047 ns at sign-off on the same endpoint, so the filter engines' accumulator path
closes with only a few hundredths of a nanosecond to spare, and that margin does not
survive a different placement. Repairing without ``-skip_last_gasp`` ended at the same
+0.012 ns. The clean build was stopped before the top's detailed route, and its
partition is not signed off.

A report that the routed repair printed after its own route, in the same session, read
-0.48 ns on that partition, where sign-off read -0.0045 ns, and +0.19 ns on the top,
where sign-off read +0.249 ns. Its extraction also dropped the router's min-area patches
from the database written after it (below), so it was taken out. The agreement within
0.002 ns stated in the specification holds for a database read afresh (run 06), which
is how ``flow/eco_final.tcl`` reads it.
