Integration
===========

``rdet_top`` is placed in the chip as a hard block. You receive the top's GDS, which
contains four placed copies of the hardened partition ``rdet_part``, the partition's
abstract (LEF and Liberty) and the sign-off report of each level. The ports and registers
are described in the Interface page. Figures on this page come from run 10, the build of
release 1.0, unless a row or a sentence names another run. Both levels give SIGNOFF PASS
in that run (Run 10: release 1.0 from one make signoff).

Outline and layers
------------------

The top's die is 3,375.36 um wide: two partition dies of 1,428.48 um, the 499.20 um spine
between them and a 9.60 um margin at each side. Its height is two partition dies, the
26.46 um channel between them, the register margin below them and a 7.56 um margin at the
south and north edges. The register margin is 22 rows (83.16 um), which with the
partition's 1,062.18 um makes the die 2,249.10 um high (3:2, aspect 1.501). Pin positions
are given from the edge that fixes them, and tap positions as fractions of the die.

Signals are routed on Metal2 to TopMetal1 and the supply grid is on TopMetal2. Inside each
partition, signals stay on Metal2 to Metal5 and the partition's grid is on TopMetal1.

Pins
----

All signal pins are on the south and west edges. The stream pins are 0.3 x 0.8 um, placed
three Metal2 tracks (1.44 um) apart and alternating between Metal2 and Metal4, starting
with Metal2 at ``frm_tdata[0]``. The west pins are 0.72 x 0.2 um on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 9 14 40 37

   * - Edge
     - Layer
     - Pins, in order
     - Position (run 05)
   * - South
     - Metal2, Metal4
     - 326, west to east: ``frm_tdata[0]`` to ``frm_tdata[255]``, ``frm_tvalid``,
       ``frm_tready``, ``clk_core``, ``rst_core_n``, ``rpt_tdata[0]`` to
       ``rpt_tdata[63]``, ``rpt_tvalid``, ``rpt_tready``
     - 233.76 um west to 234.24 um east of the die's vertical centre line. ``clk_core`` is
       137.76 um east of it.
   * - West
     - Metal3
     - 81, the register port: ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_wr``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 32.34 to 65.94 um above the south edge, inside the register margin below
       partition 0
   * - West
     - Metal3
     - 27, JTAG and scan: ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 1,071.84 to 1,094.10 um below the north edge, at the mouth of the channel between
       partitions 0 and 1

The partition's abstract has its 223 signal pins on the east edge of its R0 view, on
Metal3 (0.72 x 0.2 um), from 17.64 to 336.84 um above its south edge, with ``clk_core`` at
185.64 um. Its supply pins are TopMetal1 straps, 2.2 um wide, across the whole height,
alternating VSS and VDD every 37.8 um (18 VDD and 19 VSS). Its obstructions cover Metal1
to TopMetal1. In the top, partitions 0 to 3 are placed MX, R0, MY and R180, so each
pin band faces the spine beside the channel.

Antennas
--------

Both abstracts state the antenna figures of each signal pin, in the form that LEF sets
out for a hierarchical block and that the kit's memory abstracts use. The views stage
derives them from the level's final database and the cells' LEF
(``flow/lef_antennas.py``), so ``make views`` writes them and sign-off's ``rebuilt`` check
compares them with the committed views. All areas are in um2.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Statement
     - Meaning and derivation
   * - ``ANTENNAPARTIALMETALAREA a LAYER m``
     - The metal of the pin's net inside the block on routing layer ``m``: wires, via
       landings, the pin's own shape and the cells' pin shapes, overlaps counted once. Where
       the net reaches a block inside (a memory; at the top, a partition), the partial areas
       that block's abstract states for ``m`` are added.
   * - ``ANTENNAPARTIALCUTAREA a LAYER c``
     - The cut area of the net inside the block on cut layer ``c``, likewise.
   * - ``ANTENNADIFFAREA d LAYER m``
     - The diffusion (drivers' outputs and diodes, from the cells' LEF) that is joined to
       the pin through ``m`` and the layers below it. A statement is written for the pin's
       own layer and each routing layer above it where the area is not zero.
   * - ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA g LAYER m``
     - The gate area of the input pins joined to the pin through ``m`` and the layers
       below it, written in the same way.
   * - ``ANTENNAMAXAREACAR r LAYER p``
     - For an input, the largest cumulative ratio, in the stricter reading of the kit's
       deck, of a gate's own pieces inside the block on the layers below the one at which
       the block joins that gate to the pin, stated on the pin's layer ``p``. It comes from
       the same count of the block's routed database that the flow uses in its routed
       stages. A gate that the block joins only from Metal4 or Metal5 carries this ratio
       from its Metal1 to Metal3 pieces, which no other figure shows.

