Integration notes
=================

``rdet_top`` is delivered as a hard block with four placed copies of the hardened
partition ``rdet_part``. This page says what you need to place it in the chip. Ports and
registers are in the Interface page, and the floorplan in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 8.696 ns
     - Frame and report streams. Its pin sits on the south edge between the streams,
       next to the clock root at the spine's foot.
   * - ``clk_reg``
     - 40 ns
     - Register port. Asynchronous to ``clk_core``.
   * - ``tck``
     - 50 ns
     - JTAG, and every register in scan shift. Asynchronous to both others.

The three resets are asserted low and asynchronously, and each is released through a
synchronizer inside the block. Their least lengths are in the Interface page. You can
reset one domain alone and the others keep running.

Stream and port budgets
-----------------------

The block is timed with these delays outside it, against the mean clock arrival at its
port registers. Drive each input with the equivalent of ``sg13g2_buf_4``; each output may
load 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside delay
     - Against
   * - ``frm_tdata``, ``frm_tvalid``, ``frm_tready``
     - 3.5 ns
     - ``clk_core`` (the channelizer abuts the south edge)
   * - ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tready``
     - 4.3 ns
     - ``clk_core`` (the host is across the die)
   * - Register port
     - 18 ns
     - ``clk_reg``
   * - ``tms``, ``tdi``, ``tdo``, and the scan ports in shift
     - 22 ns
     - ``tck``

``tdo`` is launched on the falling edge of ``tck``.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. For scan, set both to 1 and
clock ``tck``: every register then runs on ``tck`` through the block's test clock muxes,
on ten chains (``scan_in[9:0]`` to ``scan_out[9:0]``). Chains 2p and 2p+1 run through
partition p and chains 8 and 9 through the top. Memory BIST runs through the TAP
(MBIST_CTRL and MBIST_STATUS) at core speed and needs ``clk_core`` and ``clk_reg``.

Power
-----

The top's grid is on TopMetal2. Supply enters at six TopMetal2 taps per rail, placed by
the chip grid at the centres of a 3 x 2 tiling of the die. Their positions are in the
specification's floorplan section. Each partition carries its own grid on TopMetal1 and
is joined to the top's straps. The static IR-drop limit of 2% at 1.25 times full-load
power is shared as 0.8% in the top's grid and 0.8% in each partition.

Views
-----

``make`` builds each level from the committed files. The partition's LEF and its
Liberty views (slow, typical and fast, each written in an OpenROAD session with only that
corner loaded) are written under ``build/flow/part/views/``.

Flat timing
-----------

Sign-off times each level on its own, with the partition as a black box at the top. The
flat run links the top's netlist with the partition's own netlist in all four places,
reads the top's parasitics and the partition's (once for each of ``u_part0`` to
``u_part3``) and reads the top's SDC of one mode. Every mode is timed at two corners,
one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Cells
     - Memories
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit has no -40 C view)

Run it from the project's root::

   scripts/flat_timing.sh

By default it reads the sign-off outputs ``build/signoff/rdet_{top,part}/layout/final.v``
and ``build/signoff/rdet_{top,part}/parasitics/CORNER.spef``. You can name other files
with ``--top-netlist``, ``--part-netlist``, ``--top-spef`` and ``--part-spef`` (CORNER in
a SPEF name is replaced by the corner's full name, ``slow_1p08V_125C`` or
``fast_1p32V_m40C``, and ``none`` reads no parasitics), or write a
netlist from a database with ``--top-db`` and ``--part-db``, where ``extract`` in place of
a SPEF name extracts that database's parasitics once for both corners. ``--placed``
takes both netlists from the placed databases and reads no parasitics. Clocks are propagated when
both levels' parasitics are read and ideal otherwise, because an unrouted level has no
clock tree to propagate through.

A session fails on negative setup or hold slack, on any unconstrained endpoint, on an
STA error, on a constraint or parasitic that names an object missing from the netlist,
and on a missing input. In ``func`` and ``mbist`` each session prints the worst setup and hold
paths through the partitions' data pins, with the level at each end, and the full report
of the worst one. In ``shift`` that search ran past an hour, so it is left out there. Logs
are written under ``build/sta/flat/`` unless you give ``--out``. To see the check fail on
a bad input, run::

   scripts/flat_timing.sh --placed --modes func --corners slow \
     --sdc tests/faults/flat_setup_uncertainty.sdc --expect-fail setup --out build/sta/flat_fault

