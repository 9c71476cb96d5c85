Runs 14 to 16: sign-off's parasitics in the flow, weak repair buffers, and a second ECO round
=============================================================================================

Runs 14 to 16 keep the synthesized netlist of run 13 (RTL 51afde2) and change only the flow. The assertions added to the RTL since then do not change the netlist.

Capacitance by corner
---------------------

Sign-off extracts the final layout once, with the kit's OpenRCX rules, and then scales capacitance by 1.12 for the slow corner and by 0.88 for the fast one. Its SPEF headers show it:

.. code-block:: none

   parasitics/slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   parasitics/typ_1p20V_25C.spef     *C_UNIT 1 PF
   parasitics/fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Our flow had timed every corner at nominal capacitance, so its repairs aimed at a target that sign-off does not use. On run 13's routed path into ``shared_product[190]``, ``fanout34700`` drove 249 fF in our reading and 276 fF in sign-off's, and the path read -0.909 ns against sign-off's -1.391 ns. The placement and global-route estimates now take the same factors per corner (``flow/rc.tcl``), and each extraction is read with them (``read_corner_spefs``). Our extraction of run 13's final layout then gives -1.391 ns and TNS -322.9 ns, where sign-off gave -1.391 ns and -322.8 ns.

Run 14
------

Run 14 is run 13's flow with the factors, the ``scan_out`` gates placed at their ports, and setup repair at global route to a 0.2 ns margin. It went through a full ``signoff run``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup at global route, after its repair (ns)
     - -0.461, nominal capacitance
     - -0.208, TNS -31.8, and -0.242 after hold repair and legalization
   * - setup at the end of the global-route stage (ns)
     - n/a
     - -1.026, TNS -52.4
   * - setup routed, before the ECO, own extraction (ns)
     - -1.391 (sign-off's reading)
     - -1.664, TNS -28.5
   * - setup at sign-off, func, slow corner (ns)
     - -1.391, 1,653 endpoints, 322.8 in all
     - -1.159, 407 endpoints, 43.1 in all
   * - recovery at sign-off (ns)
     - met
     - -0.096, 6 endpoints
   * - hold at sign-off (ns)
     - +0.035
     - +0.013
   * - electrical, slow corner
     - 29 pins over slew, 66 over capacitance
     - 33 pins over slew, 27 over capacitance
   * - clock pins over 150 ps at typical
     - 1, 304.3 ps
     - none

Sign-off passed DRC, LVS, antennas, IR drop, equivalence and the gate-level runs on run 14 as on run 13. The power figure is 42.7 mW. The failures were setup, recovery, the electrical limits, and the record check, whose figures moved from run 13's.

The worst paths all share one fault. The electrical repair buffers long nets with the smallest buffer that meets the slew and capacitance limits, and nets that detour round the SRAM rows end up with strength 1 and 2 buffers driving 200 to 420 fF. Run 14's worst path, from ``acc_set`` to the ``b_addr`` clock gate of ``u_bank_s0_b3``, passes ``fanout36162`` (``sg13g2_buf_1``, 208 fF, 1.08 ns) and ``place18101`` (``sg13g2_buf_1``, 302 fF, 1.42 ns). The recovery miss is the core reset's tree, with ``fanout36161`` (``sg13g2_buf_1``) driving 355 fF in 1.68 ns. Timing repair resizes the worst of these, but the rest stay at the limit.

Setup also fell by 0.8 ns inside the global-route stage, between the repair with its legalization (-0.242 ns) and the stage's last report after antenna repair (-1.026 ns, on the lane's ``u_cov.update_old_re[6]``). Routing then gave -1.664 ns on the same endpoint. We have not found what in the antenna step moves it.

The lane
--------

The worst routed path before run 14's ECO ran from ``u_cov.scaled_tag[7]`` to ``u_cov.update_old_re[6]`` and crossed the centre SRAM row four times, at y = 975, 601, 967 and 340 um. The covariance lane reads port A of both sets, and the placer had spread its read muxes over both bands. We tried to hold the lane's registers, and the logic that feeds only them, to a region:

- In the spine at mid-height (518 x 480 um), the lane's 6,237 cells went where they were sent, but the snapshot buffer and ``shared_product`` followed them across both bands. Global routing ended with 1,973 overflows and 6.88 m of wire against 5.70 m, so this was dropped.
- In band N beside the snapshot buffer (580 x 300 um), the placer refused the region as 167% full (GPL-0301), although the lane's cells fill 46% of it. We did not find out why, and dropped it as well.

The lane therefore stays where the placer puts it, and its paths rely on the stronger repair buffers below.

Run 15
------

Run 15 starts from run 14's stitched placement. Its stages ran from working copies at 7d70268 (through the first ECO round) and 3a05a99 (the second round, fill and GDS). Their scripts are those of 57c0b20, where the repair cells sit in a file of their own that placement does not read, as run 14's placement did not. Three changes came in before the clock tree:

- Repair and hold buffering start at strength 4 (``flow/repair_cells.tcl``). With strength 1 and 2 out, the delay cells became the smallest buffers, and a first attempt put ``sg13g2_dlygate4sd3_1`` at 110 input ports and on 162 long wires, for -2.629 ns at placement. So the delay cells are now held back for hold repair alone. Global placement keeps the full set, since it keeps the buffers of its timing-driven pass, and with strength 4 as the smallest it came to 53.5% utilization, over the floorplan check's 50 +/- 3%.
- A clock gate whose registers lie on both sides of the centre row gets a twin for the smaller half. Five gates split, among them the lane's issue gate and the normalize unit's main gate.
- The tap and gate padding stops where a unit's latest register would pass 2.55 ns. In run 14 the padding had put the wide gated trees over the limit.

The first routed extraction still missed by 1.292 ns on the lane, through two ``sg13g2_buf_1`` that timing-driven placement had inserted (``place19106`` and ``place17917``, 3.3 ns between them). Those had survived every repair, since the estimates before routing did not see their nets go round the centre row. The ECO's electrical repair buffered them on extracted parasitics, and its setup repair ended at +0.001 ns, but the rerouted nets left -0.062 ns at four endpoints once extracted again. A second ECO round on that extraction closed setup.

.. list-table::
   :header-rows: 1

   * - stage, own reading with sign-off's capacitance
     - run 14
     - run 15
   * - clock tree, latest register at placement (ns)
     - 2.834
     - 2.666
   * - after the clock-tree repair (ns)
     - 0.000, TNS -0.058
     - +0.002, TNS 0
   * - end of the global-route stage (ns)
     - -1.026, TNS -52.4
     - -0.165, TNS -2.9
   * - routed, before the ECO (ns)
     - -1.664, TNS -28.5
     - -1.292, TNS -4.5
   * - after the first ECO round (ns)
     - -1.159, TNS -43.2
     - -0.062, TNS -0.107
   * - after the second ECO round (ns)
     - n/a
     - +0.008, TNS 0
   * - hold, fast corner (ns)
     - +0.013
     - +0.033

The drop between the repair at global route and the stage's end did not come back in run 15 (-0.165 ns both before and after antenna repair), so we still do not know what caused it in run 14.

Run 15's first ECO round went through ``signoff run`` as far as the DRC check, which we stopped when the second round closed setup. It read -0.062 ns at four endpoints (``acc_set`` to the ``b_addr`` gate of ``u_bank_s0_b3``), as our extraction did, with recovery met, no clock pin over 150 ps, 4 pins over the slew limit and 35 over the capacitance limit at the slow corner. Its gate-level check could not run, because the build folder held no synthesized netlist.

Run 16: placement's buffers taken out
-------------------------------------

Run 16 took out the 4,955 strength 1 and 2 buffers that timing-driven placement leaves, so that the repair stage would buffer those nets again from strength 4. Placement timing stayed close to run 15's (-0.011 ns after legalization), but the clock-tree repair's setup pass reached only -0.384 ns on the accumulator loop, and after hold repair the stage ended at -0.569 ns with TNS -117.9 ns, where run 15 reached +0.002 ns, and global routing ended with 460 overflows (GRT-0116), against none in run 15. Run 15's result came without this change, so the change was taken back.

Sign-off of run 15
------------------