A cell pin's own figure holds from the layer that its statement names upwards, and a
pin inside is joined through a layer when the net's shapes on that layer and the layers
below put it in one piece with the block's pin (a cut joins its two metals at the upper
one's layer). The diffusion and gate figures therefore say from which layer of the chip's
wiring the block's drivers protect the net, and from which layer its gates are charged
by it.

The chip's flow should read each figure with its layer. Where an output's diffusion
joins only above the pin's layer, the chip's wires on the pin's layer and below reach the
gates that the output drives with no diffusion joined: give those gates their own
protection, as the top does for the partitions' outputs of this kind (Specification,
Floorplan). Add the partial metal and cut areas to the chip's own wiring on each layer
in the cumulative ratios, and start each gate's cumulative ratio at the stated inside
ratio at the layer of the join. OpenROAD's ``check_antennas``, as installed here, reads a
block pin's gate and diffusion area but not their layers (it takes the largest gate area
and counts the diffusion on every layer), and leaves the partial areas and the inside
ratio out, so it cannot judge these nets alone. The kit's antenna deck on the merged GDS sees through the block:
``make antenna`` runs it in its stricter reading on both levels (Verification).

Clocks
------

The three clocks are asynchronous to each other. The insertion delay below is the mean
arrival at the registers from the clock pin, with clocks propagated through the routed
trees, at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners. The skew is the spread of the registers at the ports around that mean, at the
slow corner, against sign-off's limit.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 26 32

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Insertion delay, slow / typical / fast
     - Port register skew (limit), slow
   * - ``clk_core``
     - 8.696 ns
     - 0.26, 0.05 ns
     - 3.739 / 2.329 / 1.548 ns
     - 0.232 ns (0.5 ns), 335 registers
   * - ``clk_reg``
     - 40 ns
     - 1.2, 0.05 ns
     - 3.830 / 2.414 / 1.630 ns
     - 0.521 ns (1.2 ns), 79 registers
   * - ``tck`` in ``func`` and ``mbist``
     - 50 ns
     - 1.5, 0.05 ns
     - 4.565 / 2.867 / 1.929 ns
     - 0.368 ns (1.5 ns), 11 registers
   * - ``tck`` in ``shift``
     - 50 ns
     - 1.5, 0.05 ns
     - 4.575 / 2.862 / 1.925 ns
     - 0.384 ns (1.5 ns), 427 registers
   * - ``rdet_part`` ``clk_core`` (abstract)
     - 8.696 ns
     - 0.26, 0.05 ns
     - 2.126 / 1.339 / 0.898 ns
     - 0.166 ns (0.5 ns), 422 registers

Sign-off's summary figures are a clock latency of 4.57 ns (``tck`` in ``shift``, slow
corner), a clock skew of 1.43 ns and a port register skew of 0.52 ns at the top, and
2.13 ns, 0.31 ns and 0.17 ns in the partition. Timing is checked with 5%
early and late derates on cells and nets.

Port budgets
------------

