Runs 24 and 25: workload power under 40 mW
==========================================

The specification now limits power on the workload to 40 mW at the typical corner in each revision. Release 1.1 (run 23) measured 44.9 mW in the base and 45.0 mW in rev B. The testbench, the reference model and the workload are unchanged, so every saving has to come from the design.

Breakdown of run 23
-------------------

``scripts/power_breakdown.py`` reads sign-off's ``power/instances.tsv`` and ``activity/activity.tcl`` together with the final netlist. It walks the clock network from ``clk`` and ``ring_clk`` through buffers, delay cells and gates, and sorts the clock cells by level from their names (trunk, branches, taps, SRAM branch, balance pads) or by what they drive (a leaf drives register clock pins only, a dummy load has no output). Each register is charged to its unit by name. Each logic cell is charged to the unit of the nearest register or SRAM that it feeds. Gating efficiency is the mean over a unit's registers of the clock pin's toggle rate over ``clk``'s. ``make power-breakdown`` writes the same tables for both revisions after sign-off.

.. code-block:: none

   Workload power breakdown run 23 base

   class                          mW   share
   repair buffers             10.885   24.2%
   gated registers             9.977   22.2%
   datapath and control        6.884   15.3%
   clock: local trees          5.728   12.8%
   clock: leaves               4.350    9.7%
   SRAM macros                 2.095    4.7%
   free registers              1.992    4.4%
   clock: balance pads         0.897    2.0%
   clock: branches             0.437    1.0%
   clock gates                 0.407    0.9%
   clock: SRAM branch          0.385    0.9%
   clock: trunk                0.256    0.6%
   clock: taps                 0.243    0.5%
   hold and delay cells        0.185    0.4%
   clock: dummy loads          0.102    0.2%
   clock: ring tree            0.092    0.2%
   total                      44.915

   unit                   mW  regs mW logic mW  flops  gated clock on
   clock              12.898    0.000   12.898      0      0
   top                10.371    3.144    7.227   1159   1027    32.4%
   u_cov               7.070    2.581    4.489    332    327    99.8%
   u_product           2.883    1.152    1.731    346    346    37.1%
   u_norm              2.706    1.150    1.557   1650   1650     5.7%
   u_acc               2.349    1.512    0.837   1536   1536     1.3%
   u_bank_s0_b1        1.248    0.164    0.771     53     48    24.4%
   u_bank_s0_b0        1.010    0.166    0.530     53     48    24.4%
   u_regs              0.618    0.617    0.000    116      0   100.0%
   u_snap_in           0.552    0.518    0.034    749    648    13.6%
   all registers                                 6350   5918    20.0%

Rev B differs by 0.1 mW, spread over the same classes. The bank ports of set 1, the basis RAM and the small units are left out above (each under 0.6 mW).

Two classes stand out. The local trees and leaves below the taps take 10.1 mW, although only 20% of the register clock pins toggle in a cycle. Nearly every stage that the tree builder made is a ``sg13g2_buf_16`` (1,376 of them behind gates and 147 free ones), and most drive one leaf of up to eight registers, about 50 fF. The buffers that the repairs put on the data nets take another 10.9 mW. Of those, 5,823 are ``buf_8`` from placement and the electrical repair, because strength 1 and 2 are kept out of repair, and they take 8.3 mW. Clock gating itself works: the accumulator file and the vector registers see a clock edge in 1.3% and 5.7% of the cycles. The free registers of ``u_regs`` (116 flops, 0.6 mW) hold their values nearly all the time, but gating them would save about 0.5 mW only.

Planned fixes and their expected savings
----------------------------------------

Both fixes were judged at the tree stage, on the tree stage's placement parasitics with run 23's workload activity on every pin that kept its name (``scripts/power_estimate.tcl``, 98.8% of the pins). On the same database that script gives 42.71 mW for run 23, 2.2 mW under run 23's sign-off figure, since routing and the later repairs add wire and buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - fix
     - estimate at the tree stage
     - expected at sign-off
   * - run 23 as built
     - 42.71 mW
     - 44.9 mW (measured)
   * - each local tree stage sized to its load (leaves from ``buf_2``, upper stages from ``buf_8``, 0.20 ns slew at slow)
     - 37.36 mW (-5.35)
     - about 39.6 mW
   * - power recovery after the tree's setup repair (``repair_timing -recover_power``, ``buf_2`` allowed, 0.3 ns setup margin), alone on run 23's tree
     - 41.85 mW (-0.86)
     -
   * - both, with the stage behind a gate held at ``buf_8`` or smaller
     - 36.42 mW (-6.29)
     - about 38.6 mW

