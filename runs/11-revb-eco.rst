Run 21: rev B by ECO on the routed base
=======================================

Run 21 makes rev B from run 17's final database. The RTL is the frozen RTL (51afde2) with ``eco/revb.patch``, which touches only the ready decision. One release flag per beat slot, ``u_snap_in.u_ready.slot_free[b]``, is set a cycle ahead from the lane's row count and column, and the allow flags take the flag of the expected beat and of the beat after it. The two ready flops keep their shared next value, so ``snap_valid`` and ``snap_sos`` still meet only the final choice. ``make revb-eco`` took 15 minutes on 4 threads from the cones to the GDS, and synthesis with the netlist proof about 3 more.

The bench with ``+rev=b`` passes all 12 runs on the patched RTL, and sign-off's bench group passes on the rev B design file (16 of 16 items). On the base RTL the same runs fail in 11 of 12, the first at 1,236.661 ns with ``snap_ready expected 1 seen 0``. The ring run has no snapshot traffic and passes on both.

Netlist
-------

The rev B synthesis has 90,143 cells (44,373 logic cells) against the base's 93,499 (46,077). ABC makes different choices across the whole block once one cone changes, so the two netlists can't be compared gate by gate. ``make revb-diff`` proves instead that they are equal everywhere outside the ready logic. It cuts both netlists at their registers, SRAMs and clock gates and gives ABC's ``&cec`` a miter of every port and register input:

.. code-block:: none

   new u_snap_in.u_ready.slot_free[0]$_DFF_PN0_ (to [7])
   allowed snap_ready$_DFF_PN0_
   allowed u_snap_in.ready$_DFF_PN0_
   PASS outside: every port and register input outside the allowed registers is equivalent (93560 AND nodes in the miter)
   PASS change: with the allowed registers' inputs compared too, the netlists are different

With no register allowed to differ, the same proof fails (``make revb-diff-bad``).

ECO
---

``flow/eco_revb.tcl`` copies the cones of the two ready flops and the eight new flags from the rev B netlist into run 17's database. A cone stops at ports, at register outputs and at any net that feeds an unchanged register, since those exist in the base with the same function. That leaves 103 gates. The flags are scan flops on the two ready leaves, which end with 8 and 7 sinks, and they follow ``rows_issued[4]`` in chain 7. Every scan-enable net near them already drove 8 loads, the kit's limit, so the flags got a branch buffer of their own. The old next-state cone of the ready flops was 7 gates, and the sweep removed them.

.. code-block:: none

   ECO: revb_scan_enable_branch from scan_en_tree_0_327_net, like gain32401
   ECO: 8 registers join chain 7 after u_snap_in.u_ready.rows_issued\[4\]$_DFF_PN0_, before shared_product\[218\]$_DFF_P_
   ECO: 112 cells from the rev B cones, 7 cells swept
   ECO: new cells placed within 162.1 x 95.1 um round the ready registers
   ECO: 112 new or resized cells, 390 fill cells taken out around them, within 189.8 x 66.9 um
   ECO: 147 nets to route again
   ECO: 112 cells added, 7 removed, 0 resized, 0 moved; fill 70 added or changed, 171 removed
   ECO repair: place17751 sg13g2_buf_1 to sg13g2_buf_4

The electrical, setup and hold repairs were limited to the new cells and the nets they touch, and found nothing to do on estimates. Legalization moved only new cells, by 48.9 um at most. Both rounds routed with no violation and no antenna violation.

The first attempt placed each new cell at the mean of its connections alone. The flags then followed their scan and reset nets up to 250 um east, and fill came out of 462 x 172 um. The new cells are now held within 40 um of the ready registers. The router then moved a neighbouring net, from ``place17751`` (``sg13g2_buf_1``) to ``u_bank_s0_b0.b_rd_en``, and sign-off read it at 302.6 fF against 300 fF. A second round now resizes each driver that the ECO's extraction shows over a limit, as the base's second round does, and ``place17751`` took ``sg13g2_buf_4`` in place.

Sign-off's frozen check counts 112 cells added, 7 removed, 1 resized, none moved and 193 nets rerouted, against the goals of 150 added and 400 moved.

Timing
------

Setup is at the slow corner and hold at the fast corner. "Ours" is ``flow/timing_revb.tcl`` on our extraction, and sign-off is ``signoff run --only logic,timing``.

.. list-table::
   :header-rows: 1

   * - path
     - base (run 17)
     - rev B (run 21)
   * - ``snap_valid`` to the ready flops, ours
     - +0.385 ns
     - +0.941 ns
   * - ``snap_sos`` to the ready flops, ours
     - +0.448 ns
     - +0.581 ns
   * - worst path into the ready flops, sign-off
     - +0.365 ns from ``snap_valid``
     - +0.562 ns from ``snap_sos``
   * - release flags, sign-off
     - n/a
     - setup +4.474 ns, hold +0.192 ns
   * - block, sign-off, both modes
     - setup +0.012 ns, hold +0.035 ns
     - setup +0.012 ns, hold +0.035 ns

Sign-off's logic and timing groups pass on rev B (equivalence with the rev B netlist, the RTL comparison, structure, crossings, frozen, slack, clocks and constraints) except the electrical group. Its failures are the base's own: 4 pins over the slew limit on the two ``sg13g2_o21ai_1`` nets and 6 SRAM read-data pins over 64 fF, with the same worst values as run 17. The base has pending rows for them under its own name, and rev B, whose configuration is named ``ebtrack_revb``, has none yet.

Own checks
----------

The scan shift passes on all nine chains of the rev B database, with chain 7 at 789 flops. The four-state reset simulation passes on the rev B netlist, since its RTL mode reads only the base's design file. TopMetal2 is clean. The insertion check fails as on the base, with 90 registers over 2.7 ns and the worst at 2.816 ns, on leaves that the ECO does not touch.

Not run yet: the full sign-off with DRC, LVS, antennas, grid, IR drop, power, gate-level runs, coverage and mutants, and the record rows for rev B.

Run 20: the ECO on the release database
---------------------------------------

Run 20 runs the same ECO on its own base database. The first attempt stopped in hold repair:

.. code-block:: none

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_snap_in.u_ready.slot_free\[7\]$_DFF_PN0_/Q'.

The hold miss was the scan path from the last new flag into ``shared_product[218]``, the flop that follows the flags in chain 7. The ECO marks every cell outside the change as do-not-touch during its repairs, and that flop's input could not take the buffer. The loads of the new cells may now be repaired too, and the rerun inserted one hold buffer there.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (on run 17)
     - run 20
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 112, 7, 1, 0
     - 113, 7, 0, 0
   * - nets rerouted
     - 193
     - 176
   * - ready decision from ``snap_valid``, own extraction, base and rev B (ns)
     - +0.385, +0.941
     - +0.266, +0.302
   * - ready decision from ``snap_sos``, own extraction, base and rev B (ns)
     - +0.448, +0.581
     - +0.320, +0.679
   * - block setup and hold at sign-off (ns)
     - +0.012, +0.035
     - +0.139, +0.034
   * - electrical at sign-off
     - the base's misses
     - none over

Rev B's release run ended ``SIGNOFF PASS ebtrack_revb: 31 passed``, with DRC, LVS, antennas, IR drop (0.071%), the frozen check, equivalence against the rev B netlist and RTL, and the goals of 150 cells added and 400 moved. The own checks passed: the scan shift through all nine chains with chain 7 at 789 flops, the four-state reset simulation on the patched RTL and on the rev B netlist, insertion delay (2.134 to 2.627 ns), TopMetal2, and the netlist proof that the change stays in the ready logic.
