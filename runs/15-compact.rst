Runs 32 to 44: the compact derivative and the flow's port timing
================================================================

``ebtrack_compact`` is the base's netlist in an outline sized for 65% starting utilization, built by the same stage scripts with the configuration ``ebtrack_compact`` of ``flow/configs.tcl`` into ``build/compact/``. The plan's *Compact derivative* section derives the outline, the SRAM places, the pins and the spare grid. These runs judge its floorplan at placement and global route. The base's flow also changed in one place that matters for its results: every stage that times ports now reads the SDC once its parasitics are in.

Port timing as sign-off reads it
--------------------------------

An SDC that sources the sign-off helper picks its port budgets' reference register with ``at_mean_arrival`` when it is read. Sign-off reads each corner's parasitics first, then the SDC, then the parasitics again, one corner a session. The flow's ECO rounds and ``flow/timing_revb.tcl`` read the SDC first, so the register was picked on unannotated clock nets. On run 31's views the two orders gave these slacks at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - session
     - reference register for ``clk``
     - ready decision from ``snap_valid``
   * - sign-off, run 31
     - ``u_norm.g_vector[10].value[26]``
     - +0.1048 ns
   * - slow alone, parasitics, SDC, parasitics again
     - ``u_bank_s0_b1.b_wr_data[3]``
     - +0.1073 ns
   * - slow and fast, parasitics first
     - another near the mean of both
     - +0.108 ns
   * - slow and fast, SDC first (``flow/timing_revb.tcl`` of release 1.3)
     - picked on unannotated clock nets
     - -0.023 ns, 0.128 ns off sign-off

Once the parasitics are in, the register that a session with both corners picks is within a few picoseconds of the mean at each corner, and the slack follows the mean, so the flow's repair sessions keep both corners loaded. OpenSTA keeps one reference pin for a port's minimum and maximum delay alike, so a budget cannot count from one register at the slow corner and another at the fast corner in one session. ``read_timing`` in ``flow/checks.tcl`` now reads parasitics, SDC and parasitics again, and the global-route stage reads its SDC after the first estimate of its global routes. The flow's last report, ``flow/timing.tcl``, which replaces ``flow/timing_revb.tcl`` and now serves every configuration, times each mode at each corner in a session of its own as sign-off does, and ``scripts/timing_agreement.py`` compares it with sign-off's per-endpoint slacks (``make timing-agreement``, which ``make signoff`` runs in every configuration, with a bad case that adds 20 ps to one ready flop).

On run 31's final database the last report and sign-off agreed exactly:

.. code-block:: none

   PASS timing_agreement  setup into u_snap_in.ready$_DFF_PN0_/D: flow +0.1048 ns from snap_valid, sign-off +0.1048 ns from snap_valid, difference -0.0 ps
   PASS timing_agreement  worst hold: flow +0.0064 ns (shift, fast) at u_product.sum_im[2]$_DFF_P_/SCD from scan_in[4], sign-off +0.0064 ns (shift, fast) at u_product.sum_im[2]$_DFF_P_/SCD from scan_in[4], difference +0.0 ps

