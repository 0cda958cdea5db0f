Verification
============

The reference model in ``model/`` follows the specification bit for bit, and the
testbench compares the design with it. Sign-off then judges each level from the RTL to
the GDS. Where sign-off measures nothing, for instance across the hierarchy or in scan
shift, a check of the project stands in, and each such check is shown to fail on a
planted fault. Figures on this page come from run 10, the build of release 1.0, unless
stated otherwise.

Reference model and testbench
-----------------------------

``model/rdet_model.py`` models both levels at the ports and registers. Its self-test
(``model/test_model.py``, in ``make ci``) checks each unit on small cases, among them the
scan-modulation cases of the design review (an empty channel, a steady, a rotating and a
switched-on emitter). ``model/gen_cases.py`` writes the 13 bench cases in ``tests/cases``
from fixed seeds. A case holds the frames, the
register writes, the reads with their expected data and the expected reports.

The self-checking testbench in ``tb/`` drives the frame stream, the register port and the
TAP, and checks every report and read against the case. It runs these tests:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Contents
   * - ``workload``
     - Full load, frames back to back. Gives the frame cadence (12 cycles) and the
       full-load window for the power check.
   * - ``partial``, ``idle``
     - Partial load, and a long gap without frames. Give the power check's other windows.
   * - ``cases``
     - The other ten cases in three groups (``early``, ``same_frame``, ``queue_full``,
       ``template``, ``hist_bin``, ``enable``, ``epoch``, ``scan``, ``pulse_gap``,
       ``complex_taps``)
   * - ``regs``
     - The top's and the partitions' registers, broadcast and unmapped addresses,
       template loads (every template written between two frames, two low words before
       their high words, a low word alone, a high word alone after a core reset,
       templates written before a channel enable), back-to-back requests, and reads of
       partitions 0 and 1 in each of
       the core cycles around a descriptor write on a 200 ns core clock, while all four
       partitions see the same pulses. On the same clock, a write to partition offset
       ``0x40`` made as a frame is taken must take no more core edges than with no frame,
       and a ``THRESH`` write made the same way must take more.
   * - ``resets``
     - Each reset alone and all three together at their least lengths, random sets of
       resets in traffic (seeds 1 and 2, the report queue in seed 1 only), and a core
       reset in each of the first ten core cycles of a read from each partition and in
       the first six of a top register read on a 1,000 ns core clock, and a change of
       ``DWELL_K`` from 12 to 13 after the first dwell close, with ``LATE_EVENTS``
       unchanged and the bins of a channel that was quiet over the epoch end before it
       cleared before its next descriptor (seed 1)
   * - ``mbist``
     - IDCODE and BYPASS, BIST runs on a quiet core and in traffic, a core reset and a TAP
       reset during a run. The quiet run is started and ended with ``tck`` stopped at 0
       after its falling edge in Update-DR. After the run that the core reset restarted,
       histogram word 0 of every partition must read 0.

Each test prints ``BENCH PASS`` or the failing compare. Sign-off runs the tests with
coverage, on mutants and on the final netlists. At RTL freeze (commit 450d912) the bench
covered 99.1% of lines and 98.6% of branches in the partition and 99.2% and 97.2% at the
top.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all of the top's modules. The bench catches 26 of them,
which meets the bar of 26. Two of them are caught by timing at the register port:

- The bridge's core half released a core cycle early (``u_bridge.u_core_reset.first``
  without reset). The ``resets`` test times each read on the 1,000 ns core clock twice,
  alone and held over a core reset, and the second must take exactly the 8 core edges of
  the release more (interface, Resets).
- The root-gate enable of partition 1 without its descriptor term. The gate then closes
  for one edge after a descriptor write, and a configuration request that arrives in that
  cycle waits one core cycle more. The ``regs`` test sends the same pulses to all four
  partitions and reads partition 0 and partition 1 at the same point after each
  descriptor, in each of 7 core cycles around the write, and both reads must take as many
  core edges.

