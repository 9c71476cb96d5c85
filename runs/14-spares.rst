Runs 26 to 31: spare cells and a metal-only rev B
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

Run 27 was a release run at f0bb810, stopped in its base flow once run 26 had shown that rev B would miss.

Run 28
------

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

The ``--release`` pass on the same checkout gave ``SIGNOFF PASS ebtrack: 30 passed`` and ``SIGNOFF PASS ebtrack_revb: 31 passed``. Two own checks failed in both passes, so ``make signoff`` exited non-zero both times, and run 28 is not a release:

- The floorplan check failed on grid nodes 4,8 and 7,8, where the SRAM rows end beside the basis RAM and no row lies within 31 um of them, against the plan's 30 um. Commit 8349642 drops a node without rows across its square, in ``flow/spares.tcl`` and in the check alike, which leaves 72 nodes and 766 spares.
- The OpenSTA reading of rev B's views stopped on 19 drivers without parasitics, such as ``_158162_/Y``, ``spare_grid_2_7_tie_0/L_LO`` and ``spare_grid_6_0_tie_0/L_LO``. This miss went unseen in run 28's records and was found in run 30. These are the outputs of the base's cones that rev B replaced and of tie cells whose every load the ECO took. In a metal-only change they keep their nets, but those nets have no load and no wire, so the extraction has nothing for them. ``scripts/views_sta.tcl`` now counts a driver on a net without a load apart from an unannotated one (commit 56cf26e). Its bad case, a SPEF with one loaded net taken out, still fails.

Runs 29 and 30
--------------

Run 29, a plain ``make signoff`` on a fresh clone of 8349642, rebuilt the base with 72 nodes and 766 spares and passed the floorplan check. It was stopped in sign-off at the session's end.

Run 30 was the release run of d4eb9bc, which has the same flow as 8349642. Its record pass gave ``SIGNOFF PASS ebtrack: 29 passed`` and ``SIGNOFF PASS ebtrack_revb: 30 passed``, and every own check passed but the views reading of rev B, which failed as in run 28:

.. code-block:: none

   FAIL views_sta  19 connected drivers unannotated and 0 partly, first _152832_/Y _152849_/Y _158162_/Y spare_grid_2_7_tie_0/L_LO spare_grid_6_0_tie_0/L_LO
   make[1]: *** [mk/handoff.mk:118: views-sta-revb] Error 1

Its ``--release`` pass was stopped, and the fix went into run 31. With the fixed script on run 30's views the reading passed:

.. code-block:: none

   Views STA: 1004 drivers without parasitics, 1004 of them without a net and 0 on a net without a load
   Views STA: 884 drivers without parasitics, 865 of them without a net and 19 on a net without a load

Run 31, the release run
-----------------------

Run 31 is ``make signoff`` with ``--record`` on a fresh clone of ef45466 with an empty ``build/``, then the ``--release`` pass on the same checkout. Its verdicts and own checks are in ``runs/31-excerpts.txt``.

The record pass took 2 h 18 min. The base came out as in run 30, the same final database to the byte for the same sources at the same thread count, and every sign-off figure but the simulators' run times was the same. Rev B's ECO took the same spares as in run 28 and needed no hold fix:

.. code-block:: none

   Spares: grid of 72 nodes at 170 um, 36 nodes dropped by the SRAM keep-outs or for want of rows
   Spares: 766 spare cells and 247 tie cells
   PASS spare_cells            766 spares, 72 grid nodes at 170 um
   ECO: 136 gates and 8 flops taken from the spares, 274 nets to route again
   ECO: 0 antenna violations after routing
   ECO: 0 cells added, 0 removed, 0 resized, 0 moved, fill included; 274 nets rerouted
   Repair: 0 hold fixes, 0 nets rerouted
   PASS mask_diff: every differing layer is allowed (9 differ)
   SIGNOFF PASS ebtrack: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ebtrack_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The record pass exited 0 with every own check passed, the views reading of both revisions included. The ``--release`` pass on the same checkout gave ``SIGNOFF PASS ebtrack: 30 passed`` and ``SIGNOFF PASS ebtrack_revb: 31 passed`` and also exited 0, so run 31 is the release run of release 1.3. Sign-off's frozen check on rev B passed all 10 items with ``base_layers`` and the four TopMetal layers held, and counted 0 cells added, removed, moved and resized and 298 nets rerouted. The ECO's own count of 274 is of the nets whose pins changed, and sign-off's also counts nets whose wires the router moved aside.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (run 25)
     - run 31, base
     - run 31, rev B
   * - setup, slow, sign-off
     - +0.070 ns
     - +0.105 ns
     - +0.107 ns
   * - hold, sign-off
     - +0.017 ns
     - +0.006 ns (shift, fast)
     - +0.007 ns (shift, fast)
   * - clock pin slew, typical
     - 144.0 ps
     - 147.4 ps
     - 147.4 ps
   * - ready decision from ``snap_valid``, views in OpenSTA
     - +0.487 ns (rev B +1.038 ns)
     - +0.105 ns
     - +0.607 ns
   * - ready decision from ``snap_sos``, views in OpenSTA
     - +0.550 ns (rev B +0.846 ns)
     - +0.208 ns
     - +0.529 ns
   * - accumulator loop, select into the entries
     - +0.202 ns
     - +0.224 ns
     - +0.224 ns
   * - workload power, typical
     - 37.90 mW (rev B 37.99)
     - 38.57 mW
     - 38.61 mW
   * - clock network power
     - 7.69 mW
     - 8.05 mW
     - 8.05 mW
   * - static IR drop
     - 0.053%
     - 0.047%
     - 0.047%
   * - cell area
     - 1,032,109 um2
     - 1,041,535 um2
     - 1,041,535 um2

The spares cost 0.67 mW of workload power, 0.36 mW of it in the clock network, against the plan's estimate of up to 0.5 mW, and their cells and ties take 11,377 um2. Setup did not lose margin overall, but the base's ready decision lost 0.38 ns and its path from ``snap_valid`` is now the base's worst setup path, at +0.105 ns.

Hold fell from +0.017 to +0.006 ns. The worst hold path runs from ``scan_in[4]`` into ``u_product.sum_im[2]``, the first flop of chain 4, in mode ``shift`` at the fast corner, and is timed against the clock of the SDC's reference register. The chains' order follows placement, which the spares changed (in run 28 the worst hold path had +0.043 ns). The flow's last ECO round, which repairs hold to a 0.03 ns margin, read its worst hold path as +0.043 ns into ``shared_product[216]`` and the path from ``scan_in[4]`` as no worse. It sets the scan inputs' delay from the reference register that its session with both corners loaded picks, which is not sign-off's, as with the ready decision.

The worst clock pin slew, 147.4 ps against 144.0 ps, is at ``u_product.factor_row[0][7]``, on a ``buf_4`` leaf of ``u_product.row_clk`` whose four flops spread over 400 um. No spare hangs on that leaf. Its flops moved with the placement, and the leaf's slew with them, so the spares reach this margin only through placement, as they reach the hold margin.

The ready decision
------------------

Our own timing script (``flow/timing_revb.tcl``) loads the slow and fast corners in one session and reads the committed SDC there, whose clock arrival procedure picks the reference register for the snapshot budget. On run 30's base it gave the ready decision -0.023 ns from ``snap_valid``, where sign-off gave +0.105 ns for the same path through the same cells. The launch clock differed by 0.128 ns (2.549 against 2.421 ns), since the two sessions took different reference registers. With the slow corner alone loaded the script gave +0.203 ns. In run 28 it read +0.150 ns where sign-off read +0.071 ns. The ready decision in the tables of these records and the integration notes is therefore read from the hand-off views in OpenSTA, one corner a session, which gives sign-off's +0.105 ns. The earlier figures from our own script (+0.382 ns for run 25, +0.150 ns for run 28) are not comparable with them. The same reading of run 25's views gives +0.487 ns.

Trial fixes on the grid
-----------------------

The grid's pitch rests on the plan's estimate that a detour to a node costs about 0.83 ps per um. ``make trial-fix`` (``scripts/trial_fix.sh``) tests it on run 30's base. It takes register D pins with 0.3 to 1.0 ns of setup slack at the slow corner, two in each tile of a 4 x 3 split of the core (the farthest from its node and the median) and the farthest at four more nodes, 28 in all. For each, one OpenROAD session wires the nearest node's free ``nand2_1`` and ``inv_1`` in series in front of the D pin, with parasitics estimated on the three changed nets and the sign-off extraction on the rest, and times the endpoint. It then moves both spares onto the register and times it again, so the detour's cost is told apart from the two gates' own delay. The database is never written.

