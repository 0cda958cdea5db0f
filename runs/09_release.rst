Run 09: the top of the current flow, sign-off of both levels and release 1.0
============================================================================

Run 09 routed and repaired the top with the current flow, on run 08's partition, in the
same clean checkout and build folder (``make top-gds``). Sign-off of the routed top found
one new class of miss, the kit's well rules at the sides of the two top-level memories,
and a last flow stage now clears them. The partition gives SIGNOFF PASS, in a normal and
in a release run, and so does the top, with the final stage, at commit 1be2754.
Nothing is left in the open items.

Build
-----

Every stage of both levels was built by make from an empty build folder in one clean
checkout. The partition's stages and the top's stages up to global route were built at
earlier commits of that checkout (9a4db0c for the partition's views, e9684fa for the top's
detailed route), from stage inputs equal to those of this run, which make's content keys
confirm. The top's detailed route, routed repair and last routed repair were built at
commit e9684fa and the final stage at 1be2754.

.. list-table:: Top, current flow (slow corner for setup, fast for hold, ``func``)
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Figures
     - Tool lines
   * - Global route, after repair
     - 0 overflow, setup +0.51 ns, hold +0.08 ns (estimates)
     - ``worst slack max 0.51``, ``worst slack min 0.08``
   * - Detailed route
     - 0 violations, 2,399,054 um of wire, 5 antenna nets repaired to 0
     - ``Number of violations = 0``, ``Found 0 net violations``
   * - Routed repair (``func``)
     - 317 slew, 3 fanout and 2 load violations on the extracted route, 121 buffers and
       223 resized cells; 40 hold buffers at 67 endpoints; 1,621 nets routed again;
       antenna nets 26, 1, then 0
     - ``Found 317 slew violations``, ``Inserted 40 hold buffers``
   * - Routed repair (``shift``)
     - 67 hold buffers at 69 endpoints (-0.08 ns before), 277 nets routed again; antenna
       nets 38, 1, then 0
     - ``Found 69 endpoints with hold violations``
   * - Routed repair (``mbist``)
     - hold met, nothing repaired
     - ``eco_modes: mbist hold is met, nothing to repair``
   * - Last routed repair, first session
     - 0 slew and load violations, setup +0.330 ns, hold +0.076 ns, so no round was needed
     - ``eco_final: round 1: 0 slew and load violations, setup 0.330 ns, hold 0.076 ns``
   * - Final stage
     - 694 fillers removed beside 2 memories
     - ``final: 694 fillers removed beside 2 memories``

Antenna on a memory input
-------------------------

The antenna violation that run 07 left on the report queue's ``A_DIN[31]`` (ratio 246.97
against 200) is gone. The routed repair freed the macro halos before its antenna rounds,
as run 08 changed, and its rounds went from 26 nets to 1 and then none. Sign-off's antenna
check now finds nothing, so ``rdet_top:antenna:nets`` was removed from the open items::

   fail pending/nets: nothing fails under the pending row rdet_top:antenna:nets: remove the row

Sign-off's antenna check does not see the nets that cross a partition's edge, since the
partition's abstract has no antenna values. The kit's antenna deck, made stricter so that
a diode joined only through a higher metal does not count, was run on the pre-clearance
GDS of this top (the fillers carry no gate or diode). It marks 5 gates, three inside
partition 0 and two in the spine, at cumulative ratios of 200.1 to 202.8 against 200, for
example::

   Ant.b_Metal4 at (1551.5, 106.4): m4_ratio 171.3, sum_m1_m4 202.65

These are at most 1.5% over the limit in this stricter reading, which no check of the
release applies. They are not repaired in this run and stay listed below.

Well rules beside the top's memories
------------------------------------

The first sign-off run of the routed top failed three well rules of the kit's deck, all
at the west and east edges of the dwell record (``RM_IHPSG13_1P_512x32``) and the report
queue (``RM_IHPSG13_1P_256x32``), at x = 1,479 um and 1,897 um::

   fail rule/NBL.c: 18 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
   fail rule/NBL.d: 84 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   fail rule/NW.b1: 84 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

Each marker spans the gap between a memory's outline and the N-well of a filler in the
next site, 1.0 um to 1.4 um away (``sg13g2_fill_2`` at x = 1,897.44 um beside the edge at
1,896.42 um). The top's floorplan cuts its rows only 1 um from each memory, so that the
routed repair can place an antenna diode under a memory pin, and keeps other cells out by
a 20 um placement blockage. Since run 08 the routed repair removes that blockage before its
antenna rounds, and its fill then reached the memories' sides (run 06's top had 11 fillers
there, all beside the report queue, and the DRC report of its sign-off lists no well
rule). Only fillers stood within 4 um of a side (418 beside the dwell record and 276 beside the report queue, no other
cell). The partition is not affected, since its rows stop at its 20 um macro halos.