The bench sees none of the four survivors, for the reasons in the table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Why the bench does not see it
   * - ``u_track.u_merge.advance`` stuck at 1, order of service between partitions
     - The pointer also moves while the merged event waits, so only the order after a
       wait changes. Each channel's events come from one partition, so the order never
       changes what one channel's accumulators hold. It reaches a port only when two
       partitions still hold events of a dwell in the cycle that dwell closes, 64 frames
       after its end, where the order decides which of them is late. Only a fitter
       backlog of over 64 frames leads there, and the reference model works in whole
       frames and cannot say which events are late. The order also moves the partitions'
       credits by a few cycles, which a register read could time only beside a dwell
       close, at one dwell of frames for each cycle timed.
   * - ``u_part0.u_store.reg_read`` stuck at 1, memory reads that nothing takes
     - Only the macro's pins change, and the bench may not reach inside the design. The
       memory enable check counts these accesses against the store's requests and fails.
   * - ``u_part2.u_bist.count`` stops at 29 instead of 31
     - Equivalent. The count starts from 0 on every entry to the hold and is compared
       only at 1, 2 and 21 or more, and every value from 21 up compares alike.
   * - ``u_track.u_fitter.high_valid`` and its lost reset
     - Equivalent. Its input is held at 0 in reset, so the first clock edge of every
       reset clears it. Before that edge it reaches only the next stage's flops, which the
       reset holds, and the pass state, which is idle in reset.

On the partition, sign-off draws 30 mutants over all modules and 20 more in control
logic. The bench catches 26 of the 30 and 19 of the 20, against bars of 26 and 14
(``signoff run --only lock,design,bench,mutants`` on the partition, with the RTL and bench
of commit 7a7561a). Two of them are caught
by checks added for them:

- The write wait of the partition registers without its upper bound
  (``u_regs.detect_window``), so that a write above offset ``0x3F`` also waits for a
  frame to leave the filters. The ``regs`` test times a write to offset ``0x40`` made as
  a frame is taken, against the same write with no frame. A ``THRESH`` write made the
  same way must take longer, which shows that the frame was in the filters.
- The partition's hold released when it leaves reset straight into a BIST run
  (``u_bist.hold_n``). After a core reset in a run, the memory clear then runs during
  the run, and the histograms keep the BIST pattern. The ``mbist`` test reads histogram
  word 0 of every partition after that run.

The bench sees none of the partition's five survivors.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Why the bench does not see it
   * - ``u_bist.wait_count`` counts 1, 2, 1, 2 instead of stopping at 3
     - Equivalent. The count is compared only with 0 in the leave state and with 1 in
       the exit state, which is entered with the count cleared, and it never returns
       to 0.
   * - ``u_hist_ram`` port A write enable raised with every BIST access
     - Every BIST read on port A also writes the data that it expects, with a full
       mask. A fault-free macro already holds that data and returns the written word,
       so only a fault in port A's read path would be hidden. The bench's macros have
       none, and the BIST stuck-cell check (``tests/bist_stuck``) is not run on mutants.
   * - ``desc_end_time`` bit 2 stuck at 0 in the dwell parity select
     - Unreachable. The partition's ``DWELL_K`` resets to 12 and is clamped to 12 to 24,
       so bit 2 is never selected.
   * - ``u_fitter.first`` cleared whether or not ``stopped`` is set
     - Equivalent. ``stopped`` rises only in a cycle that also clears ``first``, and both
       return to their reset values together in the idle state.
   * - ``u_events.evt_data`` loaded in every cycle
     - It differs only while ``evt_valid`` is low, since a cycle with a send loads the
       same queue head either way, and the top's event FIFO takes ``evt_data`` only with
       ``evt_valid``. Only a bench of the partition alone could see it.

Sign-off
--------

