steenbok-rdet specification
===========================

steenbok-rdet finds shipborne radars in the spectrogram of a coastal CBRS receiver's
channelizer. Each frame is one column of 16 channels. Four identical partitions
(``rdet_part``, instances ``u_part0`` to ``u_part3``) run matched filters, pulse
extraction and PRI fitting on four channels each. The top (``rdet_top``) fans frames
out, fits antenna scan modulation, keeps a confidence for each channel and queues
incumbent reports for the host. Ports and registers are given in the Interface page.
The block is built in IHP SG13G2 for ``clk_core`` at 115 MHz (8.696 ns).

All arithmetic below is exact. The reference model in ``model/`` follows this page
bit for bit and the testbench compares the design with it.

Frame path
----------

A frame accepted at a rising edge of ``clk_core`` is held in the top's input register
at the foot of the spine, together with its frame time (cycle 1). At the next edge it
moves into the fan-out register of each partition with at least one enabled channel,
placed beside that partition's pins (cycle 2). A partition with no enabled channel keeps
its fan-out register unchanged, so its pins and its clock stay quiet. At the next edge
the frame enters the partition's sample history (cycle 3). Every partition receives a
frame in the same cycle, so descriptors from all four carry the same frame time.

Matched filters
~~~~~~~~~~~~~~~

Each partition keeps, for each of its four channels, the last 16 samples
x(0) to x(15), x(15) being the newest. Sample x = I + jQ. Template t has ternary
coefficients a(j) + j b(j) for tap j (coding in the Interface page). The filter forms
the correlation with the conjugate template

  Re = sum over j of ( I(j) a(j) + Q(j) b(j) )

  Im = sum over j of ( Q(j) a(j) - I(j) b(j) )

and the statistic ``stat = |Re| + |Im|``, which is at most 8,192 and is kept in 14 bits.

``TEMPLATES`` engines (6, set in ``rdet_pkg``) each evaluate one template. They take
one channel at a time and 8 taps a cycle, so a channel takes 2 cycles and the four
channels 8 of the 12 cycles of a frame. A tap selector shared by the engines presents
the 8 samples of the current channel and half.

Peak selection and pulses
~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel and frame, template t fires when ``stat(t) > THRESH[t]``. The peak
selector keeps the largest statistic among the templates that fire, and the lowest
template index among equal ones. The first 16 frames that enter a partition after a
channel's enable is written never fire on that channel.

The pulse extractor keeps one state per channel. A pulse starts at the first frame in
which the channel fires and ends at the first frame in which it does not. Its descriptor
is

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:32
     - Arrival, the frame time of the first frame of the pulse
   * - 31:20
     - Width in frames, saturating at 4,095
   * - 19:4
     - Peak amplitude, the largest selected statistic of the pulse
   * - 3:0
     - Template of the first frame that reached the peak amplitude

At its end a descriptor is written to the next slot of the channel's ring of 128 in the
descriptor memory (address {channel, slot}), the ring's fill count rises by one up to
128, the descriptor is queued for the PRI fitter if its 4-entry queue has room, and a
descriptor event is sent to the top. The descriptor being correlated holds one of the
queue's entries. Descriptors that one frame ends are written and queued in local channel
order, 0 first. A descriptor that finds the fitter queue full is stored and sent but not
correlated, and ``DROP_COUNT.queue`` counts it.

PRI fitter
~~~~~~~~~~

The fitter takes queued descriptors in order. For a descriptor of channel c with
arrival T, written when the ring held F older entries, it reads the ring from the
newest older entry towards the oldest, one read a cycle, for at most F entries. For
each entry with arrival A it forms the difference D = T - A modulo 2^32 and the bin
``D >> BIN_SHIFT``. The scan stops at the first entry whose bin is 64 or more, or whose
difference is smaller than the previous entry's (a wrapped time). Every other entry adds
one to histogram word {c, bin}, a 32-bit count.

When the scan has updated at least one bin, the fitter sends a PRI event with the bin
whose count after its update was largest (the earliest in the scan among equal counts)
and that count, saturated to 65,535. A scan that updates nothing sends no PRI event.

