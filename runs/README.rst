Runs
====

Each row is one run of the flow on the full design at 7.518 ns. Slack is setup at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps of uncertainty, on placement parasitics with ideal clocks unless the column says otherwise. Hold, overflow and DRC are not measured before the clock tree and routing, and are marked n/a. From run 10 on, sign-off figures are from ``signoff run`` on the final layout, and the area column there is the standard-cell area that sign-off reports. Area is the OpenROAD design area (standard cells and macros), after detailed placement for runs 1 to 7 and at the stage of the slack figure from run 8 on. The records explain the runs that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 12 10 8 8 8 12 10

   * - run
     - RTL and flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - 55f0929, flow before f34fad1 (generic ABC pass in synthesis)
     - detailed placement
     - -2.035
     - -2,858.4
     - n/a
     - n/a
     - n/a
     - 1,585,540
     - :doc:`01-first-placement`
   * - 2
     - 55f0929, f34fad1
     - detailed placement
     - -3.618
     - -2,406.9
     - n/a
     - n/a
     - n/a
     - 1,716,438
     - :doc:`02-prefix-adders`
   * - 3
     - 55f0929, f34fad1 with setup repair after placement
     - detailed placement
     - -0.561
     - -27.3
     - n/a
     - n/a
     - n/a
     - 1,717,857
     - :doc:`03-setup-repair`
   * - 4
     - 55f0929, e75289e
     - detailed placement
     - -0.343
     - -3.0
     - n/a
     - n/a
     - n/a
     - 1,718,366
     - :doc:`03-setup-repair`
   * - 5
     - 51afde2, e75289e
     - detailed placement
     - 0.000
     - 0.0
     - n/a
     - n/a
     - n/a
     - 1,718,566
     - :doc:`04-sweep-flops`
   * - 6
     - 51afde2, 9472de4
     - global route (failed)
     - -0.066 (after the tree)
     - -0.174
     - +0.001 fast
     - 27
     - n/a
     - n/a
     - :doc:`05-clock-tree`
   * - 7
     - 51afde2, 3ae54eb
     - global route (antenna repair unfinished)
     - -0.344 (after the tree)
     - -14.482
     - -0.088 fast
     - 0
     - n/a
     - 1,718,976
     - :doc:`06-congestion`
   * - 8
     - 51afde2, f87e43e
     - global route (failed)
     - -0.061 (after the tree)
     - -0.608
     - +0.003 fast
     - 201
     - n/a
     - 1,833,791
     - :doc:`07-test-control-trees`
   * - 9
     - 51afde2, 2b62b0e
     - global route (failed)
     - -0.340 (after the tree)
     - -50.472
     - -0.041 fast
     - 2
     - n/a
     - 1,838,904
     - :doc:`07-test-control-trees`
   * - 10
     - 51afde2, f2c2984 (ECO without antenna rounds)
     - GDS and full sign-off
     - -2.200 (sign-off)
     - -559.5
     - -0.050 shift fast
     - 0
     - 0
     - 1,033,647 (cells)
     - :doc:`08-first-route`
   * - 11
     - 51afde2, trunk on f2c2984
     - GDS
     - -1.997 (routed, own extraction)
     - -122.5
     - met
     - 0
     - 0
     - n/a
     - :doc:`08-first-route`
   * - 12
     - 51afde2, fcb050f
     - GDS and full sign-off
     - -2.823 (sign-off)
     - -306.5
     - +0.001
     - 0
     - 0
     - 1,036,411 (cells)
     - :doc:`08-first-route`
   * - 13
     - 51afde2, ee6c73f
     - GDS and full sign-off
     - -1.391 (sign-off)
     - -322.8
     - +0.035
     - 0
     - 0
     - 1,037,389 (cells)
     - :doc:`08-first-route`
   * - 14
     - 51afde2, 0013acf
     - GDS and full sign-off
     - -1.159 (sign-off)
     - -43.1
     - +0.013
     - 0
     - 0
     - 1,041,819 (cells)
     - :doc:`09-parasitics-and-repair`
   * - 15
     - 51afde2, 57c0b20
     - GDS and full sign-off
     - +0.008 (sign-off)
     - 0
     - +0.033
     - 0
     - 0
     - 1,130,946 (cells)
     - :doc:`09-parasitics-and-repair`
   * - 16
     - 51afde2, 3aac252
     - global route, failed
     - -0.569 (after the clock-tree repair)
     - -117.9
     - met
     - 460
     - n/a
     - n/a
     - :doc:`09-parasitics-and-repair`
   * - 17
     - 51afde2, d6892c4
     - GDS and full sign-off
     - +0.012 (sign-off)
     - 0
     - +0.035
     - 0
     - 0
     - 1,131,208 (cells)
     - :doc:`09-parasitics-and-repair`
   * - 18
     - 51afde2, fb53a23 (a clean checkout of run 17's flow)
     - GDS and full sign-off
     - +0.012 (sign-off)
     - 0
     - +0.035
     - 0
     - 0
     - 1,131,208 (cells)
     - :doc:`10-closure`
   * - 19
     - 51afde2, 6a9f897 and 9fd02e6
     - GDS and full sign-off
     - -0.056 (sign-off)
     - -0.101
     - +0.035
     - 0
     - 0
     - 1,121,306 (cells)
     - :doc:`10-closure`
   * - 20
     - 51afde2, b21b8bf (base), ae554e2 (rev B ECO and sign-off); the release run
     - GDS, views and full sign-off of both revisions
     - +0.139 (sign-off)
     - 0
     - +0.034
     - 0
     - 0
     - 1,122,990 (cells); rev B 1,124,269
     - :doc:`10-closure`, :doc:`11-revb-eco`
   * - 21
     - rev B patch on run 17's database, 21d995b
     - rev B ECO, sign-off without the decks
     - +0.012 (sign-off)
     - 0
     - +0.035
     - 0
     - n/a
     - n/a
     - :doc:`11-revb-eco`
   * - 22
     - rev B patch with ``ID`` on run 20's database, f40efc1
     - rev B ECO, sign-off without the decks, bench, coverage, mutants and record
     - +0.138 (sign-off)
     - 0
     - +0.034
     - 0
     - 0
     - 1,124,173 (cells)
     - :doc:`12-revb-id`
   * - 23
     - f40efc1; the release 1.1 run
     - GDS, views and full sign-off of both revisions, ``--record`` then ``--release``
     - +0.139 (sign-off); rev B +0.138
     - 0
     - +0.034
     - 0
     - 0
     - 1,122,990 (cells); rev B 1,124,173
     - :doc:`12-revb-id`
   * - 24
     - 46271e9, local tree stages sized to their load and the tool's power recovery after the tree
     - detailed routing, stopped
     - -0.572 (global route, after repair)
     - -5.472
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`13-power`
   * - 25
     - 66e672c; the release 1.2 run, with data buffers stepped down at the tree stage in place of the tool's recovery
     - GDS, views and full sign-off of both revisions, ``--record`` then ``--release``
     - +0.070 (sign-off); rev B +0.070
     - 0
     - +0.017
     - 0
     - 0
     - 1,032,109 (cells); rev B 1,033,243
     - :doc:`13-power`
   * - 26
     - 3f10468 to f0bb810 in a build carried over from run 25 at placement; spare cells and the metal-only rev B
     - GDS of both revisions, parts of sign-off
     - +0.124 (own extraction); rev B -0.057
     - 0; rev B -0.057
     - +0.043
     - 0
     - 0
     - n/a
     - :doc:`14-spares`
   * - 27
     - f0bb810, release pass
     - base flow, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`14-spares`
   * - 28
     - 40ad33c, ready leaves padded for useful skew; release pass
     - GDS, views and full sign-off of both revisions, ``--record`` then ``--release``; the floorplan check and the rev B views reading failed
     - +0.072 (sign-off); rev B +0.124
     - 0
     - +0.043
     - 0
     - 0
     - 1,044,282 (cells); rev B 1,044,282
     - :doc:`14-spares`
   * - 29
     - 8349642, the grid's row rule; a plain ``make signoff``
     - GDS of both revisions and the own checks, stopped in sign-off at the session's end
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`14-spares`
   * - 30
     - d4eb9bc, the flow of 8349642; release pass
     - GDS, views and sign-off of both revisions with ``--record``; the rev B views reading failed, and the ``--release`` pass was stopped
     - +0.105 (sign-off); rev B +0.107
     - 0
     - +0.006
     - 0
     - 0
     - 1,041,535 (cells); rev B 1,041,535
     - :doc:`14-spares`
   * - 31
     - ef45466, the views reading counts drivers on nets without a load; the release 1.3 run
     - GDS, views and full sign-off of both revisions, ``--record`` then ``--release``, every own check passed
     - +0.105 (sign-off); rev B +0.107
     - 0
     - +0.006
     - 0
     - 0
     - 1,041,535 (cells); rev B 1,041,535
     - :doc:`14-spares`
   * - 32
     - 59fe9dc, compact derivative (``CONFIG=ebtrack_compact``), the plan's floorplan, base reserves
     - global route
     - -0.788 (tree repair)
     - -343.1
     - n/a
     - 11,629
     - n/a
     - 1,855,375
     - :doc:`15-compact`
   * - 33
     - 59fe9dc base, the SDC read after the parasitics in every stage
     - GDS; sign-off ``--only timing``
     - +0.052 (sign-off); the flow's last report +0.0523
     - 0
     - +0.031
     - 0
     - n/a
     - 1,860,069 (design)
     - :doc:`15-compact`
   * - 34
     - af83b3f compact, neck without rows
     - detailed placement, failed on 10 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`15-compact`
   * - 35
     - af83b3f compact, centre rows 200 um apart
     - detailed placement, failed on 68 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`15-compact`
   * - 36, 37
     - bb458bf compact, as 34 and 35 with ``-max_fanout 8`` on the ties
     - detailed placement, failed on 10 and 48 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`15-compact`
   * - 38
     - 94a80ba compact, neck without rows, shared ties
     - tree stage, legalization failed on 1 cell
     - -0.594 (placed)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,833,457
     - :doc:`15-compact`
   * - 39
     - 94a80ba compact, centre rows apart, shared ties
     - detailed placement, failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`15-compact`
   * - 40
     - 431232b compact, neck with rows, reserves 0.30 and 0.05
     - global route
     - -0.832 (tree repair)
     - n/a
     - n/a
     - 413
     - n/a
     - 1,815,662
     - :doc:`15-compact`
   * - 41
     - 431232b compact with the neck keep-out
     - tree stage, legalization failed on 3 cells
     - -0.028 (placed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`15-compact`
   * - 42
     - 12b734b compact, neck keep-out, wider legalization window
     - global route
     - -0.055 (tree repair)
     - n/a
     - n/a
     - 6,402
     - n/a
     - n/a
     - :doc:`15-compact`
   * - 43
     - 696c563 compact, neck with rows, reserves 0.25 and none, shared ties, wider legalization window
     - first ECO round's repair; its routing still running
     - -1.280 (first ECO round's repair); -1.581 routed
     - -1,023.6 (routed)
     - +0.009 (routed, fast)
     - 0
     - 0
     - 1,825,450 (design)
     - :doc:`15-compact`
   * - 44
     - bd77593 compact as 43 with ``acc_region`` 1080 190 1510 510
     - global placement, stopped (``GPL-0301``, 261.5% in the region)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`15-compact`
   * - 45
     - 5267ef3 base, the ring reset repair
     - global route, stopped (``GRT-0116``, 38 of the overflows in the west die margin)
     - n/a
     - n/a
     - n/a
     - 46
     - n/a
     - n/a
     - :doc:`16-ring-resets`
   * - 46
     - 4a5ad7d base, 0.60 of Metal2 and 0.10 of Metal4 kept free
     - repair at global route, stopped by a machine restart
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`16-ring-resets`
   * - 47
     - 4a5ad7d base on a fresh clone, signed off at 7a707e5; the release 1.4 run
     - GDS, views and full sign-off, ``--record`` then ``--release``, every own check passed
     - +0.204 (sign-off)
     - 0
     - +0.034
     - 0
     - 0
     - 1,039,252 (cells)
     - :doc:`16-ring-resets`
   * - 47
     - rev B on run 47's base with release 1.3's ECO script
     - ECO routed and extracted, stopped at the flow's timing report
     - -2.459 (routed, into the ready flops)
     - -4.918 (routed)
     - +0.034
     - n/a
     - 0
     - n/a
     - :doc:`16-ring-resets`
   * - 47
     - rev B on run 47's base, 7a707e5 (a far input of a cut point copied, the cone kept to the ready cluster)
     - GDS, views and full sign-off, ``--record`` then ``--release``, every own check passed
     - +0.105 (sign-off)
     - 0
     - +0.034
     - n/a
     - 0
     - 1,039,252 (cells)
     - :doc:`16-ring-resets`
   * - 47
     - 4a5ad7d compact, in run 47's clone
     - detailed routing, stopped to free the cores for sign-off
     - -0.356 (repair at global route)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`16-ring-resets`