``make signoff`` builds both levels to GDS and runs ``signoff`` on the partition and then
on the top. Its checks cover the bench, coverage, mutants and gate-level simulation,
equivalence and register correspondence with the RTL, crossings, placement, the grid,
routing and antennas, power and IR drop, DRC and LVS, timing in ``func``, ``shift`` and
``mbist`` at three corners with its clocks, electrical limits and constraints, the
committed views, the levels below, the outline goals and the run record. ``make ci``
runs the functional checks, and the early sign-off of the placed partition and of the
top's synthesis. Only SIGNOFF PASS
signs a level off. Run 10 gave SIGNOFF PASS at both levels, in normal and in release runs, from one
``make signoff`` in a clean checkout (Run 10: release 1.0 from one make signoff).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 26

   * - Check
     - What it holds
     - Run by
     - Planted fault
   * - Four-state reset, ``tests/xprop``
     - In Icarus, with the kit's models, no unknown value on ``frm_tready``,
       ``rpt_tvalid``, ``scan_out``, ``reg_ack``, ``tdo`` or on read data and report data
       once the resets have acted, over 4,400 frames with register reads
     - ``make ci`` (RTL), ``make signoff`` (both final netlists)
     - The partition's histograms are not cleared after reset
   * - BIST stuck cell, ``tests/bist_stuck``
     - The BIST engines pass clean macros and set the fail bit of a macro with a stuck
       cell (descriptor, histogram and report queue models), also after an aborted run
     - ``make ci``
     - Built in, the stuck-cell macro models
   * - Memory enables, ``tests/sram_enable``
     - No macro port is enabled in a cycle without a read or write, in the ``workload``,
       ``partial``, ``idle`` and ``mbist`` tests, and every port is used. Each descriptor
       memory is accessed only for a descriptor write, a register read or a fitter read.
     - ``make ci``, ``make signoff``
     - The single-port wrapper's enable held high, and the descriptor store reading in
       every cycle
   * - Register bridge reset, ``tests/bridge_reset``
     - In Icarus, with the core half's reset 2 ns late, ``rst_reg_n`` falls at 49 points
       across the start cycle of a write of ``0xF`` to ``0x300``. Every access taken is
       the whole write, and the sweep sees both outcomes.
     - ``make ci``
     - The held request words cleared by the register half's reset
   * - Scan shift, ``tests/scan_shift``
     - The ten chains traced through both final netlists, each scan flop on one chain,
       and each chain flushed with zeros, ones and random bits (Verilator) and in a
       four-state window (Icarus)
     - ``make signoff``
     - An open scan link, a flop that captures in shift, two swapped links
   * - Power ratios, ``tests/power``
     - On the flat routed netlists with parasitics, idle and partial-load standard-cell
       power at most 15% and 40% of full load, and at least 90% of flops behind a clock
       gate, flat and in each level
     - ``make signoff``
     - Eight bad inputs, run by ``tests/power/faults.sh`` (seven without ``--slow``)
   * - Flat timing, ``scripts/flat_timing.sh``
     - Setup and hold across the hierarchy, the top's netlist with the partition's in all
       four places, in every mode at the slow and fast corners, and no unconstrained
       endpoint
     - ``make signoff``
     - 5 ns of setup uncertainty on ``clk_core``
   * - Physical figures, ``scripts/physical_report.tcl``
     - Partition utilization from 52% to 56%, channels between partitions at most 30 um,
       and the clock insertion delay and skew of each clock, reported
     - ``make signoff``
     - ``u_part1`` moved 10 um north
   * - Floorplan, ``scripts/check_floorplan.tcl``
     - The placed partition's macros, pin edge and layer, supply layer, routing layers
       and scan chains
     - ``make ci``
     - The partition's pins moved west onto Metal4
   * - Hand-off views, ``make views-check``
     - Both levels' standalone SDC give the working constraints' port slacks within 1 ps
       in every mode and corner, and the top's Liberty model gives the routed top's
       setup, hold and clock-to-output within 0.020 ns or 2% at every corner
     - ``make signoff``
     - A frame input budget of 3.6 ns in the SDC, ``rpt_tdata[21]`` 0.15 ns early in the
       model

   * - Antennas, ``tests/antenna``
     - The kit's antenna deck in a stricter reading, in which a diode protects a gate only
       from the layer through which it joins, finds no gate at the ratio of 200 in the
       partition's GDS or in the top's with the partitions merged in. Each level's diodes
       are listed with the layer at which each joins its gate.
     - ``make signoff`` (``make antenna``)
     - A gate with 66 um2 of Metal1 on it, ``make antenna-fault``, also in ``make ci``

