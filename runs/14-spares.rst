Runs 26 to 28: spare cells and a metal-only rev B
=================================================

Rev B still awaits the channelizer owner's approval, which may come after the base's masks are made. Release 1.2 built rev B by a placement ECO that added 112 cells and removed 25, so it needed a new set of base layers. These runs put spare cells into the base and make rev B from them, so that a rev B respin changes only the metal and via masks up to Metal5. The RTL, the testbench, the reference model, the limits and the rev B patch are release 1.2's.

Spare plan
----------

The plan's *Spare cells* section derives the mix, counts, places and connections. Rev B's cones, as ``scripts/revb_cones.py`` takes them from the rev B netlist with 25 gates of the base reused, are 101 gates of 18 masters. ``scripts/revb_spare_map.py`` maps them onto seven small masters with Yosys and ABC and proves each register's next value unchanged with a SAT miter:

.. code-block:: none

   spare_map: 136 gates (49 sg13g2_nand2_1, 25 sg13g2_a21oi_1, 24 sg13g2_inv_1, 22 sg13g2_nor2_1,
              14 sg13g2_o21ai_1, 2 sg13g2_xor2_1) for 12 registers, from 101 gates
   spare_map: proved equal; mapping 0.2 s, proof 0.1 s, total 1.0 s

Of these, 102 gates form the ready flops' next value and the release flags, and 34 the two read data bits that ``ID`` changes. The first counts were set before this mapping and held 36 ``nand2`` where 49 are needed, so the counts were set again from it, at about 1.5 times each cluster's need.

``flow/spares.tcl`` runs after global placement. It finds the ready registers and ``ack_data[0]`` and ``ack_data[1]`` by name, lays each cluster out on legal sites about their mean place with a free site beside every cell, and lays a group of seven cells at each node of a 170 um grid that keeps 20 um clear of every SRAM halo. Inputs are tied low through ``sg13g2_tielo`` cells of at most 8 loads. Gates are ``dont_touch``, and flops keep their clock on ``clk`` and are stitched into the chains.

.. code-block:: none

   Spares: ready cluster of 192 cells about (443.0, 1316.1) um
   Spares: regs cluster of 70 cells about (1163.5, 66.9) um
   Spares: grid of 74 nodes at 170 um, 34 nodes dropped by the SRAM keep-outs
   Spares: 780 spare cells and 252 tie cells
   INFO spare_cluster ready: 192 cells within 38.4 um of its 7 registers
   INFO spare_cluster regs: 70 cells within 17.2 um of its 2 registers
   PASS spare_cells            780 spares, 74 grid nodes at 170 um
   INFO scan_chain             chain 0, 791 flops on clk

The floorplan check's bad case moves one ready cluster MUX2 200 um east and takes one grid NAND2 out, and the check fails on both.

Metal-only ECO
--------------

``flow/eco_revb.tcl`` reads the base's final database, gives each release flag the ready cluster's free spare flop nearest the ready registers, and sets a target for each gate at the mean place of the cells that it connects to, over 40 rounds of averaging. Gates then take the free spare of their master nearest their target, in order of distance from the ready registers. Each used spare's inputs leave their tie for the cone's nets. A net that already has the kit's 8 loads is taken from further up its buffer tree, or one of its loads moves behind a spare ``buf_2``. Every net whose pins changed loses its wires and is routed again by incremental global routing and detailed routing. The script stops if any instance differs from the base in name, master, place or orientation. ``flow/eco_revb_repair.tcl`` then puts spare delay cells in front of any register input that misses hold on the ECO's own extraction.

Runs
----

Run 26 built the base with the spares, in a build folder carried over from run 25 from the placement stage on, and the rev B ECO on it.

- Its first try stopped in the tree stage's hold repair (RSZ-3009), because the spare flops had been made ``dont_touch`` after the tree, and the repair must buffer their scan inputs. The flops are now left free.
- ``global_connect`` skips ``dont_touch`` cells (ODB-0383), so the spares' supply pins were left open. ``flow/spares.tcl`` now joins them before it holds the cells, and stops if any supply pin is open.
- Each tie-high cell had the name of its net, and sign-off's netlist reader stopped on the clash. The cells were renamed.

