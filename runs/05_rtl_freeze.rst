Run 05: RTL freeze and the second full pass
===========================================

Both levels were rebuilt from synthesis to GDS after the last RTL changes, with the
top's fixes for the misses of run 04, and ``signoff run`` was run on each without
``--only``. The partition ran with 7 and 8 threads from the files of commit 624521b.

.. image:: images/part_route.png

RTL freeze
----------

The ``rtl`` check of run 04 found 177 registers whose next states it could not match,
behind 52 RTL registers without a partner. Three sets held the same value as other
registers, so synthesis merged them, and the state machine of the BIST engine was
re-encoded. Each was removed in the RTL, and synthesis keeps the RTL's encodings
(``synth -nofsm``):

- the PRI fitter's own copy of the frame time, equal to the sample history's, which the
  fitter now reads
- the low bit of the tap sum and of the tap difference, both I[0] xor Q[0], now formed
  once from the registered samples (16 flops fewer)
- the upper template bits of the peak selector's four candidates, which equal the
  candidate's index

The bench passed at both levels after the change, and the ``rtl`` check passed on the
synthesized partition before the layout was redone::

   PASS  rtl          7 of 7 items passed, 96 s
           note: not a full proof: 115 of 13596 compare points rest on 20000 random cycles

The RTL is frozen at commit 450d912. Coverage at freeze is 99.1% of lines and 98.6% of
branches in the partition, 99.2% and 97.2% at the top.

Partition
---------

The first sign-off run on the rebuilt partition passed ``rtl`` on the final netlist, and
missed setup at one endpoint::

   fail setup/func/slow_1p08V_125C: -0.045067 ns, u_detect.g_engine[1].u_engine.half_control[9]_reg/Q
        to u_detect.g_engine[1].u_engine.partial_im[11]_reg/D; 1 of 9125 endpoints miss

The flow's own extraction had put that path at +0.15 ns. Sign-off extracts at the largest
RC, so the repair on the routed database now works to the stage's margin plus 0.2 ns. It
upsized one gate and swapped three pins, and the flow's slack there rose to +0.297 ns.
The second run, on the files of commit 624521b::

   PASS  slack        63 of 63 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN rdet_part (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Synthesized cells, registers
     - 26,113, 4,324
     - 26,111, 4,303
   * - Placed cells, cell area
     - 30,799, 556,752 um2
     - 30,332, 553,586 um2
   * - Utilization (cells and macros over the core)
     - 54.4%
     - 54.2% of 1,409.28 x 1,047.06 um
   * - Setup slack, slow corner
     - +0.160 ns
     - +0.248 ns
   * - Hold slack, fast corner
     - +0.079 ns
     - +0.046 ns
   * - Clock latency, skew, slew
     - 2.27 ns, 0.39 ns
     - 2.16 ns, 0.32 ns, 90 ps
   * - Wire length, vias
     - 1,819,818 um, 230,930
     - 1,799,422 um, 227,765
   * - Power, full load, typical corner
     - 16.83 mW
     - 16.96 mW (clock 6.73 mW)
   * - Static IR drop
     - 0.056%
     - 0.053% (0.64 mV), limit 0.8%
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0

The outline is held by goals in the sign-off configurations from freeze on: the
partition's core at 1,409.28 x 1,047.06 um and 53.5% to 54.5% utilization, the top's
die at 3,375.36 x 2,226.42 um.

The mutant bar stays open at 25 of 30 (bar 26) and 18 of 20 in control logic. The five
survivors were read against the RTL. Three cannot change an output in any legal use: a
wait counter bit that only saturates beyond the values the sequencer compares
(``u_bist.wait_count``), a frame-time bit read only when ``DWELL_K`` is 2, which the
register clamps to 12 or more, and the fitter's stop flag, which only a frame time that
wraps round 2^32 frames can clear. The other two are in the BIST engine (the read
issue flag, and port A's write enable on the two-port macro during BIST). Neither was
traced to a change at the ports, and no test catches them yet.
