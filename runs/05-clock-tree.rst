Run 6: clock tree and global route
==================================

Run 6 took the placed database of run 5 (RTL 51afde2) through the clock tree, setup and hold repair at both corners, and global routing, with the scripts of commit 9472de4. Global routing overflowed, so detailed routing, fill and the GDS were not run.

Clock tree
----------

The tree stage gives the SRAM clock pins a branch of their own, clocked early, and keeps the seven snapshot-ready flops on two leaves with 4 and 3 sinks, so each leaf has room for the rev B flops. No clock net drives more than 8 sinks. The band branches come from the tree builder's own H-tree, not from a trunk drawn by hand up the spine, which the plan asks for and which is still to do. Figures at the slow corner on placement parasitics, from ``scripts/check_insertion.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core insertion delay, min / mean / max
     - 2.009 / 2.315 / 2.582 ns (limit 2.7 ns)
   * - spread of core register arrivals
     - 0.57 ns
   * - port registers (116) against the mean arrival
     - -0.096 to +0.255 ns (window 0.3 ns)
   * - SRAM clock pins against the mean register arrival
     - 0.56 ns early
   * - cells added
     - 1,491 clock buffers, 68 balancing buffers, 268 dummy loads, 15 SRAM branch buffers

After setup and hold repair at both corners (899 hold buffers at a 0.05 ns margin), setup was -0.066 ns at the slow corner (``u_product.factor_col[0][30]``) and +1.549 ns at the fast corner, and hold +0.077 ns slow and +0.001 ns fast.

Global route
------------

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          199558        114407           57.33%             0 /  1 /  1
   Metal3          382032        200092           52.38%             1 /  0 /  2
   Metal4          489636        149593           30.55%             0 /  1 / 11
   Metal5          587703        132673           22.57%             1 /  0 / 13
   Total          1658929        596765           35.97%             2 /  2 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

All 27 overflows lie where the spine meets the inner ends of the centre SRAM row (x about 706 to 713 um and 1,346 to 1,368 um, y about 634 to 994 um). The centre rows block Metal1 to Metal4, so the traffic between band N and band S and the spine squeezes past those corners.

Unchecked and open
------------------

- ``scan_en`` is not buffered yet and drives 6,474 scan enable pins with about 101 ns of slew. Buffering it by hand made later repairs stop with EST-0104.
- ``repair_design`` was not run after the tree, so slew misses from placement remain (for example ``u_basis.u_macro/A_MEN``, 1.38 ns against 0.6 ns).
- In the repair session only, the two ``set_max_delay -ignore_clock_latency`` bounds of the ring crossing are replaced by plain bounds, because incremental repair with propagated clocks crashed the timer on them. Sign-off reads the SDC unchanged.