With those fixed (the supply pins and names patched into run 26's final database), sign-off's ``structure`` and ``equiv`` passed on the base with the spares in, and ``structure``, ``equiv``, ``rtl`` and ``frozen`` (10 of 10 items, with ``base_layers`` and the TopMetal layers) passed on rev B. The ECO took 136 gates and 8 flops from the spares, moved three loads behind spare buffers, rerouted 274 nets with no antenna violation, and added, removed, moved and resized nothing. Rev B's ready decision had +0.719 ns from ``snap_valid`` and +0.674 ns from ``snap_sos``, but the path into the ready flops from ``u_snap_in.expected_beat[1]`` missed setup by 0.057 ns:

.. code-block:: none

     3    0.029    0.416    0.515    7.959 ^ _158158_/Y (sg13g2_xnor2_1)
     3    0.022    0.362    0.464    8.422 ^ spare_ready_xor2_1_26/X (sg13g2_xor2_1)
     1    0.009    0.118    0.179    8.602 v spare_ready_nor2_1_32/Y (sg13g2_nor2_1)
     1    0.005    0.101    0.129    8.731 ^ spare_ready_nor2_1_164/Y (sg13g2_nor2_1)
     1    0.015    0.197    0.196    8.927 v spare_ready_nand2_1_134/Y (sg13g2_nand2_1)
     1    0.005    0.129    0.179    9.106 ^ spare_ready_a21oi_1_149/Y (sg13g2_a21oi_1)
     2    0.012    0.152    0.206    9.312 v spare_ready_a21oi_1_121/Y (sg13g2_a21oi_1)
                   0.152    0.001    9.313 v u_snap_in.ready$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                    -0.057   slack (VIOLATED)

The XOR2 compares the next values of ``assembling_parity`` and ``lane_parity``, which come late out of the snapshot logic, and five strength-1 spares follow it. A repair that cloned the spare gate with the most loads on each failing path (the XOR2, and the last AOI for ``snap_ready``) made it worse, -0.229 ns, since each clone loaded the stage before it and the AOI's clone stood by the far flop. Every path that the ready flops launch had 1.4 ns or more to spare, so the base's ready leaves now take a pad of about 0.14 ns for useful skew, and the repair keeps only its hold step.

Run 27 was a release run at f0bb810, stopped in its base flow once run 26 had shown that rev B would miss. Run 28 is the release run.

Run 28 is ``make signoff`` with ``--record`` on a fresh clone of 40ad33c with an empty ``build/``, followed by the ``--release`` pass on the same checkout. The record pass took 2 h 33 min. The base's tree stage padded the four ready leaves, and rev B's ECO took the same spares as in run 26 and needed no hold fix:

.. code-block:: none

   ECO: 136 gates and 8 flops taken from the spares, 274 nets to route again
   ECO: 0 antenna violations after routing
   ECO: 0 cells added, 0 removed, 0 resized, 0 moved, fill included; 274 nets rerouted
   Repair: 0 hold fixes, 0 nets rerouted
   TIMING ready_decision from snap_valid: slack 0.685 ns at the slow corner
   TIMING ready_decision from snap_sos: slack 0.588 ns at the slow corner
   PASS timing func slow setup: 0.124 ns at shared_product[158]$_DFF_P_/D
   PASS timing func fast hold: 0.043 ns at u_acc.entry_value[1206]$_DFF_P_/SCD
   SIGNOFF PASS ebtrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ebtrack_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS mask_diff: every differing layer is allowed (9 differ)
   FAIL spare_cells            780 spares, 74 grid nodes at 170 um, node 7,8 reaches 31.3 um from its point

Sign-off's frozen check on rev B passed all 10 items with ``base_layers`` and the four TopMetal layers held, and counted 0 cells added, removed, moved and resized and 300 nets rerouted. The two GDS files differ only on the drawn shapes of Metal1 to Metal5 and Via1 to Via4.

The ``--release`` pass on the same checkout gave ``SIGNOFF PASS ebtrack: 30 passed`` and ``SIGNOFF PASS ebtrack_revb: 31 passed``, so sign-off's release bars hold in both revisions. Every own check passed in both passes but the floorplan check, which failed on grid nodes 4,8 and 7,8, so ``make signoff`` exited non-zero both times. Those stand where the SRAM rows end beside the basis RAM, and no row lies within 31 um of them, against the plan's 30 um. Commit 8349642 drops a node without rows across its square, in ``flow/spares.tcl`` and in the check alike. On run 28's placement that leaves 72 nodes and 766 spares, and the check passes. Run 29, a plain ``make signoff`` on a fresh clone of 8349642, rebuilt the base with 72 nodes and 766 spares and passed the floorplan check, and the check refused both bad cases. It was stopped in sign-off, so its release run is still to be made and release 1.3 is not yet released.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (run 25)
     - run 28, base
     - run 28, rev B
   * - setup, slow, sign-off
     - +0.070 ns
     - +0.072 ns
     - +0.124 ns
   * - hold, fast, sign-off
     - +0.017 ns
     - +0.043 ns
     - +0.043 ns
   * - clock pin slew, typical
     - 144.0 ps
     - 144.7 ps
     - 144.7 ps
   * - ready decision from ``snap_valid``, own extraction
     - +0.382 ns (rev B +0.932 ns)
     - +0.150 ns
     - +0.685 ns
   * - ready decision from ``snap_sos``, own extraction
     - +0.444 ns (rev B +0.741 ns)
     - +0.253 ns
     - +0.588 ns
   * - accumulator loop, select into the entries
     - +0.202 ns
     - +0.227 ns
     - +0.227 ns
   * - workload power, typical
     - 37.90 mW (rev B 37.99)
     - 38.67 mW
     - 38.71 mW
   * - clock network power
     - 7.69 mW
     - 8.11 mW
     - 8.12 mW
   * - cell area
     - 1,032,109 um2
     - 1,044,282 um2
     - 1,044,282 um2

The spares cost 0.8 mW, half of it in the clock network, against the plan's estimate of up to 0.5 mW, and 12,200 um2. Setup and hold did not lose margin. The base's ready decision lost 0.23 ns: its path from ``snap_valid`` has the same seven cells as in run 25, but their loads are two to four times as large (0.025 against 0.007 pF at the NOR2, 0.015 against 0.006 pF at the NAND4), because the ready cluster takes half the sites around the ready logic.

Not checked
-----------

- Fixes other than rev B were not tried on the grid. The pitch rests on the plan's estimate of 0.83 ps per um of detour, not on trial fixes at the points farthest from a node.
- The ECO's mapping knows nothing of arrival times, so it gives a late input no shorter path than an early one.