Run 33 built the base from the floorplan on with the reordered stages (the databases up to detailed placement were byte for byte run 31's). Its ECO rounds now saw the scan input paths at sign-off's slack and repaired them to their 0.03 ns margin, and sign-off's timing group (``--only timing``) on its final database agreed with the last report again:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 31 (release 1.3)
     - run 33, flow's last report
     - run 33, sign-off
   * - ready decision from ``snap_valid``, slow
     - +0.105 ns
     - +0.0523 ns
     - +0.052315 ns
   * - worst hold
     - +0.006 ns (shift, fast, ``scan_in[4]``)
     - +0.0314 ns (shift, fast, ``u_norm.product0[10]``)
     - +0.031443 ns
   * - shift setup, slow
     - +4.117 ns
     - +4.151 ns
     -

Rev B, built on run 33's base by the same metal-only ECO (136 gates and 8 flops from the spares, 274 nets rerouted, no cell added, removed, moved or resized), agreed as well. Sign-off's timing group read +0.18207 ns of setup and +0.031442 ns of hold, and the comparison:

.. code-block:: none

   PASS timing_agreement  setup into u_snap_in.ready$_DFF_PN0_/D: flow +0.2837 ns from u_snap_in.expected_beat[1]$_DFF_PN0_/Q, sign-off +0.2837 ns from u_snap_in.expected_beat[1]$_DFF_PN0_/Q, difference +0.0 ps
   PASS timing_agreement  worst hold: flow +0.0314 ns (shift, fast) at u_norm.product0[10]$_DFF_P_/SCD from u_norm.half_op[1]$_DFF_P_/Q, sign-off +0.0314 ns (shift, fast) at u_norm.product0[10]$_DFF_P_/SCD from u_norm.half_op[1]$_DFF_P_/Q, difference -0.0 ps

The comparison's bad case, with 20 ps added to the ``snap_ready`` flop's slack in the base's report, failed as it must:

.. code-block:: none

   FAIL timing_agreement  setup into snap_ready$_DFF_PN0_/D: flow +0.0723 ns from snap_valid, sign-off +0.0523 ns from snap_valid, difference +20.0 ps

The ready decision came out 53 ps lower than in run 31 and is still the base's worst setup path. The global-route stage's repair now reads its budgets from another register and ends in another place, and the second ECO round saw the path at +0.063 ns and found no move on it, where run 31's had seen it at -0.037 ns and swapped pins to reach +0.080 ns.

The compact derivative's floorplan
----------------------------------

The floorplan stage sizes the core by the plan's rule and places the SRAMs by query (``flow/floorplan.tcl`` with ``basis_place under_north_row``):

.. code-block:: none

   Floorplan: computed core 1793.76 x 1379.70 um
   Floorplan: cells 786259 um2 (flops at scan size), macros 819621 um2, utilization 64.9%
   Floorplan: band N 847.6 to 1251.2 um, band S 148.3 to 551.9 um, spine 732.9 to 1080.6 um
   Floorplan: 37 rows removed from the pocket above the basis RAM

The die is 1,813.92 x 1,402.38 um (2,543,805 um2), inside the derivative's goal of 2,528,000 to 2,546,000 um2 and 22.8% under the base's. The floorplan check passes on the stitched placement (67.4% of the core with the tie cells and port buffers, the basis RAM one halo under the north row, the pins in the base's order, 941 spares on 97 grid nodes at 120 um, and eight core chains of at most 793 flops with a ring chain of 74), and its bad case, which now also trades two west pins and moves the basis RAM 40 um east, fails on ten checks in both configurations.

Runs
----

Each run is the derivative's flow from the floorplan, judged at detailed placement, the tree's repair and global route. Slacks are setup at the slow corner on placement estimates. Overflow is the global router's total after its 50 extra iterations.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 14 10 12

   * - run
     - floorplan and flow
     - placed
     - tree repair
     - overflow
     - wire (mm)
   * - 32
     - the plan's floorplan, base reserves, a tie at every load
     - -0.686
     - -0.788
     - 11,629
     - 6.63
   * - 34, 35
     - neck without rows; or the centre rows 200 um apart with a band between them
     - legalization failed on 10 and 68 cells
     -
     -
     -
   * - 36, 37
     - as 34 and 35 with ``repair_tie_fanout -max_fanout 8``, which still gave a tie a load
     - legalization failed on 10 and 48 cells
     -
     -
     -
   * - 38
     - neck without rows, ties shared by eight loads
     - -0.594
     - tree legalization failed on 1 cell
     -
     -
   * - 39
     - centre rows apart, ties shared
     - legalization failed
     -
     -
     -
   * - 40
     - neck with rows, ties shared, Metal2 and Metal4 reserves 0.30 and 0.05
     - -0.534
     - -0.832
     - 413
     - 5.67
   * - 41
     - as 40 with the neck keep-out for global placement
     - -0.028
     - tree legalization failed on 3 cells
     -
     -
   * - 42
     - as 41 with a legalization window of 1,000 sites by 200 rows
     - -0.028
     - -0.055
     - 6,402
     - 7.35
   * - 43
     - as 40 with reserves of 0.25 and none, the wider window, no keep-out
     - -0.534
     - -0.832
     - 0
     - 5.52

Run 32's global route left 11,629 overflows, 11,181 of them vertical, spread over both centre rows across the whole width (``scripts/overflow_map.py`` sums the congestion report in 100 um squares; the rows from y = 500 to 800 um read 30 to 336 in every column). The router had put the wires that found no room in the 388 um neck over the SRAMs, where no vertical track exists. Global routing alone on run 32's tree database gave 6,271 overflows at Metal2 and Metal4 reserves of 0.50 and 0.10, and 1,194 at 0.35 and 0.05, 955 of them over the lower centre row.

Taking the rows out of the neck (runs 34 and 38) left 83% of the remaining rows taken once the repair had added its buffers and ties, and legalization failed at the ends of the bands, first in detailed placement and, with the ties shared, in the tree stage. Moving the centre rows apart to put a band of engines between them (runs 35, 37 and 39) shortened both outer bands to 313 um and failed the same way. ``repair_tie_fanout -max_fanout 8`` still inserted 6,552 tie-high and 1,574 tie-low cells, one a load, so ``flow/repair.tcl`` now groups the loads of each 20 um square on one tie, which took out 5,485 ties (about 40,000 um2) in run 38.

With rows in the neck and lower reserves, run 40 left 413 overflows, all vertical, at the outer ends of the lower centre row (x 0 to 200 um and 1,500 to 1,700 um), where the covariance lane straddles the centre rows at the west end. A soft keep-out over the neck for global placement improved placed timing by half a nanosecond (runs 41 and 42), since the engines no longer stretched along the spine, but it pushed them into the bands and their wires across the whole neck: run 42 left 6,402 overflows, horizontal ones at the top of the spine beside the basis RAM too, and 7.35 mm of wire. The keep-out is off again.

Global routing alone on run 40's tree database, with 150 extra iterations at 0.30 and 0.05, and at reserves of 0.25 on Metal2 and none on Metal4:

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          308837        156333           50.62%             0 /  0 /  0
   Metal3          264776        169340           63.96%             0 /  0 /  0
   Metal4          427857        105470           24.65%             0 /  0 /  0
   Metal5          439327        155373           35.37%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1440797        586516           40.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5515617 um

With 150 extra iterations at 0.30 and 0.05 the router still left 385 overflows. At 0.25 and none the global route was clean and 4% shorter than the base's, and the stage's repair took the worst setup from -0.915 ns to -0.390 ns on global-route parasitics, near the base's -0.236 ns (run 33) and -0.453 ns (run 31) at the same point.

Run 43
------

Run 43 is the derivative's whole flow on 696c563: rows in the neck and no keep-out, the ties shared, Metal2 and Metal4 at 25% and 0% in reserve, and the wider legalization window. Up to the tree it matched run 40 (placed -0.534 ns, tree repair -0.832 ns, insertion 2.199 to 2.557 ns at the slow corner, mean 2.414 ns). Global routing had no overflow, and detailed routing converged from 40,920 violations after the first pass (the base had 20,936), most of them Metal2 shorts, to none in eight passes:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 40920.
   [INFO DRT-0199]   Number of violations = 18981.
   [INFO DRT-0199]   Number of violations = 19008.
   [INFO DRT-0199]   Number of violations = 1457.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 4398903 um.

The routed wires are 2% shorter than the base's 4,493,721 um. Timing is where the derivative fails. The routed extraction read -1.581 ns of worst setup and -1,023.6 ns of TNS at the slow corner (the base: -0.9 ns and -1.7 ns), and the first ECO round's repair ended at -1.280 ns on 879 endpoints, all into ``u_acc.entry_value``, with ``makeBufferedNet failed`` for many drivers:

.. code-block:: none

   [INFO RSZ-0094] Found 1884 endpoints with setup violations.
       final |       0 |     102 |        0 |      0 |    50 |    +0.0% |   -1.280 |     -237.8 |     -639.1 |    879 | u_acc.entry_value\[1106\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The first ECO round's detailed routing, the second round and the final stage were still running when this record was written, so run 43 has no final database and no sign-off run. Its best figures are the first ECO round's above, and its setup miss stands in ``signoff/pending``.

What limits the derivative
--------------------------

Every floorplan tried either could not route the wires between the bands through the 388 um neck, could not legalize its cells once the repair had added its buffers, or routed and missed setup by more than a nanosecond on the accumulator loop. The loop is the base's own one-cycle loop (*Accumulator loop* in the integration notes, +0.224 ns in release 1.3), and in the derivative the accumulator file no longer fits in the spine beside the other engines, so its read mux and adder spread along band S. The open ways are those of review findings DR36 and DR37: a placement region for the accumulator file with its select and adder, a region adjustment of the routing reserves over the neck alone, or a lower starting utilization, which the derivative's limits do not allow. Run 44 tried the first once, with ``acc_region`` set to 1,080 to 1,510 um by 190 to 510 um in band S beside the spine (1,600 cells of ``u_acc`` and ``add_select``), and global placement stopped at once:

.. code-block:: none

   Placement: 1600 accumulator cells held in [1080 190 1510 510] um
   [ERROR GPL-0301] Utilization 261.502 % exceeds 100%.

The members' flops take about 97,500 um2 of the region's 137,600 um2, so why the placer counted 261.5% was not found, and the trial was not followed further.

Not checked
-----------

No compact run reached sign-off, the views, the scan shift simulation, the insertion check on extracted parasitics, the TopMetal2 check or the power and IR analysis. The base and rev B of run 33 had the flow's last report and, for the base, sign-off's timing group only. The trial global routes on runs 32's and 40's tree databases ran the global-route stage alone, outside ``make``, and their figures are the router's.