A descriptor holds the fitter for 10 cycles plus one for each entry that it adds to a
bin. A scan that updates nothing takes at most 9 cycles, and a bin clear adds 66. Each
descriptor write or ``DESC_LO`` or ``DESC_HI`` read during the reads adds one cycle, as
does a descriptor write in the cycle that sends the PRI event.

The histogram update is a three-stage pipeline: read the count on the two-port memory's
port A, register it, then add one and write it on port B. An update of the same bin
one or two cycles earlier has not reached the memory when the next one reads, so the
increment stage takes the youngest value in flight for that bin instead of the memory's.
This sustains one update a cycle with no stall.

When ``PRI_EPOCH`` is not 0 the partition counts dwell ends from the frame times (a
dwell ends with a frame whose low k bits are all ones) and ends an epoch every
``PRI_EPOCH`` dwells. It counts the dwell ends of the frames that it receives while
``PRI_EPOCH`` is not 0, from 0 after a reset, so a partition with no enabled channel
counts none. Each descriptor carries the parity of the epoch of the frame that ended its
pulse. Before the first descriptor of channel c written after an epoch end is
correlated, the fitter clears channel c's 64 bins. Descriptors written before the epoch
end are correlated into the old counts. Enabling a channel also clears its bins before
its next descriptor is correlated.

Events
~~~~~~

Descriptor and PRI events enter an 8-entry event queue in the order they are made. An
event that finds it full is lost and ``DROP_COUNT.event`` counts it. The partition sends
an event with ``evt_valid`` for one cycle and only while it holds a credit. It starts
with 4 credits, spends one per event and gets one back for each cycle of ``evt_credit``.
The top pushes every event into a 4-entry FIFO for that partition and returns a credit
when it pops an entry, so no event is ever taken twice or lost at the edge.

Dwells and the dwell record
---------------------------

A dwell is 2^k frames (``DWELL_K``, k from 12 to 24): dwell n holds the frames whose
time, shifted right by k, is n. Every event carries the parity of its dwell (bit k of
the frame time of the frame that ended the pulse). The top keeps two banks of
per-channel accumulators, one for each parity. A descriptor event raises its channel's
pulse count (16 bits, saturating) and peak amplitude, and records the template of the
strongest pulse, the first among equal ones. A qualifying PRI event (Interface page,
``PRI_WINDOW``) adds one to the channel's PRI hit count (saturating at 15) and records
its bin.

Dwell n closes when the 64th frame of dwell n+1 is accepted. The 64 frames let the
events of dwell n's last frames arrive, whatever the fitter's backlog. An event whose
dwell has already closed is discarded and counted in ``LATE_EVENTS``. At the close, for
each channel in turn,

#. the dwell word {pulse count, peak amplitude} is written to the dwell record at
   {channel, n mod 32},
#. confidence takes the PRI hits times ``pri_step``, then the pending scan detection
   times ``scan_step``, each added with saturation at 255, and then loses ``leak`` with
   saturation at 0,
#. the detected state becomes present when confidence is at or above ``raise``, and
   absent when it is at or below ``clear``, and otherwise stays (where both hold, it
   becomes present),
#. the channel's report fields (template, PRI bin, scan lag, confidence) take the
   dwell's values where the dwell had any, and the bank is cleared for the next dwell
   of its parity.

The close then starts one pass of the scan-modulation fitter. A pass takes about
17,500 cycles, less than the shortest dwell (49,152 cycles), so each pass ends before
the next close, which applies its detections.

Scan-modulation fitter
~~~~~~~~~~~~~~~~~~~~~~

A rotating antenna sweeps the receiver once per revolution, so the dwell amplitudes
of a scanning radar repeat with the rotation period. For each enabled channel c the
fitter reads the 32 dwell amplitudes a(0) to a(31) (slot order) and forms

  R(L) = sum over i of a(i) a((i + L) mod 32), for L = 0 to 16

  S = sum over i of a(i)

  C(L) = R(L) - floor(S^2 / 32)

with one 16 x 16 multiplier in two pipeline stages and two reads per product. An empty
channel or a steady emitter gives R(L) equal to R(0) at every lag and so C(L) = 0, and
C is used for that reason. Lags above 16 mirror those below, since R(L) = R(32 - L).

