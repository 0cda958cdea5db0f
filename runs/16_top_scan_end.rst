Run 16: the top's last scan chain ends on a register with a reset
==================================================================

Run 15's final top failed the four-state reset check with 43 errors, all on one port::

   8 ns: ERROR unknown scan_out x000000000
   17 ns: ERROR unknown scan_out x000000000
   ...

Cause
-----

Run 15's record named the wrong driver. Traced again through the final netlist, the
port is driven through eight buffers by ``g_cfg[0].u_cfg_master.addr[6]_reg``, whose
``RESET_B`` is tied high. Synthesis names that flop after the configuration master's
``addr`` input, but it is bit 6 of the register bridge's ``held_addr``, one of the held
request words that lost their reset in the bridge repair of run 14. Chain 9 ended on it,
and in functional mode a scan output follows the last flop of its chain. An Icarus probe
on the flop showed its clock stopped and ``Q`` unknown from time 0 until the first
``clk_reg`` edge after the resets are released (380 ns), where the check looks from 8 ns.
The held words are loaded only for a host access, so the unknown value is expected of
them and the RTL stays as it is.

Fix
---

The scan stitch (``flow/stitch.tcl``) now ends every chain on a flop with a reset. When
the last flop of a chain has its ``RESET_B`` on a tie cell, the last flop of the chain
that has a reset is moved to its end. Both partition chains already ended on reset flops
(``u_detect.u_pulse_extract.arrival[59]_reg`` and ``width[27]_reg``), and so did chain 8,
so only chain 9 changed::

   scan: chain 9 ends on reg_rdata\[0\]_reg, moved past 35 flops without a reset
   scan: chain 9 has 2493 flops and 1 lockup latches, ends on reg_rdata\[0\]_reg

The partition's global placement, where the stitch runs, came out byte-identical to run
14's, so the keys of its later stages did not change and its build of run 14 stands. The
partition was signed off again on that build with the current bench (SIGNOFF PASS, setup
+0.432 ns, hold +0.080 ns, 16.33 mW, the figures of run 14).

A four-state run of 60 frames on the top's placed netlist (``global_place.odb`` written
out, with the partition's final netlist) passed before the route started::

   78720 ns: 60 frames, 198 reads, 81 writes, 0 reports
   xprop: PASS

Layout
------

The top was built again from global placement (``make top-final``, 12 threads) with the
flow files of commit c8e923d, on the
partition's committed abstract, beside the top's sign-off run of run 15 and, at low
priority, the partition's. Every stage gave figures close to run 15's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 15
     - Run 16
   * - Clock tree hold repair, ``func`` and ``shift``
     - 1,072 and 366 hold buffers
     - 1,072 and 366 hold buffers
   * - Global route
     - 0 overflow, 268 jumpers, 186 diodes, setup +0.53 ns, hold +0.07 ns
     - 0 overflow, 269 jumpers, 180 diodes, setup +0.55 ns, hold +0.06 ns
   * - Route: router's antenna rounds, stricter rounds
     - 126, 14, 2 diodes; 59, 6, 2 diodes; 2 pin violations left
     - 101, 8, 2 diodes; 56, 9, 1 diodes; none left
   * - Routed repair
     - 306 and 78 slew violations, 48 hold buffers, 1,700 nets touched
     - 336 and 82 slew violations, 19 hold buffers, 1,681 nets touched
   * - Routed repair's last round
     - setup +0.120 ns, hold +0.057 ns
     - setup +0.337 ns, hold +0.033 ns
   * - Router's antenna check at the end of the routed repair
     - no violation
     - 2 nets

.. image:: images/run16_top_final.png
   :width: 480

Run 16's top after the routed repair and the final stage (``final.odb``, before the
antenna stage).

The route took 2 hours 10 minutes and the routed repair 1 hour 24 minutes. Neither test
mode needed a repair session (``shift`` +0.00 ns, ``mbist`` +0.03 ns).

Antennas left by the routed repair
----------------------------------

The routed repair ended with two nets over the router's ratio::

   lef_antennas: 57071 gates, 16 at a ratio of 180 or more      16 diodes
   lef_antennas: 57071 gates, 0 at a ratio of 180 or more
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0001] Found 2 pin violations.

One of them is ``net11286``, into ``u_part2/frm_data[24]``, at 316.87 against 200 on
Metal4. The routed repair runs the router's own antenna rounds until that check is clean
and then the stricter rounds, each of which routes again, and the route after the 16
diodes of the stricter round put the two nets back over the router's ratio. The last
repair's session found slew, load and timing met, so it did not route again and did not
repeat the antenna rounds. Sign-off's antenna check is the router's check, so this
database would fail it.

The top gets a stage of its own for this (``flow/antenna_eco.tcl``, ``make
top-antenna``), between the routed repair and the final stage. It runs the router's check
on the routed database and passes the database on unchanged when the check is clean.
Otherwise it places diodes on the routed wires, routes the whole design again along its
guides and alternates the router's rounds with the stricter ones until neither adds a
diode. The partition's routed repair ended clean, so the partition does not need this
stage, and its build stays as it is.

Own checks on the routed repair's netlist
-----------------------------------------