The new stage ``flow/fill_clearance.tcl`` reads the routed repair's database, removes
every filler within 4 um of a memory's west or east edge (3.2 um of the rule and the
0.24 um by which a filler's N-well passes its outline, rounded up), stops if any other cell
stands there, and writes ``final.odb``, ``final.def`` and ``final.v``. The GDS and
sign-off now read that database. The memory halos are still removed before the antenna
rounds, so the diodes under the memory pins stay.

Mutants
-------

The top's bench now catches 26 of the 30 mutants, which meets the bar of 26, so
``rdet_top:mutants:all`` was removed from the open items. The two new catches come from
timing at the register port. The interface now defines the core cycle in which a request
held over a core reset is taken (interface, Resets), and the ``resets`` test times each
read over a core reset against the same read alone. The ``regs`` test reads partitions 0
and 1 around a descriptor write under equal traffic, so partition 1's root gate closing for
one edge shows as one more core edge. The four survivors are described in the
verification page (Mutants), two of them equivalent. The bench's runs took 22.2 s of
simulation in the top's release run (``rtl_simulation_s``), against the 40 s allowed.

Sign-off
--------

Both levels were signed off from this build folder. The partition's normal run was made
at commit a5a90e9 and its release run at a9ff3bb, the top's normal run (``--record``) and
release run at 1be2754. The commits between them change the top's views, its final stage
and the documents, none of the partition's inputs::

   SIGNOFF PASS rdet_part: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rdet_part: 31 passed; not applicable: frozen, levels, faults        (--release)
   SIGNOFF PASS rdet_top: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS rdet_top: 32 passed; not applicable: frozen, faults                 (--release)

The top's release run was repeated at commit 3bf243a, which adds this record and the
documents, from the same build folder, and gave SIGNOFF PASS again (32 passed).

The release runs leave out the kit's extra DRC rules on a design of over 10,000 cells and
read the partition's release run for the top's ``levels`` check. The normal runs ran the
extra rules (862 rules against 590).

.. list-table:: Sign-off figures, run 09 (slow corner for setup, fast for hold)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rdet_part``
     - ``rdet_top``
     - Limit
   * - Setup, ``func`` and ``mbist``
     - +0.0947 ns
     - +0.3305 ns
     - 0
   * - Setup, ``shift``
     - +19.89 ns
     - +6.80 ns
     - 0
   * - Hold, fast, ``func`` and ``mbist``
     - +0.0490 ns
     - +0.0763 ns
     - 0
   * - Hold, fast, ``shift``
     - +0.0490 ns
     - +0.0329 ns (``reg_addr[8]`` to ``held_addr[8]_reg``)
     - 0
   * - Clock slew (typical corner, as sign-off reads it)
     - 96.0 ps
     - 71.3 ps
     - 150 ps
   * - Port register skew, worst
     - 0.174 ns (``tck`` in ``shift``)
     - 0.521 ns (``clk_reg``)
     - 0.5 ns (``clk_core``), 1.2 ns (``clk_reg``), 1.5 ns (``tck``)
   * - Clock latency at the port registers, slow
     - 2.126 ns
     - 3.739 ns (``clk_core``), 3.830 ns (``clk_reg``), 4.565 ns (``tck``)
     -
   * - Worst data slew, slow
     - 0.482 ns (descriptor memory ``A_BIST_BM[47]``)
     - 0.572 ns (dwell record ``A_BIST_ADDR[3]``)
     - 0.595 ns at those pins
   * - IR drop, worst rail
     - 0.058% (VSS)
     - 0.315% (VDD, fed at six taps a rail)
     - 0.8% a level
   * - Power, ``workload``, typical corner
     - 17.04 mW
     - 79.46 mW (the four partitions included)
     -
   * - DRC
     - 0 markers
     - 0 markers
     - none
   * - LVS
     - 11 of 11 items, 209,522 instances
     - 12 of 12 items, 208,933 instances
     - none
   * - Mutants caught
     - 26 of 30, control 18 of 20
     - 26 of 30, control 20 of 20
     - 85%, control 70%
   * - Coverage, lines and branches
     - 99.1%, 98.6%
     - 99.2%, 97.2%
     - 90%
   * - Memory BIST through the TAP, final netlist
     - pass (gate-level bench ``mbist``)
     - pass from three random starts and all ones
     -
   * - Die, utilization or aspect
     - 1.517 mm2, 54.3%
     - 3,375.36 x 2,249.10 um, aspect 1.5008
     - goals of the outline
   * - Timing exceptions
     - 7, no endpoint excepted
     - 40, 11,962 endpoints
     -

Compared with run 07's top, the last one signed off before this run, setup rose from
+0.249 ns to +0.330 ns, hold in ``shift`` fell from +0.066 ns to +0.033 ns, and the
antenna violation and the slew pin over its limit are gone.


Own checks
----------