Attempts at the tree stage
--------------------------

The first sizing let every stage start from ``buf_2`` (its power was not estimated). The gated trees of band N came out 0.23 ns later, and the latest register reached 2.875 ns at the slow corner against 2.647 ns in run 23:

.. code-block:: none

   Clock: stage sizes sg13g2_buf_2 918 sg13g2_buf_4 413 sg13g2_buf_8 136 sg13g2_buf_16 20
   Clock: tap clock_branch_n_west_2_gates, 864 registers, 2.362 to 2.898 ns, mean 2.791

With the upper stages starting from ``buf_8`` the latest register was still at 2.746 ns, and a tighter slew target (0.15 ns) left it there. The path showed why. The latest registers are the snapshot slot's, and the stage behind the slot's gate had grown to ``buf_16`` for its eight children, so the gate, which has one drive strength, took 0.355 ns with a 0.275 ns slew into two ``buf_16`` inputs:

.. code-block:: none

        2    0.042    0.275    0.355    9.518 ^ u_snap_in.g_slot[6].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
        8    0.153    0.086    0.216    9.734 ^ clkbuf_0_u_snap_in.g_slot[6].slot_clk/X (sg13g2_buf_16)
        6    0.064    0.122    0.264    9.998 ^ clkbuf_4_0__f_u_snap_in.g_slot[6].slot_clk/X (sg13g2_buf_4)

A stage that a gate drives now stops at ``buf_8``. The latest register came to 2.667 ns at the tree stage, and the pads fell from 164 to 110:

.. code-block:: none

   Clock: stage sizes sg13g2_buf_8 522 sg13g2_buf_2 647 sg13g2_buf_4 314 sg13g2_buf_16 4
   Clock: tap clock_branch_n_west_2_gates, 864 registers, 2.267 to 2.690 ns, mean 2.549

The power recovery resized 2,200 cells and left the worst setup slack at the tree stage where it was (-0.083 ns on placement parasitics), but the total went from -0.076 to -2.819 ns.

Power recovery at global route
------------------------------

Run 24 took both fixes to routing. At global route its setup repair ended at -0.572 ns (total -5.472 ns), against -0.113 ns in run 23. The same tree without the power recovery ended that repair at -0.210 ns, so most of the loss came from the recovery. On placement parasitics it had stepped down cells with 0.3 ns to spare, and global routes read about 0.6 ns worse. Run 24 was stopped in detailed routing. Moved to the end of the global route repair with the same margin, ``repair_timing -recover_power`` took the worst slack from -0.210 to -0.639 ns, so it was dropped.

The flow now steps down only the ``buf_8`` data buffers to ``buf_4``, and only those with a worst setup slack of 1.0 ns or more at the end of the tree stage's repair, on placement parasitics. ``buf_2`` stays out, as before, and the repair at global route takes back any buffer that a path then needs. The step-down was first tried at global route (0.5 ns of slack), where it took the worst slack before repair from -1.351 to -1.083 ns, since a smaller buffer also loads its driver less. But the repair that followed stopped with ``EST-0104`` (inconsistent parasitics state), whether the cells were swapped in the database or replaced through the timer, with or without an incremental global route in between.

At the tree stage the step-down took 5,155 buffers, and the estimate fell to 35.86 mW, 6.85 mW under run 23's 42.71 mW on the same script. At global route the worst slack before repair was -0.894 ns (run 23 -0.925 ns), and after the repair -0.175 ns with a total of -2.261 ns (run 23 -0.113 and -0.663 ns). The worst path runs from ``u_product.factor_row[0][2]``, clocked at 2.561 ns with a 0.193 ns slew on a small leaf, into ``shared_product[156]``, clocked at 2.257 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - tree and repairs
     - estimate at the tree stage
     - setup at global route, before repair
     - after repair
   * - run 23
     - 42.71 mW
     - -0.925 ns
     - -0.113 ns
   * - stages sized, no recovery
     - 37.3 mW
     - -1.351 ns
     - -0.210 ns
   * - stages sized, ``-recover_power`` at the tree stage (run 24)
     - 36.42 mW
     - -1.345 ns
     - -0.572 ns
   * - stages sized, ``-recover_power`` at global route
     - 37.3 mW
     - -1.351 ns
     - -0.639 ns after the recovery
   * - stages sized, ``buf_8`` data buffers with 1.0 ns of slack stepped down at the tree stage (run 25)
     - 35.86 mW
     - -0.894 ns
     - -0.175 ns

