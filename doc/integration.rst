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