The table gives the figures in ns from commit 6b66e07. The placed run is
``scripts/flat_timing.sh --placed``. The mixed run takes the placed top without
parasitics and the routed partition with its own extraction::

   scripts/flat_timing.sh --top-db build/flow/top/place.odb --top-spef none \
     --part-db build/flow/part/route.odb --part-spef extract

Clocks are ideal in both runs. The routed partition database predates the clock tree and
routing stages as committed, so the mixed figures are preliminary.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Run
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold TNS (func)
     - Unconstrained (func, mbist)
   * - placed
     - slow
     - +1.031
     - -0.601
     - -308.5
     - 10
   * - placed
     - fast
     - +1.301
     - -0.256
     - -130.1
     - 10
   * - mixed
     - slow
     - +0.516
     - -0.601
     - -86.8
     - 10
   * - mixed
     - fast
     - +1.301
     - -0.256
     - -37.6
     - 10

Every session of both runs fails. The worst setup path in every mode is ``tdo``, launched
on the falling edge of ``tck`` against its 22 ns budget, except in the mixed run's
``func`` and ``mbist`` at the slow corner, where a filter engine path inside the routed
partition leaves +0.516 ns. The worst path through a partition's pins has +4.669 ns of
setup slack (``part_frm_valid`` into the peak selector) and +0.715 ns of hold slack (the
configuration read data back to the top), both in the mixed run at the slow corner. The
worst hold path is the report queue's data input at the top, which has had no hold
repair before its clock tree. The ten unconstrained endpoints in ``func`` and ``mbist``
are the scan inputs of the first flop of each chain. A scan input has a maximum delay and
no hold check, and no clocked path reaches its first flop while ``scan_en`` is 0. The
top's own timing with the partitions as black boxes shows the same ten (two flops and
eight partition pins), so the top's constraints must be changed before this check can
pass. Note that the top's ``mbist`` SDC holds the BIST select only at the top's macros,
so the partitions' macros are timed on both their functional and their BIST ports. Note
also that the mixed run used one extraction for both corners.

Physical figures
----------------

``scripts/physical_report.tcl`` measures one level's database and prints a table of
figures. It opens ``build/flow/part/eco.odb``, or ``build/flow/top/eco.odb`` with
``LEVEL=top``, and you can give another database with ``-db``::

   LEVEL=part openroad -no_init -exit scripts/physical_report.tcl
   openroad -no_init -exit -db build/flow/top/place.odb scripts/physical_report.tcl

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Figure
     - Measured as
     - Limit
   * - Partition utilization
     - Standard cells, antenna cells and macros over the core, fillers left out
     - 52% to 56% (54% target)
   * - Channel between partitions
     - Gap between the outlines of two facing partitions at the top
     - at most 30 um
   * - Insertion delay and skew
     - Earliest and latest network latency of each clock at register and memory clock
       pins, clocks propagated, slow corner
     - reported only

The gap that holds the core's centre line is the spine, which carries the top's logic,
so it is reported and not held to the channel limit. A routed database is extracted and
a placed one is estimated from placement. A figure fails where it breaks its limit, and
the skew fails as unmeasured on a database without a clock tree. To see the check fail
on a bad input, which moves ``u_part1`` 10 um north in the loaded copy, run::

   PHYSICAL_FAULT=tests/faults/physical_channel_wide.tcl \
     PHYSICAL_EXPECT_FAIL="channel u_part0 to u_part1" \
     openroad -no_init -exit -db build/flow/top/place.odb scripts/physical_report.tcl

The table gives the figures of run 04, on the final databases (``eco.odb``) of both
levels, with the commands above.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Database
     - Figures
     - Verdict
   * - ``build/flow/part/eco.odb``
     - utilization 54.4%, ``clk_core`` insertion 1.462 to 2.574 ns, skew 1.112 ns
     - pass
   * - ``build/flow/top/eco.odb``
     - channels 26.46 um and 26.46 um, spine 499.20 um, ``clk_core`` insertion 2.076 to
       5.303 ns (skew 3.227 ns), ``clk_reg`` 0.910 to 1.616 ns, ``tck`` 4.066 to 5.529 ns
     - pass