``make own-faults`` runs each planted fault above except those of the stuck-cell, power
and views checks, and passes only when each check fails in the way its fault file states.
It passed after run 05, on that run's placed databases. The stuck-cell test carries its
faults in its macro models, and the power faults reuse a passing power run, so they run
apart::

   tests/power/faults.sh --from build/power/run

After run 05 the seven cases without ``--slow`` failed as required on that run's files.
The views faults run on built views with ``make views-fault``.

Results
~~~~~~~

The results are from run 10's final netlists, routed databases and sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Check
     - Result
     - Verdict
   * - Four-state reset
     - 4,400 frames on both final netlists, 1 ns register output delay, 1,032 s
     - pass
   * - BIST stuck cell
     - Five cases, a partition's engine done in 24,580 cycles and the top's in 18,436
       (not part of run 10, measured with ``tests/bist_stuck/run.sh`` on the frozen RTL,
       28 s)
     - pass
   * - Memory enables
     - No idle enable in 1,446,061 enable cycles of 14 ports
     - pass
   * - Scan shift
     - Chains 0 to 7 with 2,151 and 2,152 flops, chains 8 and 9 with 2,496 flops and a
       lockup latch each, 217 s
     - pass
   * - Power ratios
     - Idle 8.82 mW (9.6%) and partial load 29.95 mW (32.6%) against 91.76 mW, 98.9% of
       flops behind a clock gate
     - pass
   * - Flat timing
     - Setup +0.095 ns in ``func`` and ``mbist`` and +0.829 ns in ``shift`` at the slow
       corner, hold +0.049 ns at the fast corner in every mode, no unconstrained endpoint
     - pass
   * - Physical figures
     - Partition 54.3%, channels 26.46 um, partition ``clk_core`` insertion 1.51 to
       2.38 ns, top ``clk_core`` 1.83 to 4.90 ns
     - pass

The worst flat setup path lies inside partition 0 (``half_control[2]_reg`` to
``partial_im[11]_reg`` of filter engine 0), the path and slack of the partition's own
sign-off (+0.0947 ns), and the worst flat hold matches the partition's +0.049 ns. Run 05's
flat misses do not recur on this build.

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check reads a block's pins only through its abstract, and reads their
diffusion on every layer and none of their metal, so the nets across a partition's edge
and into a memory are judged by the kit's deck on the merged GDS (above). That deck in its
stricter reading takes over half an hour on the top.

The scan and power simulations have no delays, so they check connections and the order
of clock edges, and count no glitches. Shift timing is left to static timing in
``shift``, and capture with ``scan_en`` at 0 is not simulated. The power check runs at the
typical corner in ``func`` only, with one SPEF for all four partitions, and reports the
SRAMs without judging them. The flat timing reads sign-off's parasitics and the top's
SDC, and in ``shift`` it lists no paths through the partitions' pins, since that search
ran past an hour. Its port budgets count from the register nearest the mean clock
arrival among the partitions' registers too, so they can start from another register
than sign-off's: on run 17's final netlists the flat input delay in ``shift`` at the fast
corner is 2.0019 ns against sign-off's 1.9721 ns, and hold at an input port reads about
0.03 ns better than in sign-off.
