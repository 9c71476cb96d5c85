Run 1: first synthesis and placement
====================================

The first run took the full RTL (commit 55f0929) through synthesis, the floorplan, scan replacement, the power grid, timing-driven global placement, electrical repair and detailed placement, with no setup repair.

Cell count and sizing
---------------------

Synthesis at ``ENTRIES_PER_CYCLE`` = 1 gave 49,822 cells, of which 38,980 are logic cells without buffers and ties, and 731,317 um2 of standard cells. That is 18% over the planned 33,000 logic cells. A value of 2 would add a third element read port, a second covariance lane and a double landing in the accumulator loop, so it can only move further from 33,000, and it was not built. The design stays at 1.

.. code-block:: none

   SYNTH cells 49822  logic_cells 38980  std_area_um2 731317  logic_area_um2 626764  macros 9

The floorplan script sized the core for 50% starting utilization with the flops counted at the scan flop's area: 2,000.16 x 1,538.46 um.

Timing
------

.. code-block:: none

   tns max -2858.385
   wns max -2.035
   Startpoint: add_select[11]$_DFF_PN0_
   Endpoint: u_acc.entry_value[772]$_DFF_P_
        0.754    0.647    1.591 ^ place15970/X (sg13g2_buf_1)
        ...      (17 levels of nand2/nand3 in the adder)
                                     -2.035   slack (VIOLATED)

The worst path is the scatter accumulate loop, and its adder is a ripple chain of about 17 nand levels. Synthesis had mapped the adders to Kogge-Stone carry logic, but the generic ABC pass inside ``synth -run fine:check`` rebuilt them as ripple chains before the delay-driven mapping. No cell had been sized, so nets such as the select buffer above drove 0.12 pF from a ``buf_1``.

Scan
----

The RTL has 6,409 flops on ``clk`` and 74 on ``ring_clk``. Eight core chains of 800 hold 6,400, so the stitched chains came out at 802 flops. This is listed in ``signoff/pending`` and is still open.

Fix that followed
-----------------

Keep the generic ABC pass out of synthesis (run 2), then add setup repair (run 3).
