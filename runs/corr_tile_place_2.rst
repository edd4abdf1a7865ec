corr_tile placement, run 2 (56 lags)
====================================

After the first synthesis we set LAGS to 56, the value nearest the 18,000-cell
estimate (the specification's Sizes section has the three counts), and ran the
tile again from a clean build with ``make LEVEL=corr_tile all`` on 4 threads.
Nothing else changed. Clocks are still ideal.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (64 lags)
     - run 2 (56 lags)
   * - cells after synthesis
     - 20,671
     - 18,116
   * - core
     - 660.00 x 1,319.22 um
     - 637.44 x 1,256.22 um
   * - instances after placement
     - 23,510
     - 20,741
   * - cell area after placement
     - 456,820 um2
     - 399,871 um2
   * - setup WNS, slow
     - +1.673 ns
     - +1.841 ns
   * - hold WNS, fast
     - +0.091 ns
     - +0.092 ns

From the report::

   setup WNS (slow)     1.841 ns
   setup TNS (slow)     0.000 ns
   hold WNS (fast)      0.092 ns
   utilization          0.526

The worst paths are still inside a lag group, from the S3 sample copies to the
counts and from the group's load flag to the accumulators, with more than
1.8 ns to spare. Not run here: clock tree, routing and any parasitics beyond
the placement estimate.