The project's own checks ran on this build with ``make signoff-own`` at commit a9ff3bb,
on the routed repair's databases and netlists. Flat timing needs sign-off's netlist and
parasitics of the top, which that sign-off run had not yet written, so it ran twice: on a
sign-off run of the parasitics check alone at a9ff3bb, and on the top's sign-off run at
1be2754 (the final stage's database). Both gave the same figures. The fillers that the
final stage removed carry no logic and no parasitics. ``make own-faults`` then ran on this build's
placed databases and passed: each check that it covers failed on its planted fault.

.. list-table:: Own checks, run 09
   :header-rows: 1
   :widths: 26 50 12

   * - Check
     - Result
     - Verdict
   * - Flat timing (``scripts/flat_timing.sh``), 3 modes at slow and fast
     - setup +0.095 ns (``func`` and ``mbist``, slow), +0.829 ns (``shift``); hold
       +0.049 ns (fast, every mode); no unconstrained endpoint
     - pass
   * - Power ratios (``tests/power``), routed netlists, typical corner
     - full load 91.76 mW, partial load 29.95 mW (32.6%, limit 40%), idle 8.82 mW
       (9.6%, limit 15%) of standard-cell power
     - pass
   * - Flops behind clock gates
     - 22,031 of 22,283 flat (98.9%), 21,739 behind a gate of their own level (97.6%);
       top 95.0%, each partition 98.3%
     - pass
   * - Memory enables (``tests/sram_enable``)
     - 14 memory ports in ``workload``, ``partial``, ``idle`` and ``mbist``, 0 enable
       cycles without a request
     - pass
   * - Scan shift (``tests/scan_shift``), final netlists
     - all 10 chains flushed (2,151 to 2,496 flops), two-state and four-state
     - pass
   * - Four-state reset check (``tests/xprop``), final netlists
     - no control output unknown after reset, 4,400 frames
     - pass
   * - Physical figures (``scripts/physical_report.tcl``)
     - partition utilization 54.3%, channels between partitions 26.46 um
     - pass
   * - Hand-off views (``make views-check``)
     - standalone SDC gives the working constraints' port slacks, and the top's Liberty
       model agrees with the routed top at each corner
     - pass

Views and checksums
-------------------

``make views`` wrote both levels' views from this build at commit 1be2754. The committed
LEF, Liberty and SDC equal them (sign-off's ``rebuilt``). The built files' checksums from
``build/views/SHA256SUMS``:

::

   1073b58227cc58d17828b7549ea371edb5472d378b45b1e5dc8ae3a309108056  rdet_part/rdet_part.gds
   8a4c09a6be78e013cf7c6006e40e9e27e394eb110775b1ebfadd2990c8148b4b  rdet_part/rdet_part.v
   3613b6516dded3314a85f222e640ae681a44fb3e34fbef256605f023432d31b0  rdet_part/rdet_part_pg.v
   1b74ae1ae8c7863aa5b79be8fd273d2175138edf4fd0e0170ef193de697fee9e  rdet_part/rdet_part_slow.spef
   1edb8300ad0b7b3f731cc3c272397e261db85d414257e19d80041958390336dc  rdet_part/rdet_part_typ.spef
   f89848a339535791766411bcb9c35cc551aa4970e3755a4bfa326f97531dc336  rdet_part/rdet_part_fast.spef
   26f1c412226b570e7834f2cadd6ac20c4ef9b90c3714613b9067a748f99ec9ea  rdet_top/rdet_top.gds
   531b9836862b3108710887f203a09e653072f159e41ffa4ae1919e90a58ed61f  rdet_top/rdet_top.v
   e02d4318344f5c7140cf2fbbe5efd5cb06be802e9fb911b47338e06e02bb6ead  rdet_top/rdet_top_pg.v
   6963d936ad0d16b5752b9782f53f9f57de7d100ae6f115ed172ca88f2285fdd0  rdet_top/rdet_top_slow.spef
   fb4de889a141d0b83b2943d7f57f606f3b631ef07c1dc307b4989ee80415bf6c  rdet_top/rdet_top_typ.spef
   e390d729535b8971c7d1562b9ee5078325a0a1c36d6268e0f664c7c086512201  rdet_top/rdet_top_fast.spef

The two GDS files equal the flow's ``final.gds`` of each level, which sign-off read.
Each GDS carries the time at which it was written, so a rebuild gives other checksums for
the GDS files, and the checksums above identify this build's files.

What was not run
----------------

- The kit's antenna deck in its stricter reading marks 5 gates at ratios of 200.1 to 202.8
  (above). No check of the release applies it, and they were not repaired.
- The own checks other than flat timing ran on the routed repair's database (``eco.odb``)
  and its netlists, not on the final stage's database, which differs from it by the
  removed fillers only.
- The partition's sign-off runs were made at commits a5a90e9 and a9ff3bb, before the final
  top stage was added. That stage does not touch the partition.
- The four top mutants that survive are listed in the verification page (Mutants).