Each budget is the time outside the block, counted from the clock edge as it reaches the
block's port registers, that is the edge at the clock pin plus the mean insertion delay
above. Align your clock tree with that arrival or take the difference out of the budget.
The minimum delays are 0 ns, so an input must not change before that arrival, and an
output does not change before it. Drive each input with the equivalent of
``sg13g2_buf_4`` and load each output with at most 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 16 14 24

   * - Ports
     - Clock
     - Outside delay
     - Modes
   * - ``frm_tdata``, ``frm_tvalid`` (in), ``frm_tready`` (out)
     - ``clk_core``
     - 3.5 ns
     - ``func``, ``mbist``
   * - ``rpt_tready`` (in), ``rpt_tdata``, ``rpt_tvalid`` (out)
     - ``clk_core``
     - 4.3 ns
     - ``func``, ``mbist``
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata`` (in), ``reg_ack``,
       ``reg_rdata`` (out)
     - ``clk_reg``
     - 18 ns
     - ``func``, ``mbist``
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 22 ns
     - every mode
   * - ``scan_in`` (in)
     - ``tck``
     - 22 ns
     - every mode
   * - All ports but the clocks, resets, ``test_mode`` and ``scan_en``
     - ``tck``
     - 22 ns
     - ``shift``

``tdo`` changes on the falling edge of ``tck``. In ``func`` and ``mbist`` the scan
outputs carry no functional value and are bounded inside the block by one core period.
The partition's ports are timed at 4.2 ns outside in ``func`` and ``mbist`` and 24 ns in
``shift``, half of the period less the setup uncertainty, since both sides of its edge
are registered.

Resets
------

The resets are asserted low and asynchronously. With ``test_mode`` at 0 each is released
through a synchronizer in its own domain, so its release needs no timing against a
clock. Inside the block the path from each reset pin to its synchronizer is
bounded by one core period. You can reset one domain alone while the others keep
running. The effect of each reset is given under Resets in the Interface page.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - Reset
     - Domain
     - Least length
     - After release
   * - ``rst_core_n``
     - ``clk_core``
     - 4 ``clk_reg`` cycles (160 ns)
     - The memory clear runs, then ``frm_tready`` rises.
   * - ``rst_reg_n``
     - ``clk_reg``
     - 4 ``clk_reg`` cycles (160 ns)
     - A request may follow at once.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles (100 ns)
     - Hold ``tms`` high for 2 more ``tck`` cycles.

In test mode the reset synchronizers are bypassed, so each domain is reset straight from
its pin.

Power
-----

The block has one supply, VDD and VSS. The top's grid carries horizontal TopMetal2
straps, 6 um wide, in pairs across the core, with VSS one strap pitch above VDD. The pair
pitch is a fortieth of the die's height (56.23 um, 41 straps a rail). Feed each
rail at six taps, at the centres of a 3 x 2 tiling of the die, on the VDD strap that
passes nearest each centre and on the VSS strap above it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Tap
     - Position
     - Position (um)
   * - VDD
     - x at 1/6, 1/2 and 5/6 of the width, y at 1/4 and 3/4 of the height
     - x 562.56, 1,687.68, 2,812.80, y 562.28 and 1,686.88
   * - VSS
     - one strap pitch (1/80 of the height) above each VDD tap
     - y 590.39 and 1,714.99

The supply current comes from the power check of run 10 on the routed netlists of both
levels with their parasitics, at the typical corner and 1.20 V:

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 20 22

   * - Load
     - Standard cells
     - SRAMs
     - Total
     - Current at 1.20 V
   * - Full load
     - 91.76 mW
     - 2.43 mW
     - 94.19 mW
     - 78.5 mA
   * - Partial load
     - 29.95 mW
     - 0.86 mW
     - 30.81 mW
     - 25.7 mA
   * - Idle
     - 8.82 mW
     - 0.003 mW
     - 8.82 mW
     - 7.4 mA