.. code-block:: none

   site  endpoint                                 node             dist um before ns after ns  ref ns detour ps  ps/um  driver
      1  u_norm.g_vector[10].value[2]$_DFF_P_     spare_grid_7_7     185.5     0.607    0.258   0.515     257.4   0.69  buf_8
      4  shared_product[19]$_DFF_P_               spare_grid_2_6     168.6     0.780    0.230   0.627     397.5   1.18  xnor2_1
      5  u_norm.g_vector[29].value[27]$_DFF_P_    spare_grid_11_6    168.3     0.873    0.286   0.744     457.5   1.36  buf_1
      7  shared_product[62]$_DFF_P_               spare_grid_4_5     164.5     0.839    0.055   0.713     657.7   2.00  xnor2_1
     14  u_acc.entry_value[487]$_DFF_P_           spare_grid_10_3    150.8     0.471    0.114   0.355     240.6   0.80  buf_8
     28  acc_write_data[4]$_SDFF_PN0_             spare_grid_7_5      73.8     0.641    0.384   0.472      88.2   0.60  a21oi_1

   Summary: 28 of 28 sites measured, 0 failed
     detour cost per um: mean 0.93, worst 2.00, least 0.57, fitted slope 0.94 ps/um; the plan takes 0.83
     worst detour cost 0.658 ns at site 7 (164.5 um); the plan's bound is 0.28 ns at 2p = 340 um, and the worst rate gives 0.680 ns there
     sites whose D pin was driven by a strength 1 cell: 10, mean 1.23 ps/um, worst 2.00 ps/um
     sites whose D pin was driven by a stronger cell: 18, mean 0.76 ps/um, worst 1.02 ps/um
     the two gates alone: 89 to 202 ps
     sites at 0.5 ns or more before: 25, 25 kept positive slack, least 0.055 ns at site 7

The estimate holds where a buffer drives the net into the D pin (18 sites, 0.76 ps per um on average and at most 1.02). It is low where a strength-1 cell does (10 sites, 1.23 ps per um on average), as at the adders' XNOR2 outputs. The long leg out to the node is then driven by that cell, which is slower per fF than the NAND2 figure that the plan took, and the slower edge at D also raises the flop's setup time. Site 7 lost 0.658 ns in the detour and 0.784 ns in all, so the same fix on a path with 0.5 ns of slack would miss by about 0.28 ns. Every site with 0.5 ns or more kept positive slack, but only because the six sites whose detours cost over 1.15 ps per um happened to start at 0.687 ns or more. A fix behind a strength-1 driver must therefore take a spare ``buf_2`` at the driver's end or use a nearer cluster, and the grid's 0.5 ns holds only behind buffers.

The changed nets' parasitics are estimates from placement, not extraction. On 228 two-pin nets of 100 to 400 um in the same database, extraction gave a median of 1.05 times the estimated wire capacitance (10% to 90%: 0.74 to 1.36), and 0.251 against 0.194 fF per um of distance from driver to load, since some nets route well past their straight span, so a routed detour can cost up to about 30% more than measured. Only setup at the slow corner in mode ``func`` was measured. Hold, routing and antennas of the detours were not checked.

The grid gates' inputs are tied low, so a ``nand2_1`` used as an inverter needs a tie-high, and only the nodes with a spare flop have one (the flop's reset tie). The trial took it from the nearest such node, up to about 180 um away, off the timing path. A ``nor2_1``, whose tied-low input already lets it invert, needs no new tie wire.

Not checked
-----------

- The ECO's mapping knows nothing of arrival times, so it gives a late input no shorter path than an early one.
- Fixes other than rev B and the trial fixes above were not tried on the grid. Hold, routing and antennas of a detour were not measured.
- Our own timing script still takes its reference register in a session with two corners loaded, so its ready decision figure for rev B (+0.479 ns in run 30) is not sign-off's (+0.607 ns).