Result of run 25
----------------

Run 25 is the release 1.2 run (``make signoff`` on a fresh clone of 66e672c, ``--record`` then ``--release``). Sign-off measured 37.904 mW in the base and 37.991 mW in rev B, against 44.915 and 45.015 mW in run 23, so each revision is 2.1 mW under the 40 mW limit. The estimate at the tree stage (35.86 mW) was 2.0 mW under the sign-off figure, about the growth that run 23 showed (2.2 mW). By class and by unit, from ``make power-breakdown`` in both runs:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class (mW)
     - base, run 23
     - base, run 25
     - rev B, run 23
     - rev B, run 25
   * - clock, local trees
     - 5.728
     - 3.565
     - 5.730
     - 3.568
   * - clock, leaves
     - 4.350
     - 1.658
     - 4.361
     - 1.669
   * - clock, balance pads
     - 0.897
     - 0.649
     - 0.897
     - 0.649
   * - clock, trunk, branches, taps, SRAM branch, ring tree and dummy loads
     - 1.515
     - 1.451
     - 1.516
     - 1.451
   * - clock gates
     - 0.407
     - 0.371
     - 0.407
     - 0.371
   * - gated registers
     - 9.977
     - 9.881
     - 9.953
     - 9.857
   * - free registers
     - 1.992
     - 1.969
     - 2.018
     - 1.994
   * - repair buffers
     - 10.885
     - 9.283
     - 10.934
     - 9.320
   * - datapath and control
     - 6.884
     - 6.801
     - 6.918
     - 6.833
   * - hold and delay cells
     - 0.185
     - 0.181
     - 0.185
     - 0.182
   * - SRAM macros
     - 2.095
     - 2.095
     - 2.096
     - 2.096
   * - total
     - 44.915
     - 37.904
     - 45.015
     - 37.991

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - unit (mW)
     - base, run 23
     - base, run 25
     - rev B, run 23
     - rev B, run 25
   * - clock network
     - 12.898
     - 7.694
     - 12.911
     - 7.708
   * - top-level pipeline registers and bank transport
     - 10.371
     - 9.778
     - 10.378
     - 9.784
   * - ``u_cov``
     - 7.070
     - 6.513
     - 7.132
     - 6.564
   * - ``u_product``
     - 2.883
     - 2.729
     - 2.899
     - 2.746
   * - ``u_norm``
     - 2.706
     - 2.494
     - 2.717
     - 2.504
   * - ``u_acc``
     - 2.349
     - 2.357
     - 2.308
     - 2.315
   * - eight bank ports
     - 4.839
     - 4.571
     - 4.840
     - 4.573
   * - ``u_regs``
     - 0.618
     - 0.610
     - 0.611
     - 0.604
   * - ``u_snap_in``
     - 0.552
     - 0.542
     - 0.591
     - 0.580
   * - ``u_basis``, ring, sequencer, resets and cells that feed no register
     - 0.629
     - 0.611
     - 0.629
     - 0.612

The clock network gave 5.2 mW, most of it in the leaves, whose ``buf_16`` became ``buf_2`` or ``buf_4``, and the stepped-down data buffers gave 1.6 mW. The registers, the logic and the SRAMs are nearly unchanged, as they should be with the same RTL and workload. The gating efficiency is the same in both runs (20.0% of the register clock pins toggle in a cycle).

The smaller leaves cost slew and some setup. The worst clock pin slew at the typical corner rose from 86.8 ps to 144.0 ps in the base, against sign-off's 150 ps, and the base's setup slack at the slow corner fell from +0.139 ns to +0.070 ns, with hold at +0.017 ns (shift mode, fast corner) against +0.034 ns. The insertion delay is 2.138 to 2.634 ns against 2.134 to 2.627 ns.

What was not checked
--------------------

The estimates at the tree stage carry run 23's activity on every pin that kept its name, and the tool's propagated activity on the new tree and repair cells, so they judge changes relative to each other and not the sign-off figure. Sign-off's activity comes from a simulation without cell delays, so glitch power is not counted in any figure here. The breakdown sorts clock cells by their names and loads and charges each logic cell to the nearest register that it feeds, so a cell shared by two units is counted once, in the nearer one. Gating the free registers of ``u_regs`` and holding the datapath operands still while a unit is idle were not tried, since the two flow fixes met the limit with 2.0 mW to spare without an RTL change.
