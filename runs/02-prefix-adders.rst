Run 2: prefix adders kept through synthesis
===========================================

Run 1 showed the accumulator adder as a ripple chain. In this run the second ``synth`` call gets ``-noabc``, so the Kogge-Stone carry logic reaches the delay-driven liberty mapping unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - logic cells (no buffers, ties)
     - 38,980
     - 45,564
   * - all cells in the synthesized netlist
     - 49,822
     - 92,522
   * - scatter accumulate loop slack (ns)
     - -0.801
     - -0.491
   * - WNS (ns)
     - -2.035
     - -3.618
   * - TNS (ns)
     - -2,858.4
     - -2,406.9

The loop improved by 0.3 ns and TNS fell, but the worst slack got worse. ABC now inserts about 47,000 buffers, which the floorplan stage strips before sizing the core, and the paths that failed were long nets driven by unsized cells:

.. code-block:: none

   Startpoint: phase_product$_DFFE_PN0P_
   Endpoint: u_product.factor_row[0][24]$_DFF_P_
        0.141    0.139    0.443    1.825 ^ place16492/X (sg13g2_buf_8)
        ...      (twelve repair buffers on the select of the operand muxes)
                                    -3.618   slack (VIOLATED)
   Startpoint: u_product.factor_col[0][1]$_DFF_P_
   Endpoint: shared_product[56]$_DFF_P_
        0.137    1.281    1.136    3.047 v _093392_/Y (sg13g2_nand2_1)
        0.137    2.057    1.576    4.623 ^ _093393_/Y (sg13g2_o21ai_1)
                                    -3.235   slack (VIOLATED)

Nothing in the flow sized gates for setup yet, so the next run adds setup repair. The logic cell count rose 17%, and it is the figure that the size check reads (limit 99,000, 1.5 times the specification's 66,000 cells).
