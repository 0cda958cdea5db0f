Run 05: RTL freeze and the second full pass
===========================================

Both levels were rebuilt from synthesis to GDS after the last RTL changes, with the
top's fixes for the misses of run 04, and ``signoff run`` was run on each without
``--only``. The partition ran with 7 and 8 threads from the files of commit 624521b.

.. image:: images/part_route.png

RTL freeze
----------

The ``rtl`` check of run 04 found 177 registers whose next states it could not match,
behind 52 RTL registers without a partner. Three sets held the same value as other
registers, so synthesis merged them, and the state machine of the BIST engine was
re-encoded. Each was removed in the RTL, and synthesis keeps the RTL's encodings
(``synth -nofsm``):

- the PRI fitter's own copy of the frame time, equal to the sample history's, which the
  fitter now reads
- the low bit of the tap sum and of the tap difference, both I[0] xor Q[0], now formed
  once from the registered samples (16 flops fewer)
- the upper template bits of the peak selector's four candidates, which equal the
  candidate's index

The bench passed at both levels after the change, and the ``rtl`` check passed on the
synthesized partition before the layout was redone::

   PASS  rtl          7 of 7 items passed, 96 s
           note: not a full proof: 115 of 13596 compare points rest on 20000 random cycles

The RTL is frozen at commit 450d912. Coverage at freeze is 99.1% of lines and 98.6% of
branches in the partition, 99.2% and 97.2% at the top.

Partition
---------

The first sign-off run on the rebuilt partition passed ``rtl`` on the final netlist, and
missed setup at one endpoint::

   fail setup/func/slow_1p08V_125C: -0.045067 ns, u_detect.g_engine[1].u_engine.half_control[9]_reg/Q
        to u_detect.g_engine[1].u_engine.partial_im[11]_reg/D; 1 of 9125 endpoints miss

