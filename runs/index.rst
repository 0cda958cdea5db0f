Runs
====

Each row is one run of the flow that decided something. Figures are at the slow corner
(1.08 V, 125 C) in ``func``. Runs 01 and 02 use placement parasitics and ideal clocks;
run 04 gives sign-off's figures on the extracted, routed design.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 13 9 9 8 12 9 8

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - bdf8057
     - ``rdet_part``
     - synthesis
     -
     -
     -
     -
     -
     - 28,834 cells (8 templates)
   * - 02
     - 1744bea
     - ``rdet_part``
     - placement
     - +0.30
     - 0.00
     - not run
     - 4.8% of tiles
     - not run
     - 50.4% of 1.476 mm2
   * - 02
     - 1744bea
     - ``rdet_top``
     - placement
     - +0.02
     - 0.00
     - not run
     - 29.9% of tiles
     - not run
     - 7.42 mm2 core

   * - 04
     - 436032d
     - ``rdet_part``
     - GDS, sign-off
     - +0.160
     - 0.00
     - +0.079 (fast)
     - 0 (global route)
     - 0
     - 54.4% of 1.476 mm2
   * - 04
     - 436032d
     - ``rdet_top``
     - GDS, sign-off
     - -0.423
     - -3.81
     - -2.634 (shift), met in func
     - 0 (global route)
     - not finished
     - 7.51 mm2 die

   * - 05
     - 229422e
     - ``rdet_part``
     - GDS, sign-off
     - +0.248
     - 0.00
     - +0.046 (fast)
     - 0 (global route)
     - 0
     - 54.2% of 1.476 mm2
   * - 05
     - 229422e
     - ``rdet_top``
     - GDS, sign-off
     - +0.041
     - 0.00
     - -0.362 (shift), +0.029 in func
     - 325, then 0 with channel blockages
     - 0
     - 7.51 mm2 die

   * - 06
     - 9fccabe
     - ``rdet_part``
     - GDS, sign-off (PASS)
     - +0.047
     - 0.00
     - +0.048 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2

   * - 07
     - 94eb487
     - ``rdet_top``
     - GDS, sign-off (antenna 1 net, DRC running)
     - +0.247
     - 0.00
     - +0.015 (shift), +0.037 in func
     - 0
     - 0
     - 7.59 mm2 die
   * - 07
     - 9c3eb2d
     - ``rdet_part``
     - sign-off of run 06's database (PASS)
     - +0.047
     - 0.00
     - +0.048 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2
   * - 08
     - 95ae92d
     - ``rdet_part``
     - GDS, clean checkout, sign-off
     - -0.068
     - -0.14
     - pass
     - 0 (global route)
     - not read
     - 54%
   * - 08
     - 55fedac
     - ``rdet_part``
     - GDS, clean checkout, sign-off
     - +0.395
     - 0.00
     - +0.046 (fast)
     - 0 (global route)
     - 0
     - 54%
   * - 08
     - 9a4db0c
     - ``rdet_part``
     - GDS, clean checkout, sign-off (PASS)
     - +0.095
     - 0.00
     - +0.049 (fast)
     - 0 (global route)
     - 0
     - 54%
   * - 08
     - fdce689
     - ``rdet_top``
     - global route (congestion after repair)
     - +0.05 (global route, before repair)
     -
     - -0.08 (before repair)
     - GRT-0116
     - not run
     - 7.59 mm2 die
   * - 09
     - a5a90e9
     - ``rdet_part``
     - GDS, clean checkout, sign-off and release (PASS)
     - +0.095
     - 0.00
     - +0.049 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2
   * - 09
     - 1be2754
     - ``rdet_top``
     - GDS, clean checkout, sign-off and release (PASS)
     - +0.330
     - 0.00
     - +0.033 (``shift``), +0.076 in ``func``
     - 0
     - 0
     - 7.59 mm2 die

   * - 10
     - ac4de22
     - ``rdet_part``
     - one ``make signoff`` from a clean checkout, sign-off and release (PASS)
     - +0.095
     - 0.00
     - +0.049 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2
   * - 10
     - ac4de22
     - ``rdet_top``
     - one ``make signoff`` from a clean checkout, sign-off and release (PASS)
     - +0.330
     - 0.00
     - +0.033 (``shift``), +0.076 in ``func``
     - 0
     - 0
     - 7.59 mm2 die

   * - 11a
     - 08f49bf
     - ``rdet_part``
     - release 1.0's layout with the antenna figures in its abstract, sign-off (PASS)
     - +0.095
     - 0.00
     - +0.049 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2
   * - 11a
     - 08f49bf
     - ``rdet_top``
     - detailed route, before the routed repair; 466 diodes
     - +0.45 (global route)
     - 0.00
     - -0.07 (global route, one endpoint)
     - 0
     - 0 (router)
     - 2,397,698 um of wire
   * - 11c
     - 941aaf2
     - ``rdet_part``
     - the flow's GDS and views, sign-off (PASS); stricter deck: 0 markers; 56 diodes
     - +0.085
     - 0.00
     - +0.058 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2
   * - 11c
     - 941aaf2
     - ``rdet_top``
     - detailed route, before the routed repair; 550 diodes; stricter deck on it: 3 gates,
       203.08 to 211.11
     - +0.42 (global route)
     - 0.00
     - +0.06 (global route)
     - 0
     - 0 (router)
     - 7.59 mm2 die
   * - 11d
     - 59b404d
     - ``rdet_top``
     - detailed route; 554 diodes; stricter count: no gate at 180 or more after the routed
       repair's first session; stopped in the routed repair
     - +0.35 (routed, before its repair)
     - not read
     - -0.02 (routed, before its repair)
     - 0
     - 0 (router)
     - 7.59 mm2 die
   * - 12
     - 2780049
     - ``rdet_part``
     - release 1.1 build: GDS, views, sign-off (PASS, locked limits beside it); equal to 11c;
       release run at 0fa874e: SIGNOFF PASS
     - +0.085
     - 0.00
     - +0.058 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2

   * - 12
     - ad1872b
     - ``rdet_top``
     - release 1.1 build: routed repair, GDS, views (committed); 670 diodes; stricter deck
       on the final GDS: no gate; sign-off figures from a ``--record`` run of every check
       but ``drc``, ``lvs`` and ``mutants`` at 0fa874e (all passed); the layout decks and
       the release run stopped by a session's end, no verdict
     - +0.319
     - 0.00
     - +0.055 (fast, ``shift``)
     - 0
     - 0 (router)
     - 7.59 mm2 die

   * - 13
     - 0fa874e
     - ``rdet_part``
     - release 1.1 built again on a new machine: GDS, views equal to the committed ones;
       sign-off (PASS, ``--record``, figures equal to run 12's) and release run (PASS)
     - +0.085
     - 0.00
     - +0.058 (fast)
     - 0 (global route)
     - 0
     - 54.3% of 1.476 mm2
   * - 13
     - 0fa874e
     - ``rdet_top``
     - release 1.1 built again: global route and route equal to run 12's (554 diodes);
       the routed repair was stopped when the machine was replaced, and the run ends there
     - +0.42 (global route)
     -
     - +0.06 (global route)
     - 0
     -
     - 7.59 mm2 die
   * - 14
     - 677631b
     - ``rdet_part``
     - four RTL repairs (two in the partition): GDS, views and abstract committed;
       sign-off (PASS, ``--record``) and release run (PASS)
     - +0.432
     - 0.00
     - +0.080 (fast)
     - 0 (global route)
     - 0
     - 54.4% of 1.476 mm2
   * - 14
     - 677631b
     - ``rdet_top``
     - four RTL repairs, built on the committed partition abstract: stopped at global
       route by congestion at the spine's foot after the antenna repair (GRT-0232)
     - -0.12 (global route, before repair)
     -
     - -0.08 (global route, before repair)
     - 12 gcells, 1 to 4 tracks
     -
     - 7.59 mm2 die
   * - 15
     - ee99e8c
     - ``rdet_top``
     - 75% of Metal3 and 95% of Metal5 kept at global route, 12 threads: global route,
       route, routed repair, GDS and views; sign-off PASS, four-state check fails on
       ``scan_out[9]``
     - +0.120 (sign-off)
     - 0.00
     - +0.030 (fast, ``shift``, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 7.59 mm2 die
   * - 16
     - c8e923d
     - ``rdet_top``
     - every scan chain ends on a register with a reset: global placement to the routed
       repair and final netlist, four-state check and scan shift pass; the routed repair
       left 2 nets over the router's antenna ratio, repaired by the antenna stage
       (e95855b, 44 diodes); own checks pass; sign-off FAIL on one hold path
     - +0.376 (sign-off)
     - 0.00
     - -0.0018 (fast, ``shift``, sign-off, ``tdi``)
     - 0 (global route)
     - 0 (sign-off, router and stricter deck)
     - 7.59 mm2 die
   * - 17
     - fee637d, f459b38
     - ``rdet_part``
     - built twice from an empty build folder: run 14's abstract byte for byte; final
       route timed in every mode; sign-off PASS on each build
     - +0.432 (sign-off)
     - 0.00
     - +0.080 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 54.4% of 1.476 mm2
   * - 17
     - fee637d
     - ``rdet_top``
     - built again from an empty build folder, run 16's figures up to the antenna
       session; the antenna stage's ``shift`` session repaired hold (22 buffers) and
       routed again; final route timed in every mode; own checks pass but the stricter
       antenna deck did not finish; no sign-off run finished
     - +0.401 (final route timing)
     - 0.00
     - +0.061 (``shift``, final route timing)
     - 0 (global route)
     - 0 (router)
     - 7.59 mm2 die
   * - 18
     - d5a19b1
     - ``rdet_part``
     - built from an empty build folder: run 14's abstract byte for byte; final route
       timed in every mode; sign-off PASS with ``--record``; stricter antenna deck clean
     - +0.432 (sign-off)
     - 0.00
     - +0.080 (fast, sign-off)
     - 0 (global route)
     - 0 (sign-off, stricter deck)
     - 54.4% of 1.476 mm2
   * - 18
     - d5a19b1
     - ``rdet_top``
     - built from an empty build folder, run 17's figures at every stage; final route
       timed in every mode; sign-off PASS with ``--record``; own checks pass, the
       stricter antenna deck included
     - +0.401 (sign-off)
     - 0.00
     - +0.060 (fast, ``shift``, sign-off)
     - 0 (global route)
     - 0 (sign-off, stricter deck)
     - 7.59 mm2 die

Records: :doc:`01_first_synthesis`, :doc:`02_placement`, :doc:`03_mutants`,
:doc:`04_first_full_pass`, :doc:`05_rtl_freeze`, :doc:`06_closure`, :doc:`07_clean_build`,
:doc:`08_repeatable_build`, :doc:`09_release`, :doc:`10_release_build`,
:doc:`11_antennas`, :doc:`12_release_1_1`, :doc:`13_release_1_1_rebuild`,
:doc:`14_rtl_repairs`, :doc:`15_top_layout`, :doc:`16_top_scan_end`,
:doc:`17_antenna_hold`, :doc:`18_top_signoff`.
