Runs 8 to 10: test control trees and the last Metal5 overflows
=============================================================

Runs 8, 9 and 10 take the frozen RTL (51afde2) from global placement to global route with four changes to the flow. Run 7 had ended with ``scan_en`` on one unbuffered net of 6,350 pins, a rebuffer string on the worst path after the tree, and an antenna repair that had not finished (see Run 7: keep-outs at the inner ends of the centre row).

What changed before run 8
-------------------------

- The repair stage frees ``scan_en`` and ``scan_mode`` from case analysis before it buffers, since ``buffer_ports`` and ``repair_design`` leave a constant net alone.
- Detailed placement repairs slew and capacitance once more after its setup repair. That repair takes out buffers that the first electrical repair had put in. On the first placement of run 8 this had left eight outputs of ``u_bank_s1_b3`` over their 0.06 pF limit (up to 0.19 pF) and ``u_basis`` and bank inputs over their 0.6 ns slew limit (up to 1.23 ns). After the change the placed database has no slew, capacitance or fanout violation.
- After the tree, setup repair no longer removes buffers, and every string of four or more ``rebuffer`` cells is taken out before a second repair. In run 8 the first repair left 28 such cells and ended at -0.003 ns. After they were removed and setup was repaired again, it ended at +0.001 ns.
- The stitch stage drives each ``scan_out`` through an AND with ``scan_mode``. A netlist written after stitching had shown ``scan_out[0]``, ``[1]``, ``[3]`` and ``[5]`` unknown in every functional cycle of the four-state simulation, since each port followed an unreset data flop.

Run 8: gain buffering of scan_en
--------------------------------

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal2          199558        120736           60.50%             0 /  1 / 37
   Metal3          382032        222116           58.14%             1 /  0 /  3
   Metal4          489636        191183           39.05%             0 /  1 / 148
   Metal5          587703        193761           32.97%             2 /  1 / 13
   ---------------------------------------------------------------------------------------
   Total          1658929        727796           43.87%             3 /  3 / 201
   [INFO GRT-0018] Total wirelength: 6714496 um
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Global route failed with 201 overflows, and the wirelength rose by 21% over run 7, from 5.54 to 6.71 m. The overflows lay at y 800 to 950 um, on and beside the centre SRAM row. 126 of the 200 reported edges had no capacity at all, and nine nets crossed the SRAMs there. We summed the half-perimeter of the placed nets by kind. ``scan_en`` now had 909 nets with 621 mm of half-perimeter between them, against 2,428 mm for all functional nets. The repair stage buffers high-fanout nets by gain, and gain buffering groups sinks by required time, not by place. Each of its buffers thus drove eight scan flops from all over the die.

Run 9: trees built by place
---------------------------

The repair stage now builds the ``scan_en`` and ``scan_mode`` trees itself. It halves the sinks along the longer side of their box until each group holds at most eight, and puts a ``sg13g2_buf_2`` at each group's centre. It then groups those buffers the same way with ``sg13g2_buf_8``, level by level, until eight or fewer drive the port. ``scan_en`` gets 909 buffers in four levels, and ``scan_mode`` gets 23 in two. The electrical repair then splits whatever still misses a limit.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - ``scan_en`` nets and half-perimeter after detailed placement
     - 909, 621 mm
     - 1,705, 107 mm
   * - placed half-perimeter, all nets
     - 3.90 m
     - 3.37 m
   * - setup at placement, ideal clocks
     - -0.009 ns
     - +0.013 ns
   * - global route wirelength
     - 6,714,496 um
     - 5,762,707 um
   * - global route overflow
     - 201
     - 2

Two overflows were left in run 9, each one track over on Metal5 at the inner ends of the centre row's upper half, at x 706 to 713 and 1,346 to 1,354 um. Metal5 is the only layer that crosses the SRAMs, and these are the gcells where it leaves them beside the spine. Its average usage was 23.6%.

After the tree, run 9 missed setup by 0.340 ns (TNS -50.5 ns) and hold by 0.041 ns at the fast corner. The worst setup path runs from ``add_select[14]`` to ``u_acc.entry_value[179]``, the scatter accumulate loop. Its launch flop is clocked at 2.339 ns through the gate of the product pipeline, and its capture flop at 1.932 ns through an accumulator entry's gate, so the loop loses 0.41 ns to skew.

Run 10: less Metal5 in reserve
------------------------------

Global route keeps 10% of Metal5 in reserve instead of 15%. Run 10 routes globally without overflow, and antenna repair ends after three rounds of diodes with 207, 60 and 2 violations found, and none left.

.. code-block:: none

   [INFO GRT-0018] Total wirelength: 5698130 um
   Total          1694237        605299           35.73%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

On global-route parasitics, setup misses by 2.056 ns and hold by 0.539 ns at the fast corner. The worst setup path holds a ``sg13g2_o21ai_1`` that drives 0.334 pF with a 4.99 ns slew, a net that placement had judged short. The worst hold is a scan path into ``u_cov.col_element[18]``, whose capture clock comes through the covariance lane's issue gate. The ECO stage on the routed database now repairs slew and capacitance before timing, on extracted parasitics.