Run 15, after its second ECO round, went through the full ``signoff run`` with ``--record``. Setup, hold, recovery, clock pin slew, port skew, DRC, LVS, antennas, IR drop, equivalence, the gate-level runs and the bench all passed. The run ended SIGNOFF FAIL only because ``signoff/pending`` still held the setup and clock-slew rows of run 13, under which nothing failed any more. With those rows removed, a rerun of the slack, clocks and electrical groups reads as below.

.. list-table::
   :header-rows: 1

   * - check
     - run 14
     - run 15
   * - setup, func, slow corner (ns)
     - -1.159, 407 endpoints
     - +0.008 (``u_cov.scaled_tag[7]`` to ``u_cov.update_old_im[12]``)
   * - hold, worst of all modes and corners (ns)
     - +0.013
     - +0.033
   * - recovery (ns)
     - -0.096
     - met
   * - electrical, slow corner
     - 33 pins over slew, 27 over capacitance
     - 4 pins over slew, 36 over capacitance
   * - clock pin slew at typical (ps)
     - 117.7
     - 86.5
   * - port register skew (ns)
     - 0.273
     - 0.251
   * - standard-cell area (um2)
     - 1,041,819
     - 1,130,946
   * - power on the workload (mW)
     - 42.7
     - 45.7
   * - static IR drop
     - 0.067%
     - 0.058%

The cell area grew by 8.6%, since the repair buffers are now of strength 4 to 16. The project's own checks on run 15: the scan shift simulation passed on all nine chains, the TopMetal2 check passed on the GDS, the floorplan check passed on the stitched placement (51.5%), and the insertion check failed with 114 registers over 2.7 ns (2.224 to 2.834 ns, mean 2.490 ns). The hand-off views were written from run 15's final database.

The capacitance misses are mostly strength 1 buffers from timing-driven placement, such as ``place16775`` at 356.6 fF. The ECO's electrical repair warns that it has no estimated parasitics and uses wire load models (EST-0027), and we take that to be why it leaves these nets, but we have not shown it.

Run 17: drivers over their limits in the ECO
--------------------------------------------

Run 17 takes run 15's routed database and runs both ECO rounds again with one step added. After the electrical repair, each driver that the extracted parasitics still show over a slew or capacitance limit takes the next larger cell of its kind (buffers from strength 4 up). The first round resized 35 drivers, most of them placement's ``sg13g2_buf_1``, and the second round found none left.

.. list-table::
   :header-rows: 1

   * - figure, own reading with sign-off's capacitance
     - run 15
     - run 17
   * - after the first ECO round (ns)
     - -0.062, TNS -0.107
     - -0.177, TNS -0.460
   * - after the second ECO round (ns)
     - +0.008, TNS 0
     - +0.012, TNS 0
   * - hold, fast corner (ns)
     - +0.033
     - +0.035
   * - drivers over 300 fF at the slow corner
     - 36
     - 0
   * - registers over 2.7 ns insertion (own check)
     - 114, worst 2.834 ns
     - 90, worst 2.816 ns

Two nets still miss the slew limit at the slow corner (4 pins, worst 3.399 ns on ``_154092_/B1``). Both are driven by ``sg13g2_o21ai_1``, which the kit has in one size only, so the new step cannot resize them, and the electrical repair does not buffer them. The capacitance misses that remain are SRAM read-data pins over the macro's own 64 fF limit (6 at the slow corner, worst ``A_DOUT[5]`` of ``u_bank_s1_b3`` at 74.07 fF, and 1 at typical), where the capture register stands too far from the pin.

Run 17 went through the full ``signoff run`` with ``--record`` and ended SIGNOFF OPEN: 28 checks passed, and only the electrical group failed, on the items listed in ``signoff/pending``. Setup is +0.012 ns at the slow corner (the accumulator loop, ``add_select[30]`` to ``u_acc.entry_value[807]``), hold +0.035 ns, DRC and LVS clean, IR drop 0.058%, and power 45.7 mW on the workload. The cell area is 1,131,208 um2. The project's own checks on run 17: the scan shift simulation and the TopMetal2 check passed, and the insertion check failed as above. The hand-off views were written from run 17's final database.
