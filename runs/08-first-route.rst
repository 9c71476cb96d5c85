Runs 10 to 12: first detailed routes, the trunk, and the first full sign-off
===========================================================================

Runs 10 to 12 take the frozen RTL (51afde2) through detailed routing, the ECO stage, fill and GDS. Runs 10 and 12 then went through a full ``signoff run`` in modes ``func`` and ``shift`` at the slow, typical and fast corners. Run 10 uses the tool's own clock tree and run 8's flow with the fixes of runs 9 and 10 (see Runs 8 to 10). Run 11 replaces it with the trunk up the spine that the plan asks for, and run 12 adds timing repair on global routes.

The trunk
---------

The clock-tree stage now places the trunk itself: 16 ``sg13g2_buf_16`` from the ``clk`` pin up the spine, with nodes at both band rows and mid-height, and three repeaters on each side of each band row. Each register or clock gate goes to the nearest trunk buffer through a tap of its own kind, 21 taps in all. The tree builder gets only the tap nets, the 124 gated nets and ``ring_clk``. Each tap, and then each gate, is padded until the mean arrival of its registers is within 0.1 ns of the latest tap's. Gates whose registers capture failing paths and launch with room to spare get up to three more pads of about 0.14 ns, as long as their latest register stays at or below 2.45 ns. Both trees were measured on run 9's placed database after the clock-tree repair, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - tool's tree (run 9)
     - trunk (run 11)
   * - register arrivals, min / mean / max (ns)
     - 1.949 / 2.299 / 2.603
     - 1.998 / 2.353 / 2.607
   * - port registers around the mean (ns)
     - -0.293 to +0.175
     - -0.182 to -0.028
   * - setup at the slow corner, WNS / TNS (ns)
     - -0.340 / -50.472
     - -0.108 / -2.304
   * - hold at the fast corner, WNS (ns)
     - -0.041
     - -0.012
   * - hold buffers
     - 1,067
     - 962

Routing
-------

Each run routed in detail without a violation. The first pass of run 10 left 5 nets over the antenna ratio, and one round of diodes and rerouting cleared them. Runs 10 and 11 had no repair between the tree and detailed routing. Once extracted, their routed timing was far worse than placement had shown:

.. code-block:: none

   run 10, routed, before the ECO
   u_bank_s0_b2.u_gate_b_addr.u_cell/GATE (sg13g2_slgcp_1)    8.457   12.136   -3.679 (VIOLATED)
   tns max -434.055
   run 11, routed, before the ECO
   u_cov.update_old_im[11]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    8.913   13.044   -4.131 (VIOLATED)
   tns max -406.368

Nets between the bands must go round the ends of the SRAM rows, since Metal5, the only layer over the SRAMs, runs across them. Placement and its repair estimate a straight line through the SRAMs. The worst nets were driven by small cells: in run 10 a ``sg13g2_o21ai_1`` drove 0.334 pF with a 4.99 ns slew at global route. The ECO stage on extracted parasitics put 79 buffers on 304 nets for slew and capacitance and resized 572 cells for setup, but its setup buffering failed on SPEF-annotated nets (RSZ-0075), and run 10 still missed setup by 1.42 ns on our extraction after it.

Run 12 repairs at global route, where the detours are known. It repairs slew and capacitance, then setup and hold, on global-route parasitics, and legalizes and reroutes what moved. The first repair found 1,905 setup endpoints and took the worst from -2.203 to -0.121 ns with 388 buffers and 695 resized cells. After legalization and antenna repair the stage ended at -0.652 ns and TNS -25.4 ns. The ECO then left -1.974 ns and TNS -47.2 ns on our extraction.

Two faults of the flow were found on the way. Extraction rewrote routed wires in the ECO session as diagonals, which detailed routing refused (DRT-1010), so extraction now has a session of its own. The ECO's rerouted nets broke the antenna rule on 26 nets in run 10, so the ECO now has the same antenna rounds as routing.