Let L1 be the first lag from 1 to 16 with C(L1) at or below 0. The best lag is the lag
above L1, up to 16, with the largest C (the smallest lag among equal ones). Channel c
has a scan detection when L1 exists, a best lag exists, C(0) > 0,
C(0) >= 64 ``SCAN_FLOOR``, C(best) > 0 and 256 C(best) >= ``SCAN_FRAC`` C(0). Searching
only beyond the first non-positive lag rejects the slow decay that an emitter which
switched on partway through the record gives at small lags.

Confidence and reports
----------------------

Each channel has an 8-bit confidence, a detected state and a reported state.
Reporting is driven by level, so no change of state is lost. A channel whose detected
and reported states differ is pending. Whenever the report queue has two free words and no
dwell close is in progress, the top picks one pending channel round-robin (starting
after the last one picked, and at channel 0 after a reset) and writes its report, two words in two cycles, and the channel's reported state becomes
the detected state it wrote. A channel whose detected state returns before it is
reported sends nothing. A report is word 0 (present, channel, template, PRI bin, scan
lag and confidence) and word 1 (the frame time of the last dwell close). The report
queue holds 128 reports in a 256 x 32 memory and one more on ``rpt_tdata``, so
``QUEUE_STATUS`` reaches 258, and it sends one report per beat.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 14 28

   * - Memory
     - Macro
     - Count
     - Where
     - Address
   * - Descriptors
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - each partition
     - {channel, slot}
   * - PRI histogram
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - each partition
     - {channel, bin}, port A reads, port B writes
   * - Dwell record
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - top
     - {channel, dwell mod 32}
   * - Report queue
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - top
     - circular

Each macro sits behind a wrapper that ties its delay inputs high and raises a memory
enable only in a cycle with an access. Read data goes straight into a register, because
the macros' clock-to-output is 5.2 to 6.5 ns at the slow corner against the 8.696 ns
period.

The macros power up with unknown contents. After every core reset and every BIST run
the top clears all 512 dwell-record words and each partition its 256 histogram words,
one write a cycle, before ``frm_tready`` rises. Descriptor rings are never read beyond
their fill count, so they need no clear.

Clocks, resets and modes
------------------------

The three clocks ``clk_core`` (8.696 ns), ``clk_reg`` (40 ns) and ``tck`` (50 ns) are
mutually asynchronous. Partitions have one clock and no crossings. The crossings are

- the register bridge, a toggle handshake with data held steady while the toggle crosses,
  in which each half also watches the other half's synchronized reset, and the register
  half watches the core's combined reset, which includes a BIST run. The request words
  that the register half holds have no reset, so a reset of either half never changes
  an access that the core half is taking,
- the BIST control and status, level signals through two-flop synchronizers, with the
  status read only after ``done``,
- the three resets, each through a reset synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk_core``, ``clk_reg``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``tck`` only, on every register through the test clock muxes
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - ``clk_core``, ``clk_reg``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0, the macros' BIST select 1

A BIST run holds the functional logic of both levels in reset. Each level raises its
macros' BIST select two cycles after that reset starts and drops it two cycles before
the reset ends, on an abort too, because the macros allow no access in the cycle before
or after a change of BIST select. The reset lasts at least 24 core cycles even when the
run is aborted at once, so that the register half of the bridge sees it.

Clock gating
------------

Each partition's clock passes a root clock gate (``sg13g2_slgcp_1``) in the spine
beside that partition's clock pin. Its test enable is ``test_mode``, so in test mode it
passes the clock whatever its enable flop holds. The enable is the output of one flop
placed beside the gate, with no logic between them, and that flop's input is at most
two gate levels deep. The enable is on while the partition has an enabled channel and a
frame is in the fan-out stages, while the partition reports ``busy``, while a
configuration access to it is in progress, during BIST, and in reset and for 8 cycles
after. Inside both levels, registers with a common enable share a clock gate made in
synthesis with ``scan_en`` as its test enable, so that at least 90% of flops sit
behind a gate.

Clock trees
-----------