The simulation behind these figures has no delays, so glitch power is not included.
The static IR-drop limit is 2% at 1.25 times full load, that is 1.6% at full load, shared
as 0.8% in the top's grid and 0.8% in each partition's. Sign-off measured 0.315% (3.77 mV)
in the top's grid, fed at the six taps, and 0.058% (0.69 mV) in a partition's grid, at
its workload power.

Test access
-----------

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. The JTAG TAP has a 4-bit
instruction register, which loads IDCODE in Test-Logic-Reset.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - IR
     - Instruction
     - DR bits
     - Use
   * - ``0001``
     - IDCODE
     - 32
     - Reads ``0x10001001``
   * - ``1000``
     - MBIST_CTRL
     - 6
     - Bit 0 starts (1) or ends (0) a BIST run, bits 5:1 select the top's macros and
       each partition's
   * - ``1001``
     - MBIST_STATUS
     - 11
     - Bit 0 ``done``, bits 10:1 a fail bit per macro
   * - ``1111``, others
     - BYPASS
     - 1
     - Bypass register

Memory BIST runs March C- with a solid and a checkerboard background and a bit-mask pass
on the ten SRAMs, at ``clk_core`` speed, with ``clk_core`` and ``clk_reg`` running. A run
holds the functional logic of both levels in reset, and the memory clear follows it. A
partition's engine finishes in 24,580 core cycles (214 us) and the top's in 18,436, as
measured by ``tests/bist_stuck/run.sh`` on the RTL. The fields of both registers are
given under JTAG TAP in the Interface page.

For scan, set ``test_mode`` and ``scan_en`` to 1, hold the three resets high and
``clk_core`` and ``clk_reg`` at 0, and clock ``tck``. All registers then run on
``tck`` through the test clock muxes. The chains shift one bit a ``tck`` cycle from
``scan_in[k]`` to ``scan_out[k]``. Outside test mode ``scan_out[k]`` follows the last
register of chain k, which is 0 while the resets are asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Chains
     - Registers
     - Length (run 05)
   * - 2p and 2p+1, for partition p from 0 to 3
     - Partition p's two chains, all of its registers
     - 2,151 and 2,152 flops
   * - 8 and 9
     - The top's registers, except the TAP's registers, the ``tdo`` register and the
       first stage of every synchronizer
     - 2,496 flops and one lockup latch each

Hold in ``shift`` is met at every corner, +0.033 ns at the fast corner. The flush of all ten chains in simulation passed on run 10's final
netlists.

Views
-----

``make views`` builds the views of each level from its final database into
``build/views/<level>/`` (``rdet_part`` and ``rdet_top``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - The layout, the partitions included at the top
   * - LEF
     - The abstract, with the antenna figures of each signal pin (Antennas)
   * - Liberty
     - Timing at the slow, typical and fast corners
   * - Verilog
     - The final netlist
   * - SPEF
     - Parasitics at each extraction corner
   * - SDC
     - One standalone file for each mode (``func``, ``shift``, ``mbist``)

The Liberty model's output tables are indexed by the load outside the block. The wire
and pins of each output's own net are already counted in the tables, so the output pins
have zero capacitance, and a timer gives the same delay whether or not it adds an output
pin's capacitance to the load. On the top the model's setup, hold and
clock-to-output arcs agree with the routed top and its parasitics within 0.005 ns at
each corner at the SDC's load of 0.010 pF, as ``make views-check`` checks. At larger
loads the model's clock-to-output is slightly early, by up to 0.008 ns at 0.2 pF on the
four outputs measured at the slow corner on run 07's top. The model also gives the late clock-to-output
for early analysis, up to 0.005 ns after the routed early arrival, so keep at least that
much hold margin at the registers that capture the top's outputs.

The standalone SDC states the port budgets above in plain SDC, so that any timer can
read it. The small text views (LEF, Liberty and SDC) are committed under
``views/rdet_part/`` and ``views/rdet_top/``, and sign-off checks that they equal freshly
built ones.