Sign-off of runs 10 and 12
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 12
   * - setup, func, slow corner (ns)
     - -2.200, 1,694 endpoints
     - -2.823, 1,509 endpoints
   * - hold, worst of all modes and corners (ns)
     - -0.050, shift, fast, ``scan_in[0]``
     - met
   * - electrical, slow corner
     - 234 pins over slew, 152 over capacitance
     - 42 pins over slew, 69 over capacitance
   * - clock pin slew at typical (at most 150 ps)
     - 526.5 ps, 4 pins
     - 459.2 ps, 2 pins
   * - antenna
     - 26 nets
     - passed
   * - exceptions
     - 2 of 20 match no path
     - passed
   * - DRC, LVS, routing, grid, IR, power, equivalence, gate-level simulation, crossings
     - passed
     - see the README for the run that gave each figure

Run 12's worst setup path runs from ``acc_set`` through its buffer tree into the enable of the ``b_addr`` clock gate of ``u_bank_s0_b2``, and the next endpoints are the same gate in the other banks of set 0 and ``u_product.bank_word``. ``acc_set`` selects between the two sets and reaches every bank port and the product engine's read mux in one cycle, across the die. Timing repair cannot shorten that, and the plan's rule that bank transport is registered at both ends does not hold for it. It needs a registered copy of the set select at each bank, which is an RTL change with this report as its reason.

The project's own checks on run 12: the TopMetal2 check passed on the GDS, the scan shift simulation passed on all nine chains of the final netlist, and the insertion check failed. On extracted parasitics 53 registers lie over 2.7 ns, the worst ``u_cov.col_element[5]`` at 3.245 ns. Its leaf buffer stood above the centre SRAM row and its registers below it, so the leaf net went round the row's end. The same pin has the clock slew failure.

Run 13: clock sinks across an SRAM row
--------------------------------------

Run 12's latest register sat below the centre SRAM row while its leaf buffer stood above it, since the tree builder clusters by straight distance. The clock-tree stage now checks every clock net driven by a buffer. Where an SRAM lies between the driver and a sink on both L-shaped routes, the driver moves among those sinks if they are all across, and otherwise a copy of it takes them. The copy hangs on the driver's input net, or on its output where the parent net already has eight loads. Run 13 moved or copied 26 drivers. A first version that always copied put 113 registers over 2.7 ns at placement, and was dropped before routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup at global route, after its repair (ns)
     - -0.652, TNS -25.4
     - -0.461, TNS -11.4
   * - setup routed, own extraction, before and after the ECO (ns)
     - -1.958 and -1.974
     - -0.897 and -0.909
   * - setup at sign-off, func, slow corner (ns)
     - -2.823, 1,509 endpoints, 306.5 in all
     - -1.391, 1,653 endpoints, 322.8 in all
   * - sign-off electrical, slow corner
     - 42 pins over slew, 69 over capacitance
     - 29 pins over slew, 66 over capacitance
   * - clock pins over 150 ps at typical
     - 2, worst 459.2 ps
     - 1, 304.3 ps
   * - registers over 2.7 ns, own check on extracted parasitics
     - 53, worst 3.245 ns
     - 98, worst 3.318 ns

The move helped setup and the clock slew, but not the insertion delay. The latest registers are still those of the covariance lane's issue gate. Its ``sg13g2_slgcp_1`` drives 81 fF with a 0.515 ns slew, the first buffer below it drives 502 fF, and the leaf of ``u_cov.col_element[5]`` still drives 338 fF, because the lane's registers under that gate lie on both sides of the centre row and along the bands. The ECO made run 13's setup TNS worse (-10.8 to -26.9 ns on our extraction) while it fixed hold, so its setup repair on SPEF-annotated nets is not worth its moves.

The worst setup paths of run 13 run from the product engine's operand registers into ``shared_product``, and from ``acc_set`` into the bank ports, as in run 12.

A trial that was dropped
~~~~~~~~~~~~~~~~~~~~~~~~

We ran run 13's ECO again from its routed database without the ECO's setup repair, keeping the electrical and hold repairs. Setup after the ECO came out at -1.095 ns and TNS -94.0 ns on our extraction, against -0.909 and -26.9 ns with the setup repair. So the setup repair stays, and the loss between routing and the end of the ECO comes from its hold buffers and rerouted nets rather than from its resizing.
