Run 10: release 1.0 from one make signoff
=========================================

Run 10 is the build of release 1.0. A clean checkout at commit ac4de22 with an empty
build folder ran ``make -k -j2 signoff SIGNOFF_FLAGS=--record``, which built both levels
to GDS, ran sign-off on the partition and on the top, and ran the project's own checks. It ended with::

   signoff-own: all own checks passed
   signoff: all levels and own checks ran and passed

Both levels were then signed off with ``signoff run --release`` from that build folder.
Every sign-off and flow figure equals run 09's, which was built stage by stage in one checkout with sign-off
runs started by hand, so this run confirms that one command rebuilds the signed-off
design.

The command in one piece
------------------------

Run 09's build was never made by one ``make -j2 signoff``. Three faults came out when it
was, each in the Makefile rather than in the flow:

- Under ``make -j2`` the flow's two synthesis goals (``do-yosys-canonicalize`` and
  ``do-yosys``) of one call ran side by side, and synthesis stopped before its input
  existed::

     ERROR: File `.../rdet_part/base/1_1_yosys_canonicalize.rtlil' not found or is a directory

  The flow's make now runs with ``-j1``, so its goals run in order.
- The top's stage keys name the partition's slow and fast Liberty views, which had no
  rule, so make gave up on them before the partition was built::

     make: *** No rule to make target 'build/flow/part/views/rdet_part_slow.lib', needed by 'build/flow/top/cts.key'.

  The Liberty views are now written by the rule that writes the partition's LEF.
- The own checks could start beside the top's sign-off run, while flat timing reads that
  run's netlist and parasitics. ``make signoff`` now runs the own checks after both
  sign-off runs, and also when one of them fails.

The own checks, the views and the Liberty model check now read the top's final database
(``final.odb``, after the fillers beside the memories are removed), as sign-off does, in
place of the routed repair's. The views written from it equal the committed ones.

The comments above three groups of the top's exceptions were narrower than what the
exceptions reach, as run 06 found (Run 06, Timing exceptions). They now name the reset
pins that the bypassed synchronizers expose in ``shift``, the bridge's reset
synchronizers, the scan inputs' first flops and the chain stitches behind lockup latches.
No constraint changed. The committed standalone SDC carry the same comments, and
sign-off's ``rebuilt`` check shows that they equal the built ones.

Build
-----

At 8 threads a stage, the partition took 46 minutes from synthesis to GDS and the top
3 hours 4 minutes, of which detailed routing took 62 minutes and the routed repair in the
three modes, with its new routes and antenna rounds, 1 hour 40 minutes. The partition's
sign-off ran beside the top's flow.

.. list-table:: Flow figures, run 10 against run 09
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 09
     - Run 10
   * - Partition, last routed repair
     - setup +0.095 ns, hold +0.049 ns
     - setup +0.095 ns, hold +0.049 ns
   * - Top, global route after repair
     - 0 overflow, setup +0.51 ns, hold +0.08 ns
     - 0 overflow, setup +0.51 ns, hold +0.08 ns
   * - Top, routed repair in ``shift``
     - 277 nets routed again, antenna nets 38, 1, then 0
     - 277 nets routed again, antenna nets 38, 1, then 0
   * - Top, last routed repair
     - setup +0.330 ns, hold +0.076 ns
     - setup +0.330 ns, hold +0.076 ns
   * - Top, final stage
     - 694 fillers removed beside 2 memories
     - 694 fillers removed beside 2 memories

Sign-off
--------

::

   SIGNOFF PASS rdet_part: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS rdet_top: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS rdet_part: 31 passed; not applicable: frozen, levels, faults        (--release)
   SIGNOFF PASS rdet_top: 32 passed; not applicable: frozen, faults                 (--release)

The partition's run in ``make signoff`` found no copy of the locked limits beside the
clean checkout, so its ``lock`` check had nothing to compare. The copy was put in place
before the top's run, and the ``lock`` check passed in the top's run and in both release
runs. The partition's release run was made before the top's runs, since the top's
``levels`` check reads the partition's last run, which must be a release run for the
top's release. The top's release run wrote to a folder of its own beside the normal run.
``runs/signoff.csv`` holds the figures of the normal runs, recorded with ``--record``,
and they equal run 09's figures in every row.

.. list-table:: Sign-off figures, run 10 (slow corner for setup, fast for hold)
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
   * - Hold, fast, worst mode
     - +0.0490 ns
     - +0.0329 ns (``shift``)
     - 0
   * - Clock slew
     - 96.0 ps
     - 71.3 ps
     - 150 ps
   * - Port register skew, worst
     - 0.174 ns
     - 0.521 ns (``clk_reg``)
     - 0.5 ns (``clk_core``), 1.2 ns (``clk_reg``), 1.5 ns (``tck``)
   * - IR drop, worst rail
     - 0.058%
     - 0.315%
     - 0.8% a level
   * - Power, ``workload``, typical corner
     - 17.04 mW
     - 79.46 mW
     -
   * - DRC, LVS
     - 0 markers, 11 of 11
     - 0 markers, 12 of 12
     - none
   * - Mutants caught, control
     - 26 of 30, 18 of 20
     - 26 of 30, 20 of 20
     - 85%, 70%
   * - Timing exceptions
     - 7, no endpoint excepted
     - 40, 11,962 endpoints
     -
   * - Die
     - 1,428.48 x 1,062.18 um
     - 3,375.36 x 2,249.10 um, aspect 1.5008
     - goals of the outline

Own checks
----------

``make signoff`` ran the own checks after the top's sign-off run, on the final databases
and netlists of both levels and on sign-off's netlists and parasitics for flat timing.

.. list-table:: Own checks, run 10
   :header-rows: 1
   :widths: 26 50 12

   * - Check
     - Result
     - Verdict
   * - Flat timing (``scripts/flat_timing.sh``), 3 modes at slow and fast
     - setup +0.095 ns (``func`` and ``mbist``, slow), +0.829 ns (``shift``); hold
       +0.049 ns (fast, every mode); no unconstrained endpoint
     - pass
   * - Physical figures (``scripts/physical_report.tcl``)
     - partition utilization 54.3%, channels between partitions 26.46 um
     - pass
   * - Four-state reset check (``tests/xprop``), final netlists
     - no control output unknown after reset, 4,400 frames, 1,013 s
     - pass
   * - Scan shift (``tests/scan_shift``), final netlists
     - all 10 chains flushed (2,151 to 2,496 flops), two-state and four-state
     - pass
   * - Memory enables (``tests/sram_enable``)
     - 14 memory ports in ``workload``, ``partial``, ``idle`` and ``mbist``, no enable
       cycle without a request in 1,446,061 enable cycles
     - pass
   * - Hand-off views (``make views-check``)
     - standalone SDC give the working constraints' port slacks in every mode and corner
       (223 partition and 434 top ports, 0.000 ps apart), and the top's Liberty model agrees
       with the routed top at each corner (1,624 arcs within 0.020 ns or 2%)
     - pass
   * - Power ratios (``tests/power``), routed netlists, typical corner
     - full load 91.76 mW, partial load 29.95 mW (32.6%, limit 40%), idle 8.82 mW
       (9.6%, limit 15%) of standard-cell power
     - pass
   * - Flops behind clock gates
     - 22,031 of 22,283 flops flat (98.9%), 21,739 behind a gate of their own level (97.6%);
       top 95.0%, each partition 98.3%
     - pass

``make own-faults``, which shows each check failing on its planted fault, was not run on
this build. It ran on run 09's placed databases, whose stages equal this run's.

Views
-----

``make views`` wrote both levels' views in the make run. The committed LEF, Liberty and
SDC equal them (sign-off's ``rebuilt`` at both levels), and ``make views-check`` passed.
The checksums of the built GDS, netlists and SPEF, from ``build/views/SHA256SUMS``:

::

   eef29d422158b5f08321efd45615475042a6dccfeb125b66eab32e61b5670062  rdet_part/rdet_part.gds
   8a4c09a6be78e013cf7c6006e40e9e27e394eb110775b1ebfadd2990c8148b4b  rdet_part/rdet_part.v
   c8d39b79147cadc95208c1a2fd40a8ab6e9c22c3d69b435de6d85e135acb1cf5  rdet_part/rdet_part_fast.spef
   3613b6516dded3314a85f222e640ae681a44fb3e34fbef256605f023432d31b0  rdet_part/rdet_part_pg.v
   47c7f1d39a4fd1fee7e651add68dcb24baff5b624e7bca6d8cca4581023921d1  rdet_part/rdet_part_slow.spef
   cc609a40edb567b231a06b79835c9d696f593e1f7d6cf11ab62995828a18e772  rdet_part/rdet_part_typ.spef
   927d50f639a5bbcfda40165d66f9211c46c390f7a89561434f93c9a6ed2f31c5  rdet_top/rdet_top.gds
   6e65229e8961d2c7550aea6a766a6538043af267cabf42c549048a496eead6e0  rdet_top/rdet_top.v
   d2b777c141f34c9bbce49eaffba07d0e70f41150017e73fe2b33abfb1b84d200  rdet_top/rdet_top_fast.spef
   0b6ca38066bc7bcc36cf6439525e8688716628805117666c06e874b649ee97e2  rdet_top/rdet_top_pg.v
   a89f05cae99114de500953eeded6d43c262a598be0ff90f157c96686bfdac830  rdet_top/rdet_top_slow.spef
   0374e28a6417fec73b5a5c1d95ac75bbdef6cfdf349677634e470945d089338e  rdet_top/rdet_top_typ.spef

The partition's netlists equal run 09's. The top's netlist lacks the 694 fillers that the
final stage removes, since it is now written from the final database. The GDS and SPEF
files carry the time at which they were written, so every build gives them new
checksums.

The layout picture of the README (``runs/images/top_route.png``) is the top's final
database of this run, written by ``make top-image IMAGE_STAGE=final`` (``flow/image.tcl``).

What was not run
----------------

- The kit's antenna deck in its stricter reading (Run 09) was not run on this build. Its
  GDS comes from the same routes, and run 09's 5 gates at ratios of 200.1 to 202.8 are
  taken to stand here too.
- The routed repair still sizes some buffers that it inserts on nets with no wire yet
  (``EST-0027``), and its margin and rounds absorb that. The last routed repair on the
  final wires and sign-off found no slew or load miss.
- The four top mutants and four partition mutants that survive are described in the
  verification page (Mutants).