Each level's tree is built by OpenROAD's tree builder from its clock pin, in clusters of
at most 8 sinks, since the cells' fanout limit of 8 binds the tree too. The macros' clock
pins are taken off the builder's macro tree and hung on the nearest leaf of the register
tree with room, so that a macro is clocked with the registers that feed it.

At the top, the core's test clock mux drives two root buffers of its own before the
tree is built, the ``tck`` port a third and the register port's test clock mux a fourth.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Root buffer
     - Loads
   * - ``partition_clock_root``
     - The four root gates, and through them the partitions' clock pins
   * - ``top_clock_root``
     - Every other register, clock gate and macro of the top
   * - ``tap_clock_root``
     - The registers on ``tck`` (the TAP's and the synchronizers' in that domain), while
       the test clock muxes take ``tck`` from the port
   * - ``reg_clock_root``
     - The registers and clock gates on ``clk_reg``

Once the tree is built, each partition's clock pin gets an ``sg13g2_buf_8`` beside its
root gate, since the gate is a weak cell and the pin can lie a few hundred microns away
across the spine. Then four delays are set at the slow corner by chains of
``sg13g2_buf_2`` after a root buffer.

- Registers behind a clock gate arrive later than free ones by the gate and its own
  tree. Every branch of the top's tree (each gate's registers, and each leaf's free
  registers) whose mean arrival lies below the 90th percentile of the branches is
  delayed towards it.
- The earlier of ``partition_clock_root`` and ``top_clock_root`` is then delayed, so that
  the partitions' registers, behind the insertion delay in their timing view, and the
  top's registers are clocked together on average.
- ``tap_clock_root`` is delayed to the latency that the muxed tree has from the ``tck``
  input of the mux, so that in ``shift`` the registers at the ``tck`` ports (the TAP's,
  and the scan chains' ends behind the mux) lie within the sign-off skew of their mean.
- ``reg_clock_root`` is delayed in the same way, since in ``shift`` the register port's
  tree also runs on ``tck``, behind its own mux, and launches into the core's
  synchronizers and the ``reg_rdata`` outputs.

Hold is then repaired at the slow and fast corners with a margin of 0.08 ns, with the
delay cells free at the top, where up to 1 ns of skew is left between gated branches.

Test
----

The JTAG TAP has IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. Each level has one BIST
engine for its two macros. It runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) with a solid and then a checkerboard background, followed by a
bit-mask pass that writes a pattern under a mask of alternate bits and checks that the
masked bits kept their values. It covers both ports of the two-port macro, each as
reader and writer. A mismatch sets the macro's fail bit.

There are 10 scan chains. Chains 0 to 7 run through the two chains of each partition
(chains 2p and 2p+1 through partition p) and chains 8 and 9 hold the top's registers.
The TAP's own registers, every falling-edge register and the first stage of every
synchronizer are left out. The one exception is bit 0 of the TAP's instruction shift
register, which synthesis leaves unnamed and which therefore sits on chain 8. Every
chain ends on a register with an asynchronous reset, because ``scan_out`` follows that
register in functional mode and must be known from reset on. In
``shift`` every register runs on ``tck`` through the test clock muxes. In test mode the
reset synchronizers and the BIST hold are bypassed, so each domain is reset straight from
its reset pin and no shifting register can reset logic during a shift.

Size
----

The partition was first synthesized with ``TEMPLATES`` at the planned 8 and gave
28,834 cells without ABC's buffers, against an estimate of 17,500. Each filter engine is
about 1,900 cells, so ``TEMPLATES`` is set to 6, the lowest accepted value and the one
nearest the estimate, at the same throughput. The figures below are from synthesis with
the flow's shared clock gates, without buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Cells
     - Estimate
     - Flops behind a clock gate
   * - ``rdet_part`` (``TEMPLATES`` = 6)
     - 24,437
     - 17,500
     - 4,234 of 4,317 (98.1%)
   * - ``rdet_top``, own logic
     - 16,853
     - 12,000
     - 4,813 of 5,102 (94.3%)

The units that exceed their estimates most are the filter engines and tap selector,
which register the tap controls and the sums I+Q and I-Q to meet the period, and the
top's two banks of dwell accumulators (1,408 flops), which let events of two dwells be
in flight at once. These figures are estimates of the function, not targets, and the
locked size limits (35,000 and 24,000 cells) hold.

