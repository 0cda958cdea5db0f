Run 04: first full pass to GDS and sign-off
============================================

Both levels were taken from synthesis to GDS with the stages in ``flow/``: clock trees,
setup and hold repair at the slow and fast corners, global routing with antenna repair,
detailed routing, a repair on the routed database with extracted parasitics, filler cells
and a merged GDS. The partition ran with 8 threads at commit 436032d, and ``signoff run
signoff/rdet_part.toml`` was run on it without ``--only``. The top ran on the
partition's views from that database.

.. image:: images/part_route.png

Partition
---------

The partition passes every sign-off check but two. Setup and hold are met in every mode
at the three corners, and DRC (main and extra rules), LVS, antennas, the grid and IR drop
pass on the GDS.

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          3 of 6 items passed
           fail registers: 177 of 4324 registers' next states differ from the RTL
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed, 2440 s
   ERROR record       runs/signoff.csv has no row for rdet_part
   SIGNOFF FAIL rdet_part (not signed off): 26 passed; failed: rtl, record; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area
     - 30,799 cells, 556,752 um2
   * - Utilization (cells and macros over the core)
     - 54.4% of 1,409.28 x 1,047.06 um
   * - Setup slack, slow corner, ``func``
     - +0.160 ns
   * - Hold slack, fast corner
     - +0.079 ns
   * - Clock latency and skew
     - 2.27 ns, 0.39 ns
   * - Wire length, vias
     - 1,819,818 um, 230,930
   * - Power, full load, typical corner
     - 16.83 mW (clock 6.55 mW)
   * - Static IR drop
     - 0.056% (0.67 mV), limit 0.8%
   * - Router and DRC markers
     - 0 and 0

Three faults were found and fixed on the way to this run.

- The first sign-off run failed slew on 13 pins (up to 3.05 ns against 2.507 ns) although
  the repair at global routing had found none. The flow's layer resistances and
  capacitances read the long enable nets to clock gates far from their logic about 40%
  light, and the repair on the routed database timed its extraction at zero wire load,
  since OpenROAD's extraction reaches timing only through a SPEF that is read back. The
  repair now reads its SPEF back, and found and fixed 4 slew violations, after which the
  partition passed electrical with 28 of 28 items.
- Hold at the fast corner failed by 0.03 ns on ``evt_credit``, because the clock tree stage
  had loaded the slow corner only. Repair after the tree and at global routing now loads
  both.
- 76 ports met logic without a buffer. The placement stage now buffers the ports.

The ``rtl`` check fails on register correspondence, not on function: ``equiv`` passes
and the gate-level bench passes. Synthesis re-encoded the BIST engine's state and phase,
merged the PRI fitter's frame time and dwell count with equal registers elsewhere, and
dropped constant tap-sum bits, so 52 RTL registers have no partner and the next states
of the registers they feed differ. The fix is in the RTL (one register for each equal
pair) and in the synthesis settings (no state re-encoding), and is the next work.

Top
---

The top's first clock tree gave up to 5.6 ns of latency and 3 ns of skew and ran hold
repair out of buffers (``RSZ-0060`` after 4,955 buffers). The tree builder balanced the
partitions' insertion delay from their views against the top's registers, and clocked
registers behind a gate about 1 ns (slow corner) after free ones. The top now splits its
clock into three root buffers and balances them after the tree (see Clock trees in the
specification), and delay cells are free for hold repair at the top. Hold repair then
needed 1,438 buffers, and the tree stage ended at +0.05 ns setup and +0.08 ns hold.

The first stitch put the TAP's falling-edge ``tdo`` register into chain 8, which then
shifted in one cycle less than its length, as the scan shift simulation found. It is
now left out of the chains.

The top was routed from the files of commit 436032d with the stages of the partition, diodes beside the
partitions' pins, and the same repair on its routed database, and ``signoff run
signoff/rdet_top.toml --record`` was started on it. Global routing had no overflow, so
the 29.9% of placement tiles that the placer's estimate had flagged in the spine (run 02)
did not stand. Detailed routing ended with no marker after five antenna rounds.