The earliest clock pin of the routed partition is the descriptor memory's, so its skew
includes the memories, which the clock tree stage hangs on the register tree's leaves.
At the top the earliest ``clk_core`` pins are the partitions' clock pins, which are
clocked ahead of the top's registers by the partitions' insertion delay.

Memory enables
--------------

Every macro wrapper raises a port's memory enable (``A_MEN``, ``B_MEN``) only in a cycle
in which that port reads or writes. ``tests/sram_enable/run.sh`` checks this on the
bench. It builds the bench in Verilator with a monitor bound to every port of each macro
type, runs the ``workload``, ``partial``, ``idle`` and ``mbist`` runs with the design
file's plusargs, and counts for each macro port the clock edges, the functional and BIST
enables, and the idle enables. An idle enable is a clock edge at which ``MEN`` is high
with ``WEN`` and ``REN`` both low, in the functional set or the BIST set. Both sets are
checked whatever the BIST select holds. The check fails on an idle enable, on a failing
bench run, when a run reports other than the 14 ports of the ten macros, and when a port
is never enabled in functional use or by its BIST engine.

Edges are counted on each macro's own clock pin, so the gated partition clocks give fewer
cycles than the top's. The Verilator build uses simple models of ``sg13g2_slgcp_1`` and
``sg13g2_mux2_2``, because the kit's cell models take their inputs through timing-check
delays that Verilator does not drive. To see the check fail on a bad input, which holds
the single-port wrapper's enable high, run::

   tests/sram_enable/run.sh --patch tests/faults/sram_enable_always_on.patch --tests idle --expect-fail

The four runs of ``tests/sram_enable/run.sh`` on the RTL and bench of commit 6afddc2
found no idle enable in 1,460,511 enable cycles. The build and the four runs took 44 s.

.. list-table::
   :header-rows: 1
   :widths: 40 8 17 17 18

   * - Macro
     - Port
     - Enables
     - BIST enables
     - Idle enables
   * - Descriptors, ``u_part0`` to ``u_part3``
     - A
     - 28,462 to 62,844
     - 82,006
     - 0
   * - Histogram, ``u_part0`` to ``u_part3``
     - A
     - 14,701 to 39,993
     - 30,720
     - 0
   * - Histogram, ``u_part0`` to ``u_part3``
     - B
     - 19,521 to 44,813
     - 30,860
     - 0
   * - Dwell record
     - A
     - 333,876
     - 82,007
     - 0
   * - Report queue
     - A
     - 245
     - 30,859
     - 0

Scan shift simulation
---------------------

