Runs 3 and 4: setup repair
==========================

Run 3 adds ``repair_timing -setup`` after the electrical repair of the placed netlist. Run 4 repeats it once more after detailed placement and legalizes the new cells again, because legalization lengthened some multiplier nets (up to 163 um of displacement).

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 4
   * - WNS (ns)
     - -3.618
     - -0.561
     - -0.343
   * - TNS (ns)
     - -2,406.9
     - -27.3
     - -3.0
   * - scatter accumulate loop (ns)
     - -0.491
     - +0.298
     - +0.298
   * - snapshot capture, ``snap_valid`` to the ready flops (ns)
     - +0.367
     - +0.367
     - +0.367
   * - ``snap_ready`` out (ns)
     - +1.460
     - +1.460
     - +1.460
   * - SRAM read capture (ns)
     - +1.154
     - +1.154
     - +1.154
   * - north-west bank to spine (ns)
     - +4.077
     - +4.077
     - +4.077
   * - north-east bank to spine (ns)
     - +3.123
     - +3.123
     - +3.123
   * - weight outputs (ns)
     - +2.622
     - +2.622
     - +2.622
   * - design area (um2)
     - 1,716,438
     - 1,717,857
     - 1,718,366

.. code-block:: none

   [INFO RSZ-0094] Found 422 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tns max -2.960
   wns max -0.343
   Startpoint: u_product.factor_col[0][1]$_DFF_P_
   Endpoint: shared_product[63]$_DFF_P_
                                    -0.343   slack (VIOLATED)

Run 4 is within the 5% of the period (0.38 ns) aimed at for the trial placement. The failing paths left are the eight 16x16 multipliers of the product engine, which normalize also uses. One cell in the worst cone sits 760 um from the rest of the multiplier, pulled by an input from the north half of the spine, so the next step is to find that input and keep the multiplier compact, or to pipeline it once more. The scatter accumulate loop meets with 0.30 ns to spare, and every port budget meets.

Not measured in these runs: hold (ideal clocks), routing overflow and DRC (no global route), and the fast corner.