.. image:: images/top_route.png

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 1045 crossings with no [[crossing]] entry
   FAIL  electrical   16 of 28 items passed
           fail slew/func/slow_1p08V_125C: 12 pins over; worst cfg_wdata[21]_reg/D 2.566 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst fanout14005/X 401.8 fF (at most 300)
   FAIL  slack        52 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.42269 ns, chan_enable_set[13]_reg/Q to _25827_/GATE; 20 of 11225 endpoints miss
           fail hold/shift/slow_1p08V_125C: -2.634 ns, u_bridge.req_toggle_reg/Q to u_bridge.u_core_half.u_req_sync.first_reg/D; 326 endpoints miss
           fail output_hold/shift/slow_1p08V_125C: -1.5152 ns, reg_rdata[23]_reg/Q to reg_rdata[23]; 34 of 110 endpoints miss
   FAIL  clocks       22 of 27 items passed
           fail slew/func/typ_1p20V_25C: 209.11 ps (at most 150), part_frm_data[159]_reg/CLK; 26 of 5104 pins over
           fail port_skew/shift/slow_1p08V_125C/tck: 3.3793 ns (at most 1.5), reg_ack_reg/CLK at 1.479, mean 4.858

Hold in ``func`` and ``mbist`` is met at every corner. The gate-level bench, BIST of
all ten macros through the TAP included, passes on the final netlist. The static IR drop
is 0.09% with each rail fed over all its TopMetal2 pin shapes, not yet over the six taps
of the specification. The top's own logic passes register correspondence with its RTL (``rtl``),
and its mutant bar stays open as before. ``drc`` had not reported when this record was
written. The misses, and what they call for:

- Crossings: the register bridge, the configuration master and the BIST status cross
  between ``clk_core``, ``clk_reg`` and ``tck`` as the specification describes, but the
  configuration names none of them yet. Each scheme needs its ``[[crossing]]`` entry.
- Shift hold: in ``shift`` every tree runs on ``tck``, and the ``clk_reg`` tree is about
  2.6 ns (slow corner) shorter than the core tree behind the mux. Registers outside the
  chains (the synchronizers' first stages) and the register port's outputs then miss
  hold, and the ``tck`` port registers spread 3.38 ns about their mean. The ``clk_reg``
  root needs the same balancing as the TAP's.
- Clock slew: 26 register clock pins see 209 ps (limit 150 ps at the typical corner) on
  long leaves in the spine.
- Electrical and setup: the antenna diodes that the routed repair adds come after its
  load repair, and leave five repair buffers over their 300 fF limit and twelve pins
  over the slew limit. Setup misses by up to 0.42 ns on enables of clock gates far from
  their logic. The repair must run again after the antenna rounds.

Flat timing of the routed top (before its routed repair) with the routed partition, by
``scripts/flat_timing.sh``, missed setup by 1.18 ns at the slow corner and hold by
0.02 ns at the fast one. The worst path lies inside partition 0. Its root gate, an
``sg13g2_slgcp_1`` 200 um from the partition's clock pin, drives 0.19 pF with a slew of
1.22 ns, where the partition's view assumes a ``sg13g2_buf_4``. The root gates must stand
beside the pins with a clock buffer after them. The ten scan inputs' first flops count as
unconstrained endpoints there in ``func`` and ``mbist``. The ``shift`` sessions ran past
their one-hour limit and gave no result.

The four-state reset check (``tests/xprop``) on both final netlists in Icarus ran 4,400
frames in 1,607 s and failed with 8 errors: no partition wrote a descriptor, and control
outputs were unknown after reset. Sign-off's gate-level bench passes on the same
netlists in Verilator. Icarus with the kit's models, which have no delay, loses bits
behind a clock tree (the scan check needed 1 ns on register outputs for that reason), so
the check needs the same delay before its result can be read as a design fault.

The scan shift simulation passed on all ten chains (2,158 to 2,507 flops, zeros, ones
and random data, four-state window) on the routed partition and the top's routed netlist
before its routed repair, which changed no chain.

Power ratios
------------

``tests/power`` simulated the three workloads on the final netlists of both levels
(Verilator, cells from Liberty), read each level's extracted parasitics and took the
power of the standard cells at the typical corner over each workload's window.

::

   power: workload standard cells 91.3739 mW (internal 58.2249, switching 33.1092, leakage 0.0398)
   power: partial standard cells 30.3890 mW
   power: idle standard cells 9.5108 mW
   power: idle     9.5108 mW against full load 91.3739 mW, ratio 0.1041 (limit 0.15)
   power: partial  30.3890 mW against full load 91.3739 mW, ratio 0.3326 (limit 0.40)
   gating: top        4813 of   5104 flops behind a gate of their own level (94.3%)
   gating: u_part0    4234 of   4317 flops behind a gate of their own level (98.1%)
   POWER PASS

Every pin was annotated by the activity. Flat, 98.7% of the flops sit behind a clock
gate; counting only gates of a flop's own level, 21,749 of 22,372 (97.2%) do. The
291 flops of the top outside its own gates are clocked straight from the ports. Of the
idle power, 8.09 mW (85%) is the top's clock tree up to the root gates, which keeps
running while the partitions' gates are closed, so the idle margin is thin.