These ran on ``final.v`` as the final stage wrote it from the routed repair's database,
before the antenna stage existed, with run 14's partition:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``tests/xprop`` on both final netlists
     - ``xprop: PASS`` over 4,400 frames, 1,332 reads, 603 writes and 12 reports (1,626 s).
       Run 15's 43 errors on ``scan_out[9]`` are gone.
   * - ``tests/scan_shift``
     - ``flush: all 10 chains passed``, ``window: all 10 chains passed``; chains of 2,117
       flops through the partitions and of 2,492 and 2,493 flops with one lockup latch
       each at the top (272 s)

The antenna stage adds only diodes, which have no logic, but neither check was run again
on its netlist.

The antenna stage's first run
-----------------------------

The stage (commit e95855b) ran on run 16's routed repair at 12 threads. It found the two nets, placed two
diodes, and routed the design again along its guides, which took about 30 minutes and
left 20 nets over the router's ratio::

   [INFO ANT-0002] Found 2 net violations.
   antenna: the routed repair left violations, repaired here
   diodes: 2 added by the antenna repair
   ...
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 20 net violations.
   diodes: 30 added by the antenna repair

The round that followed routed those diodes and left the router's check clean, and the
stricter count then put 11 gates at 180 or more, so the stage went on to route 11 more
diodes::

   [INFO ANT-0002] Found 0 net violations.
   lef_antennas: 57071 gates, 11 at a ratio of 180 or more
   strict_antenna_repair: diode strict_diode_686 on cfg_addr\[9\] for u_part1/cfg_addr[1] at 185.63 on Metal4

The stage was started again from the routed repair's database in the next session, with
the same key and 12 threads, and repeated the first run's rounds exactly (2, 30 and 11
diodes). Two more passes followed::

   lef_antennas: 57071 gates, 1 at a ratio of 180 or more; listed in build/flow/top/strict_probe.tsv
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   lef_antennas: 57071 gates, 0 at a ratio of 180 or more; listed in build/flow/top/strict_probe.tsv

The stage took 1 hour 25 minutes and added 44 diodes; ``antenna.rpt`` and the router's
DRC report are empty. The final stage removed 691 fillers beside two memories, as before,
and the GDS was streamed with no orphan cell.

.. image:: images/run16_top_antenna.png
   :width: 480

Run 16's top after the antenna stage and the final stage (``final.odb``).

Own checks on the final top
---------------------------

These ran on the final top after the antenna stage, with run 14's partition, in
``/var/cache`` builds of commit c42209c:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``tests/xprop``
     - ``xprop: PASS``, 4,400 frames, 1,332 reads, 603 writes, 12 reports (1,508 s)
   * - ``tests/scan_shift``
     - ``window: all 10 chains passed``; chains of 2,117, 2,492 and 2,493 flops (263 s)
   * - ``tests/sram_enable``
     - ``sram_enable: 0 failures``
   * - ``scripts/physical_report.tcl`` (top)
     - ``physical: PASS``; channels 26.46 um, top utilization 90.8%
   * - ``tests/power``
     - ``POWER PASS``: idle 9.48%, partial load 32.58% of 88.29 mW; 98.81% of flops behind
       a clock gate, flat
   * - ``make views``, ``make views-check``
     - ``views-check: standalone SDC and Liberty model pass``; the top's views were
       copied to ``views/rdet_top``
   * - ``make antenna-top`` (stricter deck)
     - ``antenna: 0 markers at 0 gates`` (1,787 s at 4 threads)
   * - ``scripts/flat_timing.sh``
     - ``flat: PASS, 6 sessions``; setup +0.376 ns, hold +0.026 ns (``shift``, fast)

Sign-off
--------

``signoff run signoff/rdet_top.toml -j 8 --record`` on this build, with the partition's
sign-off report of run 14's build, did not sign the top off::

   FAIL  slack        59 of 60 items passed, 228 s
           fail hold/shift/fast_1p32V_m40C: -0.001833 ns (at least 0), tdi to u_tap.dr_shift[31]_reg/D; 1 of 11146 endpoints miss, by 0.001833 ns in all
   PASS  drc          3 of 3 items passed, 7641 s
   SIGNOFF FAIL rdet_top (not signed off): 30 passed; failed: slack; not applicable: frozen, faults, record

Every other check passed, the views it rebuilt equal the committed ones, and its figures
are in ``runs/signoff.csv``: setup +0.376 ns, 76.24 mW. The failing path starts at the
``tdi`` port, whose input delay is taken from the TAP's clock at the register that it
serves (1.981 ns), and runs through ``hold12977`` (``sg13g2_buf_2``), ``wire7324``,
an inverter and a NOR4 to the TAP's shift register, 1.8 ps short of hold. Flat timing reads
the same netlist with the partitions flattened and gives +0.026 ns in ``shift`` at the fast
corner; the path at the port was not compared between the two.

Cause, as far as read: the antenna stage routes the whole top again along its guides
after the routed repair's last timing round, and it does not time the result. Its new
wires moved this port path by a few picoseconds. The remedy is a hold round at the end of
the antenna stage (or the antenna stage ahead of the routed repair's last round), as a
scripted stage on this routed database, then the top's sign-off again. Neither was run.

What was not run
----------------

No release run was made, and no top of the current flow is signed off.