The flow's own extraction had put that path at +0.15 ns. Sign-off extracts at the largest
RC, so the repair on the routed database now works to the stage's margin plus 0.2 ns. It
upsized one gate and swapped three pins, and the flow's slack there rose to +0.297 ns.
The second run, on the files of commit 624521b::

   PASS  slack        63 of 63 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN rdet_part (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Synthesized cells, registers
     - 26,113, 4,324
     - 26,111, 4,303
   * - Placed cells, cell area
     - 30,799, 556,752 um2
     - 30,332, 553,586 um2
   * - Utilization (cells and macros over the core)
     - 54.4%
     - 54.2% of 1,409.28 x 1,047.06 um
   * - Setup slack, slow corner
     - +0.160 ns
     - +0.248 ns
   * - Hold slack, fast corner
     - +0.079 ns
     - +0.046 ns
   * - Clock latency, skew, slew
     - 2.27 ns, 0.39 ns
     - 2.16 ns, 0.32 ns, 90 ps
   * - Wire length, vias
     - 1,819,818 um, 230,930
     - 1,799,422 um, 227,765
   * - Power, full load, typical corner
     - 16.83 mW
     - 16.96 mW (clock 6.73 mW)
   * - Static IR drop
     - 0.056%
     - 0.053% (0.64 mV), limit 0.8%
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0

The outline is held by goals in the sign-off configurations from freeze on: the
partition's core at 1,409.28 x 1,047.06 um and 53.5% to 54.5% utilization, the top's
die at 3,375.36 x 2,226.42 um.

The mutant bar stays open at 25 of 30 (bar 26) and 18 of 20 in control logic. The five
survivors were read against the RTL. Three cannot change an output in any legal use: a
wait counter bit that only saturates beyond the values the sequencer compares
(``u_bist.wait_count``), a frame-time bit read only when ``DWELL_K`` is 2, which the
register clamps to 12 or more, and the fitter's stop flag, which only a frame time that
wraps round 2^32 frames can clear. The other two are in the BIST engine (the read
issue flag, and port A's write enable on the two-port macro during BIST). Neither was
traced to a change at the ports, and no test catches them yet.

Top
---

The top was rebuilt on the partition's views of run 05 with the fixes for run 04's
misses (commits f3fcc4f and be19bfc):

- ``[[crossing]]`` entries for the schemes of the specification (bridge toggles and BIST
  levels through synchronisers, held request and read data as qualified, the three
  resets and the internal holds as reset crossings, the scan inputs as static)
- a buffer beside each root gate to drive the partition's clock pin, and the register
  port's tree below a root buffer delayed to the muxed tree's arrival in ``shift``
- leaf clock buffers from ``sg13g2_buf_4`` up, slew and load margins of 50%, and a setup
  margin of 0.6 ns at the top (the gap between the flow's extraction and sign-off's on
  the clock gate enables)
- the supply fed at the six TopMetal2 taps a rail

The first global route of this top overflowed at 325 places (Metal3 182, Metal5 89),
every one at the mouth of the east channel between partitions 2 and 3::

   [INFO GRT-0096] Final congestion report:
   Metal3          218914        108976           49.78%             8 /  0 / 182
   Metal5          381045         55238           14.50%             3 /  0 / 89
   [ERROR GRT-0116] Global routing finished with congestion.

The placer had put 432 cells into that channel (82 flops, 117 clock buffers), which
should carry only routing and repeaters. Soft blockages now keep the global placer out
of both channels, and global routing then had no overflow. Detailed routing ended with
no marker and no antenna violation.

.. image:: images/top_route.png

The first sign-off run on this GDS also fed the IR check at points 0.01 um off the north
VDD straps (``power.sources ... lies on no wire of VDD``). The points now lie on the
straps' middle lines, and ``--only ir`` passed at 0.293%. The sign-off run recorded below
is the second, with that correction and the pending rows of run 05::

   PASS  crossings    11 of 11 items passed
   OPEN  electrical   16 of 28 items passed
           fail slew/func/slow_1p08V_125C: 7 pins over; worst cfg_wdata[80]_reg/D 2.511 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout12630/X 399.3 fF (at most 300)
   OPEN  slack        57 of 60 items passed
           fail hold/shift/slow_1p08V_125C: -0.3616 ns, u_bist_ctrl.g_select_sync[3].u_sync.d_reg/Q
                to u_bist_ctrl.g_select_sync[3].u_sync.first_reg/D; 20 of 11155 endpoints miss
   OPEN  clocks       24 of 27 items passed
           fail slew/func/typ_1p20V_25C: 183.99 ps (at most 150), part_frm_data[116]_reg/CLK; 16 of 5071 pins over
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed, 3833 s
   OPEN  levels       0 of 1 items passed
           fail rdet_part: build/signoff/rdet_part/report.json says OPEN [open: listed at the block's level]
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN rdet_top (not signed off): 25 passed; open: mutants, slack, clocks, electrical, levels

Every miss is listed in ``signoff/pending``, and ``runs/signoff.csv`` holds the top's
recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup slack, slow corner, ``func``
     - -0.423 ns, 20 endpoints
     - +0.041 ns
   * - Hold slack, ``func``, fast corner
     - met
     - +0.029 ns
   * - Hold slack, ``shift``, slow corner
     - -2.634 ns, 326 endpoints
     - -0.362 ns, 20 endpoints
   * - ``reg_rdata`` output hold in ``shift``
     - -1.515 ns
     - met
   * - ``tck`` port register skew in ``shift``
     - 3.38 ns (limit 1.5)
     - met
   * - Clock slew, typical corner
     - 209 ps at 26 pins
     - 184 ps at 16 pins
   * - Slew and load misses
     - 12 pins, 5 buffers
     - 7 pins (2.511 ns against 2.507), 3 buffers (399 fF)
   * - Crossings without an entry
     - 1,045
     - 0
   * - Static IR drop
     - 0.09%, fed over every pin
     - 0.293% at the six taps (limit 0.8%)

What stays open, and its cause:

- Hold in ``shift``: the register port's and the TAP's trees now arrive with the muxed
  core tree on average, but single synchronizer pairs across the trees (the BIST select
  from the TAP's domain to the core's first stage) still miss by up to 0.36 ns. The flow
  repairs hold with the functional constraints only, so these paths are never repaired.
- Clock slew: the stage-2 fan-out registers beside the partitions' pins sit on long
  leaves in the spine.
- Slew and load: a few long nets from the spine to the partitions' configuration pins
  end just over the limits after the final route.

Own checks
----------

Each ran on run 05's final netlists, databases and sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``tests/scan_shift``
     - all ten chains pass (flush and four-state window), 2,151 to 2,496 flops, 250 s
   * - ``tests/xprop`` on both final netlists
     - pass, 4,400 frames in 1,189 s, with a 1 ns register output delay (run 04 failed
       with 8 errors without it)
   * - ``tests/power``
     - idle 7.65 mW, partial load 28.69 mW against 90.12 mW at full load (8.5%, 31.8%);
       98.9% of flops behind a clock gate, flat; POWER PASS
   * - ``scripts/physical_report.tcl``
     - partition 54.2%, channels 26.46 um; ``clk_core`` insertion 1.36 to 2.40 ns in the
       partition; ``report_clock_skew`` reads 1.04 ns in the partition and 3.03 ns for
       the top's ``clk_core``, figures the check reports without a limit; PASS
   * - ``tests/sram_enable``
     - pass
   * - ``scripts/flat_timing.sh``
     - fails: ``func`` setup -0.143 ns at slow on a top-level path (``frame_time[0]_reg``
       to the report queue's ``wdata[15]_reg``) that sign-off's slack check passes, not
       yet explained; ``shift`` hold -0.429 ns at slow, the same synchronizer as
       sign-off's; the ten scan inputs' first flops unconstrained in ``func`` and ``mbist``.
       With the clock pins left out of the boundary search and no boundary listing in
       ``shift``, every session now ends within minutes.
