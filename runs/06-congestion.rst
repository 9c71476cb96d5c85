Run 7: keep-outs at the inner ends of the centre row
====================================================

Run 7 takes the RTL of commit 51afde2 through the clock tree and global route again. Run 6 used the same RTL and flow 9472de4, and its global route failed (see Run 6: clock tree and global route). Run 7 adds one change to global placement, which is a soft placement blockage at each of the two places where the centre SRAM row meets the spine. Every later stage is unchanged, except that the global-route script now reports its corners with ``report_checks``. This OpenROAD's ``report_worst_slack`` takes no corner, so the old script would have stopped before it wrote the database.

The failed global route of run 6
--------------------------------

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal2          199558        114407           57.33%             0 /  1 /  1
   Metal3          382032        200092           52.38%             1 /  0 /  2
   Metal4          489636        149593           30.55%             0 /  1 / 11
   Metal5          587703        132673           22.57%             1 /  0 / 13
   ---------------------------------------------------------------------------------------
   Total          1658929        596765           35.97%             2 /  2 / 27
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The router gave up after all 50 congestion iterations. The report lists 27 gcell edges, each one track over, 15 horizontal and 12 vertical. Metal2 and Metal4 run vertically on this kit, so the 12 overflows on those layers are vertical. All 27 edges lie at x 691 to 720 um or 1346 to 1375 um, and y 634 to 994 um. These are the inner ends of the centre SRAM row (the west banks end at x 712.9 um and the east banks start at 1351.2 um), just below the lower bank of the row, beside both banks, and just above the upper bank.

Diagnosis
---------

Fifteen of the 27 edges have a capacity of zero. Each of them carries a single net, routed through the corner of an SRAM. Those nets show the cause best. Examples are ``net15417``, from a buffer in band N at x 118 um to a ``u_cov.col_element`` flop in band S at x 106 um, and ``_081065_``, from x 571 um in band S to x 567 um in band N. Both ends of each net lie on the west side of the die, but the centre row lies between them. The SRAMs block Metal1 to Metal4, and Metal5, the one layer over them, runs horizontally, so no vertical wire can cross the row. Such a net has to go round the inner end of the row, through the 20 um halo and the edge of the spine. When the router cannot find room there, it cuts through the blocked corner.

In run 6's database after the clock tree, 211 nets have pins in both bands and only on the west side, and 145 have them only on the east side. 124 of them feed the port registers of one side's four banks. These are the write data, address and enable registers, which sit beside the bank pins, so one next-value net spans all four rows. The rest are covariance lane elements, weight data, clock buffers and logic. Another 42 nets join both bands with pins in the spine and on one side only. The shortest routes of all these nets pass the same two corners, and global placement does not see this, since its wirelength model draws a straight line through the SRAMs.

Global placement had also put 1,584 cells (19,022 um2) in the band corners and on the spine edge next to the row. Their pins and short wires take tracks right beside the gcells that the detoured nets need.

The fix
-------

The placement stage now puts a soft blockage over each inner end of the centre row before global placement. Each blockage reaches 60 um into the bands above and below the row and 60 um along them away from the spine. It also covers the halo and 40 um of the spine edge. The boxes are 652.9 to 772.9 um and 1291.2 to 1411.2 um in x, and 590.2 to 1005.9 um in y. The script finds them from the four centre-row SRAMs and stops if it does not find four. Global placement takes the blockages as 46,360 um2 of fixed area (utilization 48.1% to 49.2%). Detailed placement ignores soft blockages, so some cells still land inside. After detailed placement, 131 cells (1,270 um2) are in the boxes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - cells in the corner boxes after detailed placement
     - 1,584
     - 131
   * - worst setup slack at placement, ideal clocks (ns)
     - +0.022
     - +0.013
   * - design area after detailed placement (um2)
     - 1,718,566
     - 1,718,976
   * - design area after the clock tree and its repair (um2)
     - 1,808,230
     - 1,809,077
   * - setup after the tree, slow corner, worst slack (ns)
     - -0.066
     - -0.344
   * - setup after the tree, TNS (ns)
     - -0.174
     - -14.482
   * - hold after the tree, worst slack, slow and fast corner (ns)
     - +0.077, +0.001
     - -0.036, -0.088
   * - global route, extra iterations
     - 50 (limit)
     - 24
   * - global route overflow
     - 27
     - 0
   * - global route wirelength (um)
     - 5,635,677
     - 5,535,064
   * - global route vias
     - 531,466
     - 515,828
   * - Metal2, Metal3, Metal4, Metal5 usage
     - 57.3%, 52.4%, 30.6%, 22.6%
     - 59.3%, 51.1%, 29.9%, 21.8%

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          199558        118358           59.31%             0 /  0 /  0
   Metal3          382032        195032           51.05%             0 /  0 /  0
   Metal4          489636        146192           29.86%             0 /  0 /  0
   Metal5          587703        128297           21.83%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1658929        587879           35.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5535064 um
   [INFO GRT-0014] Routed nets: 66150
   [INFO GRT-0303] Global routing runtime = 00:04:05

Global route now ends without overflow, after 24 of the 50 extra iterations. We took the timing after the tree from both clock-tree databases with one script. It reads the constraints and crossing bounds of the clock-tree repair, holds ``scan_en`` low, estimates placement parasitics and runs ``report_checks`` at each corner.

Timing after the tree is worse than before. The worst setup path runs from ``u_product.factor_row[0][12]`` at y 1,183 um to ``shared_product[190]`` through a cell at y 601 um and a string of 27 ``rebuffer`` cells. It stays in the middle of the spine, near x 1,000 um, away from both boxes. This is the string of rebuffers that setup repair is known to build on a side path before it gives up. The new hold miss is the snapshot capture into ``u_snap_in.beat_data[78]``, a flop at x 19 um and y 1,089 um by the west edge, and it remains after 948 hold buffers. Neither path comes near the blockages, so we take both as effects of the changed placement, to be mended in timing closure. Run 6 also ended the clock-tree stage short of setup, at -0.066 ns.

The stage did not finish. Its first round of antenna repair found 209 violations and inserted 78 jumpers on 65 nets, and it was still running 18 minutes later when we stopped it. So there is no database after global route and no timing on global routes yet. Detailed routing and DRC were not run, and the database was not streamed.