RTL freeze
----------

The RTL is frozen at commit 450d912. Its last changes came from the ``rtl`` check of run 04,
which found registers that synthesis merged with others of equal value: the PRI fitter's
own copy of the frame time (the fitter now reads the sample history's), the low bit of
the tap sum and the tap difference, which are both I[0] xor Q[0] (now formed once from the
registered samples), and the upper template bits of the peak selector's candidates, which
equal the candidate's index. Synthesis also keeps the RTL's state encodings
(``synth -nofsm``). The ``rtl`` check then passed on the synthesized partition.

From freeze on, an RTL change needs a reason from a report, a review finding or a failing
test, and its run record gives that reason. The changes since freeze are the four repairs
of run 14 (templates, dwell banks and epoch tags after a ``DWELL_K`` change, the TAP's
update edge, the bridge's held words), each with a bench test that fails without it.
Coverage is part of CI from freeze on. At
freeze the testbench covers 99.1% of lines and 98.6% of branches in the partition and
99.2% and 97.2% at the top (``signoff`` coverage on commit 450d912).

Floorplan
---------

The partition's core is derived from its synthesis. The cells take 407,000 um2, scan
flops add 14.5 um2 for each of 4,317 flops and the clock tree and timing repair add
about 17.5%, which gives 552,000 um2. With the two macros (246,370 um2) the core at 54%
utilization is 1.478 mm2, set as 1,409.28 x 1,047.06 um (die 1,428.48 x 1,062.18 um).

The routed partition of run 05 measures 553,586 um2 of cells (30,332 placed cells, fill
left out) and 246,369 um2 of macros, 54.2% of that core. At 54% the same cells give the
outline below, on the site grid (0.48 x 3.78 um) with one row more than the core as set.
The difference is 0.4% of the area, so the core stays as set, and the sign-off
configurations hold it, with utilization between 53.5% and 54.5%, as goals.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Outline at 54% (run 05)
     - Size (um)
     - Area (um2)
   * - Partition core
     - 1,409.76 x 1,050.84
     - 1,481,432
   * - Partition die
     - 1,428.96 x 1,065.96
     - 1,523,214
   * - Top die
     - 3,376.32 x 2,233.98 (aspect 1.51)
     - 7,542,631

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Placement
   * - Descriptor memory
     - Strip along the south edge at the west end, MX, pins facing north
   * - Histogram memory
     - Strip along the north edge at the west end, R0, pins facing south
   * - Macro halo
     - 20 um
   * - Signal pins
     - Metal3, in a 330 um band of the east edge nearest the die's centre line
   * - Routing
     - Metal2 to Metal5, tracks at 0.48 um (x) and 0.42 um (y)
   * - Grid
     - Metal1 rails, TopMetal1 straps carrying the supply pins, Metal5 straps over the
       rows and across the macros' Metal4 supply pins

The partition's grid carries its supply on TopMetal1 straps (2.2 um wide, one pair every
75.6 um) and Metal5 straps. The Metal1 rails reach the TopMetal1 straps through via
stacks at every crossing. Over the macros, Metal5 straps (1.6 um, 15.12 um pitch) cross
the macros' Metal4 supply pins and join TopMetal1. Over the rows, one pair of Metal5
straps every 75.6 um joins the TopMetal1 straps at their crossings, so the grid is a
mesh on both layers.

The Metal5 straps over the rows are sized by routing, not by IR drop. The partition's
share of the IR limit is 0.8% at full load, and run 05 measured 0.053% with TopMetal1
alone, so the straps need carry little current. Metal5 is the partition's top
horizontal layer and takes the long east-west routes beside the macro strips, so the
straps are kept narrow. A 1.2 um strap and its spacing block 4 of the 0.42 um Metal5
tracks, 8 tracks a pair in every 180, or 4.4%. Each strap lies centred between two
rails, about 1 um from each. A strap that comes within reach of a rail's via stack
removes that stack at every crossing, and pdngen then stops (PDN-0179, unable to repair
the unconnected rails). A strap of any width from 0.6 um up failed where it lay over a rail,
and straps of 2.0 um failed even when centred between rails.

The top is 3,375.36 x 2,249.10 um (aspect 1.501). A 499.2 um spine runs north to south in
the middle. Partition 0 lies south-west (MX), 1 north-west (R0), 2 north-east (MY) and
3 south-east (R180), so every partition's pin band faces the spine next to the clock
root. The channels between partitions 0 and 1 and between 2 and 3 are seven rows (26.46 um),
within the 30 um limit. Soft blockages keep the placer out of both channels, so that
only repeaters stand there (the west channel's first 100 um stay open for the ``tdo``
register). An
83.16 um margin (22 rows) below partitions 0 and 3 carries the register port's nets to the spine's
foot. The frame and report stream pins sit on the south edge in channel order, west to
east, alternating Metal2 and Metal4, with ``clk_core`` and ``rst_core_n`` between the
streams. The register port's pins sit at the south end of the west edge and the JTAG and
scan pins at the mouth of the channel between partitions 0 and 1. The dwell record and
report queue sit at the north end of the spine with their pins facing south. The top's
rows stop 1 um from each memory, so that an antenna diode can be placed under a memory
pin, and a 20 um placement blockage keeps other cells away. Fillers within 4 um of a
memory's west or east edge are removed in the last flow stage, since the kit's well rules
want 3.2 um of PWell between a memory's N-buried layer and a row's N-well. The top
routes up to TopMetal1 and carries its grid on TopMetal2, joined to the partitions'
TopMetal1 pins. The six taps of each rail lie at the centres of a 3 x 2 tiling of the
die, on the TopMetal2 straps that pass through the tile centres: VDD at x = 562.56,
1,687.68 and 2,812.80 um and y = 562.28 and 1,686.88 um, each VSS tap on the next strap,
28.11 um above its VDD tap.

The memories stand at the spine's north end, and not at its foot beside the report
stream's pins, for room. Each is 416.64 um wide, so the two take all but 83 um of the
spine's 499.20 um width, and stacked with their 40 um channel and halo 370 um of its
height. The foot must hold the 326 stream pins along 468 um of the south edge, the
stage-1 input registers of the 256 frame bits and the frame time beside them, the report
output registers, the clock pin and root, and the register port's 81 nets arriving from
the west margin. With the memories there, the stage-1 registers would stand north of
them or in the 83 um beside them, and every frame bit would cross the memories' rows
towards the fan-out registers in the spine's middle, inside the frame path's fixed
three cycles. At the north end nothing else wants the room, and the scan-modulation
fitter, which reads the dwell record, stands beside them. The cost is on the report
queue's read: the registers that load ``rpt_tdata`` straight from the queue's read data
stand at the foot, so each report word crosses about 2 mm of spine in its read cycle.
That path closes because the memory's own clock-to-output (5.46 ns at the slow corner)
leaves room for the crossing (six buffers, 1.66 ns): in run 11's top at its routed stage
(build 11a, before the routed repair) it had +0.498 ns of slack at the slow corner. The
stream's output budget gains from the registers standing at the foot: ``rpt_tdata`` had
+2.795 ns against the 4.3 ns outside, and ``rpt_tready`` into the queue's counters
+0.932 ns, in the same report. Release 1.0's layout puts the memories, the output
registers and the pins in the same places; its own databases were not kept, so these
figures come from that later build.

Antennas across the partitions' edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract states the antenna figures of each signal pin: its net's metal
and cut area inside the partition by layer, and the gate and diffusion area joined to the
pin through each layer (Integration, Antennas). The top's flow reads that abstract, so its
antenna repair after global and detailed routing, and sign-off's antenna check, see the
gates and the drivers behind every partition pin. That check reads a block pin's
diffusion on every layer alike and leaves its partial metal out, so one case stays hidden
from it: an output whose driver joins the pin only above the pin's own layer (Metal3).
The top's wires on Metal3 and below then reach the gates that the output drives with no
diffusion joined. Before global routing the top's flow places a diode beside each such
gate, and nowhere else at a partition's edge; every other net across an edge is left to
the antenna repair (``flow/block_antennas.tcl``).

A diode protects a gate only from the layer at which it joins the gate's net. The cells'
pins are on Metal1 and signals are routed from Metal2, whose tracks run north to south, so
a gate's net starts on Metal2 at the gate. The flow moves every diode, its own and the
antenna repair's, to a free site in the row nearest the gate's pin (within ten rows) where
the diode's pin lies on the gate pin's Metal2 track, so that one Metal2 segment joins them
(``flow/diode_place.tcl``); a site under a hard placement blockage, such as the top's
memory halos before its routed stages, is not free, and a diode with no free site stays
where the repair put it.
The router's own antenna check leaves out the metal of a memory's or a partition's pins
and reads their diffusion on every layer, so after its repair each routed stage also
reckons every gate's ratio as the stricter reading of the kit's deck does, from the wires
and the pins' figures (``flow/lef_antennas.py``, ratios), and places a diode in the same
way beside each gate at 180 or more, 90% of the kit's ratio. On release 1.0's partition
that count gave 200.06 and 201.69 for the two gates that the deck put at 200.06 and
202.83. A partition gate that the partition joins to its input only from Metal4 or
Metal5 also has pieces of its own inside the partition below that layer; the partition's
abstract states their largest cumulative ratio for each input (``ANTENNAMAXAREACAR``), and
the top's count adds it where the partition joins the gate to the pin. After the last
routed stage the flow lists each diode's join layer against the
lowest layer of the wire at its gate (``flow/lef_antennas.py``, diodes), and the kit's deck
in its stricter reading checks every gate of both levels, the partitions merged into the
top (``make antenna``).

The partition's port budgets follow from registering both sides of its edge: each side
gets half of the period less the setup uncertainty, (8.696 - 0.26) / 2 = 4.2 ns in
``func`` and ``mbist``, and (50 - 1.5) / 2 = 24 ns in ``shift``.

Timing closure
--------------

Both levels are closed with OpenROAD against the sign-off corners: slow
(1.08 V, 125 C) for setup and fast (1.32 V, -40 C) for hold, with the 5% derates that
the constraints set. The flow reads the same cell Liberty as sign-off, the flow
platform's copy of the kit's cells. The kit's later revision differs by 1% to 2% and
put the flow's slack up to 0.25 ns below sign-off's at the top (run 05 databases).

Before routing, the repairs time estimated wires and aim above zero by a stage margin,
0.05 ns in the partition and 0.6 ns at the top, whose long spine paths the estimates
read faster than the routed extraction. After routing, the wires are extracted as
sign-off extracts them: the kit's extraction rules, the technology LEF's cut
resistances, and capacitance 12% up at the slow corner and 12% down at the fast one.
The SPEF is read before the constraints, so that the port budgets take their reference
registers with the wires, and again after them. Timed in this way, the flow's slack and
sign-off's agree within 0.002 ns on the 40 worst setup and hold endpoints of both levels
(run 05 databases), and within 0.002 ns on the worst endpoint of run 08's partition.
The tolerance is set at 0.05 ns. The routed repair is followed by a new route of every
net, which moved the worst path of run 08's partition by 0.13 ns (+0.063 ns repaired,
-0.068 ns routed again), so the repair aims 0.20 ns above zero. The last routed repair
then times the final wires, and where setup lies within the tolerance of zero, hold
misses or a slew or load limit is broken, it repairs them and routes again, for up to
three rounds, each in a session of its own. A second extraction in one session reads a
new route slow (by up to 0.53 ns on run 08's partition), so every round's route is timed
by the next session's first extraction.

Every repair holds data transitions to 1 ns at the slow corner, about 12% of the core
period. Liberty allows 2.5 ns, where a cell's delay grows steeply with its input
transition and a slow edge is easily disturbed by a neighbour's switching. Leaf clock
buffers drive their clock pins over at most 150 um, which keeps clock slew near 100 ps
at the slow corner, under the 150 ps limit.

Hold is repaired at the slow and fast corners with a margin of 0.08 ns in every mode.
The functional constraints are repaired in each stage's own session. At the top,
``shift`` and ``mbist`` each get a session of their own after the clock tree, since a
session holds one mode's constraints. ``shift`` times the paths between the TAP's
branch and the muxed core tree (the BIST select synchronizers), which ``func`` leaves
to their synchronizers.