``tests/scan_shift/run.sh`` shifts all ten scan chains at the top of the flat gate-level
design, which is the top's netlist with the partition's netlist as ``rdet_part`` in all
four places. By default it reads the routed netlists ``build/flow/top/final.v`` and
``build/flow/part/final.v``. You can give two other netlists (the top's first), or write
both from the flow's databases of one stage::

   tests/scan_shift/run.sh --from-db place

The chains are first traced through the netlists from ``scan_in[k]`` to ``scan_out[k]``,
through buffers, inverters, scan flops, lockup latches and the partitions. A chain's
length is the number of scan flops on it. The trace fails when a path breaks, forks or
loops, or when a scan flop of either level is on no chain, and it names every scan flop
that is clocked on the falling edge.

All ten chains are then shifted together with ``test_mode``, ``scan_en``, ``rst_core_n``,
``rst_reg_n`` and ``trst_n`` held at 1 and ``clk_core`` and ``clk_reg`` held at 0, so
``tck`` clocks every register through the test clock muxes. No reset is applied, because
the shift must not depend on one. Two simulations run side by side:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Run
     - Simulator and cell models
     - Netlist
     - Bits on each chain
   * - flush
     - Verilator (two-state) with models written by Yosys from the kit's typical Liberty
       and the two clock gates modelled by hand
     - the whole design with the SRAM models, fill and antenna cells removed
     - zeros, ones and random bits, each 2L + 16 long, then L + 16 random bits
   * - window
     - Icarus (four-state) with the kit's Verilog models and 1 ns on every register output
     - only the cells that reach a scan output, with the data input of every scan flop cut
     - L + 512 random bits

L is the longest traced chain and the random bits come from seed 2024 (``--seed``). A
chain passes when every output sampled after the chain has filled is known and equals the
input delayed by exactly the traced length. The flush also measures the delay of the first
one after the zeros. A chain of length 0 fails, and so does a missing file, tool or sample.
Logs and copies of the netlists are written under ``build/scan/``.

The window is cut down and kept short because Icarus is slow on this design. Even without
the data logic it took 178 s for the 3,020 cycles of the placed run. The cut changes nothing while
every scan enable is 1, and a flop whose scan enable is 0 takes an undriven data input, so
it shows as unknown. The register outputs are delayed because the kit's flop models switch
in the same time step as the clock edge, and a flop behind more zero-delay clock buffers
would otherwise take the new bit of the flop before it.

Results
~~~~~~~

The table comes from commit ef2ff8e. The placed run is ``tests/scan_shift/run.sh --from-db
place`` on the placed databases of both levels. The mixed run takes the placed top that the
first run wrote and the routed partition::

   BUILD_DIR=build/scan/mixed tests/scan_shift/run.sh build/scan/top_place.v build/flow/part/final.v

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 18 30

   * - Chains
     - Scan flops
     - Lockup latches
     - Shift delay
     - Result
   * - 0, 2, 4, 6
     - 2,158
     - 0
     - 2,158
     - pass
   * - 1, 3, 5, 7
     - 2,159
     - 0
     - 2,159
     - pass
   * - 8
     - 2,507
     - 1
     - 2,506
     - fail
   * - 9
     - 2,508
     - 1
     - 2,508
     - pass

Both runs and both simulations give the same figures. The flat design holds 135,031 cells
in the placed run and 144,315 in the mixed run once 715,312 fill and antenna cells are
removed.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Run
     - Verilator build
     - Flush
     - Window
     - Whole run
   * - placed
     - 109 s
     - 0.6 s
     - 178 s
     - 187 s
   * - mixed
     - 120 s
     - 0.7 s
     - 227 s
     - 238 s

Chain 8 fails because the TAP's ``tdo`` register, which is launched on the falling edge of
``tck``, has been made a scan flop (``tdo_reg``, flop 22 of the chain). It takes the bit of
the rising-edge flop before it half a cycle later, so the chain shifts in one cycle fewer
than it has flops. The specification leaves the TAP's registers out of the chains, but in
the flat netlist this register is named after its port and the top's scan exclusion does
not match it. With its clock pin moved to a rising-edge clock in a copy of the placed top,
all ten chains passed in both simulations, so neither lockup latch adds a cycle.

Planted faults
~~~~~~~~~~~~~~

Each fault file edits a copy of the netlists. With ``--expect-fail`` the run passes only
when it fails in the way that the file states::

   tests/scan_shift/run.sh --fault tests/faults/scan_open_link.txt --expect-fail \
     build/scan/place/top_place.v build/scan/place/part_place.v

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Edit
     - Failure required
   * - ``scan_open_link``
     - the scan input of flop 1000 on the partition's chain 1 is left open
     - unknown values on chain 1 in the window
   * - ``scan_capture_flop``
     - flop 700 on the partition's chain 0 has its scan enable tied low
     - wrong bits on chain 0 in the flush
   * - ``scan_swap_links``
     - flops 1200 and 1201 on chain 9 swap their scan inputs
     - a scan flop on no chain in the trace

All three passed at commit ef2ff8e on the netlists that the placed run wrote. Note that
the swapped inputs leave a working chain one flop shorter, which the simulations alone
accept.

The default run on the routed top has not been made, because ``build/flow/top/final.v``
did not exist yet. The simulations have no delays, so they check connections and the
order of clock edges but not shift timing, which is left to static timing in the
``shift`` mode. Capture with ``scan_en`` at 0 is not simulated. The four-state window sees
512 bits of each chain after it has filled, not the whole flush, and the two-state flush
cannot show an unknown value.

Power ratios
------------

The requirements limit the standard-cell power of the idle and partial-load runs to 15%
and 40% of full load, and ask for at least 90% of flops behind clock gates. The ten SRAMs
are left out of both sides of each ratio. ``tests/power/run.sh`` measures all three
figures on the flat gate-level design, which is the top's netlist with the partition's
netlist as ``rdet_part`` in all four places. By default it reads the routed netlists
``build/flow/top/final.v`` and ``build/flow/part/final.v``, and you can name others with
``--top`` and ``--part``. Give each level's parasitics with ``--top-spef`` and
``--part-spef``::

   tests/power/run.sh --top-spef TOP_SPEF --part-spef build/flow/part/views/rdet_part_typ.spef

The flow writes no SPEF of the top, so you extract one from its final database, with the
rules that the partition's views use::

   LEVEL=top CORNER=typ DB=build/flow/top/eco.odb SPEF=TOP_SPEF \
     openroad -no_init -exit tests/power/extract.tcl

Each ratio compares two windows of the bench:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Load
     - Bench run
     - Window
   * - full
     - ``workload``
     - the longest back-to-back run of frames
   * - partial
     - ``partial``
     - the longest back-to-back run of frames
   * - idle
     - ``idle``
     - the longest gap without frames, from 2,000 cycles after the last frame

The script runs the bench on the RTL first and takes each window from its ``FIGURE``
lines. It then builds the bench on the flat netlists in Verilator from the pieces in
``tests/gatesim``: cell models written by Yosys from the kit's typical Liberty, the two
clock gates modelled by hand, and the kit's SRAM models. Fill cells are left out of the
simulation, and instance names are made plain for it and restored in the activity. Each
window is traced to SAIF over that window only. A window longer than 450 us is split into
segments that separate runs trace, at most four at once, and their counts are summed.
Every gate-level run must pass the bench and report the same window as the RTL run.

Verilator's SAIF writer counts a toggle for every bit that is 1 when the trace opens. Each
run therefore also writes a trace that is closed as soon as it opens, and its counts are
subtracted. In a trial on the placed design the idle power read 5% higher without this.

The activity is read into OpenSTA under ``TOP/rdet_tb/dut`` at the typical corner
(1.20 V, 25 C, for cells and SRAMs) with ``constraints/rdet_top_func.sdc``. The
partition's SPEF is read once for each of ``u_part0`` to ``u_part3``. For a level without
SPEF, every net's wire load is estimated from the kit's wire-load model that its area
table selects for one partition's cell area, and the log says so. Standard-cell power is
the sum over every kit cell of both levels, fill cells included, and the SRAMs are summed
apart.

A flop is behind a clock gate when the walk back from its clock pin, through buffers,
inverters and the test clock muxes (which select the functional clock in ``func``),
reaches a ``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. Every sequential kit cell except the
clock gates is counted, lockup latches included. The root gates put every partition flop
behind a gate, so each level's share of flops whose nearest gate lies in that level is
checked as well.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Fails when
   * - Idle power
     - over 0.15 of full load
   * - Partial-load power
     - over 0.40 of full load
   * - Annotation
     - the activity covers less than 99% of the pins that OpenSTA counts (leaf pins and
       ports)
   * - Clock gating
     - under 90% of flops flat, or under 90% in any level
   * - Runs
     - a bench run fails, a gate-level window differs from the RTL's, a trace cannot be
       read, OpenSTA reports an error or a warning, or a tool or input is missing

Results are written under ``build/power/run/`` unless you give ``--out``, and ``--builds``
lets another run reuse the simulators.

Results
~~~~~~~

The routed run is from commit 3a11e14 on copies of ``build/flow/top/final.v`` and
``build/flow/part/final.v`` (both from the ``eco`` stage), the partition's typical SPEF
view and the top's SPEF extracted as shown above. The mixed run (commit 9167529) takes
the placed top without parasitics and the same routed partition with its SPEF. The placed
run (commit f180e93) takes both levels from netlists written with ``write_verilog`` from
``build/flow/top/place.odb`` and ``build/flow/part/place.odb``, without parasitics. Each
was ``tests/power/run.sh`` with those files.

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 14 12 12 12

   * - Run
     - Wire load
     - Full load
     - Partial load
     - Idle
     - Partial / full
     - Idle / full
   * - routed
     - SPEF, both levels
     - 91.37 mW
     - 30.39 mW
     - 9.51 mW
     - 0.333
     - 0.104
   * - mixed
     - model ``100k`` (top), SPEF (partition)
     - 84.91 mW
     - 22.48 mW
     - 1.02 mW
     - 0.265
     - 0.012
   * - placed
     - model ``100k``, both levels
     - 166.96 mW
     - 43.16 mW
     - 1.01 mW
     - 0.259
     - 0.006

Every run passed, with all of the 519,746 pins counted in the routed run annotated. The
SRAMs took 2.43 mW, 0.86 mW and 0.003 mW of the routed run's three windows. In the
routed idle window 85% of the standard-cell power (8.09 mW) is in the clock network. The
partitions' root gates are closed, but the top's clock tree from ``clk_core`` to the
gates keeps running. The placed top had no clock tree, which is why the idle power rose
tenfold once the top was routed. With the wire-load model on the partitions, the placed
run's switching power at full load is 144.5 mW, against 33.4 mW in the mixed run, where
only the partitions changed to their routed netlist and SPEF. A run without parasitics is
therefore only a first look.

The clock gating count was the same in all three runs:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - Flops
     - Behind a gate of the level
     - Share
   * - ``rdet_top``, own logic
     - 5,104
     - 4,813
     - 94.3%
   * - ``u_part0`` to ``u_part3``, each
     - 4,317
     - 4,234
     - 98.1%
   * - flat, behind any gate
     - 22,372
     - 22,081
     - 98.7%

Counting only the gates of each flop's own level, 21,749 of the 22,372 flops (97.2%) are
behind a gate. The 291 ungated flops are clocked straight from ``clk_core`` (243),
``tck`` (42) and ``clk_reg`` (6).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Run
     - Gate-level build
     - Gate-level runs
     - Power analysis
     - Whole run
   * - routed
     - 690 s
     - 232 s
     - 67 s
     - 1,067 s
   * - placed
     - 431 s
     - 189 s
     - 26 s
     - 701 s

Planted faults
~~~~~~~~~~~~~~

``tests/power/faults.sh --from DIR`` feeds the checks bad inputs. It reuses the netlists,
activity and simulators of a passing run in DIR and passes only when each check fails in
the way shown. ``--slow`` adds the bench on bypassed gates, which needs a build of its
own::

   tests/power/faults.sh --from build/power/run --slow

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Case
     - Bad input
     - Failure required
   * - ``missing_netlist``
     - a top netlist that does not exist
     - the input is reported missing
   * - ``bypassed_gates``
     - every clock gate replaced by a buffer (``tests/faults/power_bypass_gates.py``)
     - gating under 90%, flat and in every level
   * - ``idle_as_full``
     - the full-load activity given for the idle and partial-load windows
     - both ratios at 1.0
   * - ``wrong_scope``
     - the activity read under a scope that the design lacks
     - no pin annotated
   * - ``shifted_window``
     - an idle window 1 us later than the bench reports
     - the gate-level window differs from the recorded one
   * - ``truncated_trace``
     - an opening trace cut short
     - the traces differ in length
   * - ``cell_without_function``
     - a Liberty cell with no output function
     - no model for the cell
   * - ``bypassed_gates_bench``
     - the bypassed netlists simulated
     - the gate-level bench fails

All eight cases failed as required at commit 3a11e14 on the routed run's files. The
bench on bypassed gates stopped on ``frm_tready`` never rising after reset, and the
``--slow`` set took 944 s in all.

The simulation has no delays, so glitches are not counted and the combinational power is
low, most of all at full load. It is two-state, so no unknown value is seen. Only the
typical corner and the ``func`` mode are analysed, with one SPEF for all four partitions.
At the opening of each trace segment the toggles of one time step are lost. The SRAMs are
reported but not judged.
