Run 01: first synthesis of the partition
========================================

The partition was synthesized at full size with ``TEMPLATES`` at the planned 8, with
the flow's shared clock gates and ABC in area mode, at the slow corner.

::

   synth rdet_part cells 28834 (without buffers)

That is 65% over the estimate of 17,500. Each filter engine maps to about 1,900 cells
(the plan assumed 1,400), because the tap controls and the sums I+Q and I-Q are
registered to keep the adder stage inside the period. ``TEMPLATES`` moves the size most,
so it was set to 6, the lowest accepted value and the one nearest the estimate. The
throughput is unchanged, because the engines work in parallel.

.. list-table::
   :header-rows: 1

   * - ``TEMPLATES``
     - Cells without buffers
     - Flops behind a clock gate
   * - 8 (this run)
     - 28,834
     - not recorded
   * - 6 (run 02)
     - 24,437
     - 4,234 of 4,317 (98.1%)

The partition stays 40% over its estimate at 6 templates. The outline was derived again
from the new figure.
