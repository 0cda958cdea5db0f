Run 03: mutants
===============

``signoff run --only mutants`` drew 30 mutants over all modules and 20 in control logic
at each level. The bench caught too few in the first run, and each survivor was answered
with a test where the ports can show it.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - First run
     - After the new tests
     - Bar
   * - ``rdet_top``
     - all
     - 21 of 30
     - 23 of 30
     - 26
   * - ``rdet_top``
     - control
     - 17 of 20
     - 20 of 20
     - 14
   * - ``rdet_part``
     - all
     - 23 of 30
     - 25 of 30
     - 26
   * - ``rdet_part``
     - control
     - 18 of 20
     - 18 of 20
     - 14

The new tests reset the TAP through ``tms`` and check that IDCODE and a cleared
MBIST_CTRL follow, run each BIST engine alone and compare the four partitions' run times,
and add three cases: a rotating source detected at lag 2 with steady and empty channels
that are not, frames stopping right after a channel-3 descriptor, and templates with
complex coefficients on every tap.

The remaining survivors were traced by hand. At the top, four are equal in effect (a
register loaded with 0 during every reset, a hold counter compared only at values it
shares with the mutant, and two reset-time values), and three change only the order in
which partitions are served, a memory enable on an idle cycle, or the release of a reset
by one cycle, none of which the interface defines. In the partition, three are equal in
effect (a counter bit never compared, a select bit that the ``DWELL_K`` clamp never
reaches, a flag already 0 when cleared) and two change BIST behaviour only on a faulty
macro or in the cycle of an aborted run. Both "all" draws stay below the bar and are
listed as open.
