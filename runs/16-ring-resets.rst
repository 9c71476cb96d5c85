Runs 45 to 47: the ring resets repaired, and the base and rev B laid out again
==============================================================================

Simulation of both revisions showed four ways in which a reset of one domain alone gave wrong data at the register ring, although every input was legal. They share one cause: the ring's packet framing and the handshake between the ring slice and the register block did not take a reset at one clean edge.

Faults
------

1. **A data word in the first ring cycle after a ring reset was taken as a header.** The slice's input register cleared its header flag in reset and set it from ``ring_in_valid`` alone. With ``CTRL`` at 0x0034, an answer header 0x4005 passing in the last reset cycle and its data word 0x8001 in the first cycle out of reset, the slice wrote 0x0000 to ``CTRL`` and answered 0xC001 (DR45).
2. **A packet cut by one slice's ring reset was carried out whole by the next.** The output register was cleared between a header and its data word, and the next slice took the header with 0x0000 as its data word, wrote it and answered it (DR46).
3. **A core reset alone could split the ring slice's state at one ``ring_clk`` edge.** The ring side's crossing reset was asserted at once when ``rst_n`` fell. It was read as a level and cleared the request toggle and the acknowledge synchronizer, so it reached ``waiting``, ``answer_hold``, ``ring_out_valid`` and ``ring_out_data`` through logic of different depth. A fall inside the setup window of an edge could send the write data 0x8001 as a header (DR47).
4. **A ring reset alone could leave a mixed value in a register.** The core side's crossing reset cleared the request synchronizer and ``ack_toggle`` at once, so ``access`` could fall anywhere in a core cycle while it enabled the ``CTRL``, ``SCRATCH`` and ``SOS_ERRORS`` flops, which only the core reset clears. Two clears at different instants could also repeat the last write (DR48).

A zero-delay simulation clears every flop at one instant, so it shows neither 3 nor 4.

Repair
------

7848484 and 5267ef3 change the RTL, and the interface and the reference model follow them:

- ``ebt_reset_sync`` takes a parameter ``ASSERT_AT_EDGE``. The ring side's reset and both sides of the crossing now use that form, so every level that their logic reads changes just after an edge of its own clock. Only ``ring_out_valid`` is still cleared at once, by a reset of its own, and nothing reads it inside the block.
- The crossing reset clears no flag. The request toggle is cleared by the ring reset, and ``ack_toggle`` follows the request in every core cycle, so a request that arrives during the core side's reset is absorbed there and ``access`` is gated by that side's reset.
- ``ring_in`` is sampled by one flop a bit. A header taken in the last reset cycle marks the next word as its data word and is dropped. A write or an answer whose data word comes with ``ring_in_valid`` low is cut: it is never carried out, and it is passed on still marked. The interface now requires the ring master to send write data with ``ring_in_valid`` high.
- The slice starts no request while the ring side of the crossing is in reset (5267ef3, review finding DR49). Without that gate, a write whose header arrived as a 120 ns core reset fell was answered with the error flag and then carried out as the core left reset.

The rev B patch moves one hunk header and is otherwise the same.

Tests
-----

Each case has a check that fails on the RTL before 7848484 and passes after it. The bench runs are the top-level testbench with the model of this commit, in Verilator through ``scripts/revb_bench.sh``.

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - case
     - check
     - RTL before 7848484
     - RTL of 41fec0f
   * - 1
     - bench run ``resets``, ``header_at_ring_release``
     - FAIL: ``first packet 1 c001 0 in y + 8, expected 4005 3c5a in y + 13``, and ``CTRL`` read 0
     - PASS
   * - 2
     - bench run ``crossing``, ``cut_by_reset_trial``, and run ``ring``, cut packets
     - FAIL: ``crossing`` on the cut packet at ``ring_out`` (``ring_out_data expected 8005 seen 0``), ``ring`` on cut writes passed on whole (``seen 8015 1f25``, expected ``8015 0 cut``)
     - PASS
   * - 3 and 4
     - ``make check-reset-edges``
     - FAIL: 4,200 of 8,400 transitions away from an edge of their clock
     - PASS: 6,000 transitions, all at an edge
   * - DR49
     - bench run ``resets``, ``write_in_short_core_reset``
     - not applicable (the gate came with 5267ef3)
     - PASS; a copy without the gate fails in 14 of 45 phases

The ``crossing`` run on the old RTL stops two microseconds after its first error, so it never reaches the check in which the block, fed its own cut packet, writes the wrong word. The case is caught, but at the first slice's port rather than at the second.

Run 45: global route overflowed
-------------------------------

Run 45 laid out the base at 5267ef3. Global routing stopped:

.. code-block:: none

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Report.

It left 46 overflows. 38 of them were one track over in the gcells of the 10 um west die margin beside the centre rows, at x 0 to 7.2 um and y 648 to 943 um, which is the only vertical path round the west end of the rows. The rest were at the north-west mouth of the spine (x 684 to 785 um, y 929 to 950 um). The margin holds no cells, so the reserve that the base keeps on Metal2 and Metal4 for pin access only cost it tracks. 4a5ad7d keeps 0.60 of Metal2 and 0.10 of Metal4 free instead of 0.65 and 0.15. A region adjustment on the margin alone was tried first and gave the vertical layers fewer tracks there, and Metal3 and Metal5 more than exist, so it is not used.

Run 46 laid out the base at 4a5ad7d and routed globally with no overflow, at 34.67% total usage. It was stopped by a machine restart during the repair at global route, before any result.

Run 47: the release run
-----------------------

Run 47 laid out the base at 4a5ad7d on a fresh clone with an empty build folder, with the testbench and documents of 41fec0f and the rev B ECO of 7a707e5, neither of which the base's stages read. Synthesis gave 93,035 cells, 45,847 of them logic (release 1.3: 93,499 and 46,072). Global routing had no overflow, and the flow's last report gave the base +0.204 ns of setup at the slow corner (into ``shared_product[189]``), +0.461 ns on the ready decision from ``snap_valid`` and +0.034 ns of hold at the fast corner.

Rev B on run 47's base
----------------------

The first rev B ECO on that base, with the script of release 1.3, missed setup by 2.459 ns into both ready flops:

.. code-block:: none

   FAIL timing func slow setup -2.4588 ns at snap_ready$_DFF_PN0_/D from u_snap_in.expected_beat[1]$_DFF_PN0_/Q

The cones stop at the next value of ``u_snap_in.lane_parity``, which the base computes in the xnor ``_157246_`` beside the ready registers. Its other input is the lane's advance, the nor2 ``_151740_``, which the base placed in mid-die at y = 518 um, between its input from the snapshot interface at y = 1,077 um and its loads in the lane at y = 166 um and at the xnor at y = 1,036 um. The path therefore went down and back up the die through two placement buffers (place16093, place16063), 2.1 ns from ``_151738_`` to the xnor's output. Behind it, six spares took 2.9 ns, since three of them stood at grid nodes up to 290 um west of the ready flops. The ECO picks each gate's spare near the mean place of what it connects to, and the snapshot pins' buffers on the west edge pull that mean away from the cluster. Two mux2 spares also ran out in the ready cluster, which holds four.

The table gives that ECO, four trials on the same base, each in a copy of the rev B build folder with the ECO, its repair, the extraction and the slow functional timing, and the ECO that rev B now takes:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ECO
     - worst setup, slow (ns)
     - ready from ``snap_valid``
     - ready from ``snap_sos``
   * - release 1.3's script (run 47's first rev B)
     - -2.459
     - +0.399
     - -0.328
   * - cones mapped without mux2
     - -2.796
     - -0.186
     - -0.156
   * - far input of a cut point copied beside it
     - -1.433
     - +0.428
     - -0.302
   * - the copy, and gates near the ready registers kept to the cluster, without mux2
     - -0.624
     - +0.091
     - +0.622
   * - the copy, and gates near the ready registers kept to the cluster
     - -0.432
     - +0.386
     - +0.220
   * - 7a707e5: as the last, with gates next to the registers choosing first (run 47's rev B)
     - +0.105
     - +0.861
     - +0.746

The mapping without mux2 alone made things worse, because the spares were still drawn to the grid, and the decomposed muxes added levels. 7a707e5 keeps three changes. Where a cut point's driver takes an input from a spare-master gate farther than 300 um from the ready registers, a spare of that master beside the driver computes it again from the same nets (here ``_151740_`` into ``spare_ready_nor2_1_144``), which gains 1.03 ns. A gate whose target lies within 250 um of the ready registers takes a spare of the ready cluster while one is left. The gates next to the registers, which lie on every path of their cone, choose first, so the two mux2 spares that still go to grid nodes are deeper in the cone.

.. code-block:: none

   ECO: _151740_ (sg13g2_nor2_1) copied into spare_ready_nor2_1_144 for _157246_/B
   ECO: 124 gates and 8 flops taken from the spares, 265 nets to route again
   ECO: 0 antenna violations after routing
   ECO: 0 cells added, 0 removed, 0 resized, 0 moved, fill included; 265 nets rerouted
   PASS timing func slow setup 0.1049 ns at u_snap_in.ready$_DFF_PN0_/D from u_snap_in.expected_beat[1]$_DFF_PN0_/Q

The copy changes the base's own connection into ``lane_parity``, which is the same function, and sign-off's equivalence check covers it against the rev B RTL.

The compact derivative was built from the same synthesized netlist in the same clone. It routed globally with no overflow and -0.356 ns after repair at global route, and it was stopped during its first detailed route, so that sign-off had the cores. It has no final database at this release.

Sign-off
--------

A first ``--record`` pass of the base, on the clone still at 4a5ad7d, failed ``bench`` in 8 of its 16 items (for example ``no ring answer to write of 5 sent in ring cycle 193``), because that checkout's testbench still sent write data with ``ring_in_valid`` low at random, which the repaired slice takes as a cut write. It was stopped, and the clone was moved on to 41fec0f, whose changes no base stage reads. The base's second ``--record`` pass started there, and the clone moved on to 7a707e5 during it, a change of the rev B ECO script alone. Every later pass and rev B's build ran at 7a707e5:

.. code-block:: none

   SIGNOFF PASS ebtrack: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release)
   SIGNOFF PASS ebtrack_revb: 30 passed; not applicable: rebuilt, levels, faults, record    (--record)
   SIGNOFF PASS ebtrack_revb: 31 passed; not applicable: rebuilt, levels, faults                (--release)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, slow corner unless stated
     - release 1.3 (run 31), base and rev B
     - run 47, base
     - run 47, rev B
   * - worst setup
     - +0.105 and +0.107 ns
     - +0.204 ns, into ``shared_product[189]``
     - +0.105 ns, into ``u_snap_in.ready``
   * - worst hold (shift, fast)
     - +0.006 and +0.007 ns
     - +0.034 ns
     - +0.034 ns
   * - latest core register's insertion
     - 2.637 ns
     - 2.69992 ns
     - 2.700 ns
   * - clock pin slew at typical
     - 147.4 ps
     - 137.6 ps
     - 137.6 ps
   * - power on the workload, typical
     - 38.57 and 38.61 mW
     - 38.46 mW
     - 38.48 mW
   * - logic cells
     - 46,072 and 45,008
     - 45,841
     - 45,934
   * - rev B ECO
     - 0 cells added, removed, moved or resized, 298 nets rerouted
     -
     - 0 cells added, removed, moved or resized, 265 nets rerouted

The base gained setup margin, because the ready decision no longer binds (+0.461 ns from ``snap_valid``), and hold gained 28 ps. The worst hold path is no longer a scan input, as in run 33, whose record gives the reason (the ECO rounds now see the scan inputs at sign-off's slack). The latest register's insertion rose to within 0.08 ps of the 2.7 ns limit. The tree stage pads the registers toward a cap of 2.55 ns, and the ECO rounds' repair adds the rest. This is a pass, but it leaves no margin. The flow's last report and sign-off agreed to the picosecond in both revisions on the ready flops and the worst hold path (``make timing-agreement``).

Not run in run 47: ``make signoff`` as a whole, since it builds the compact derivative too, and the compact's ECO rounds, views and sign-off. Rev B's ``--release`` pass was ``signoff run`` alone into ``build/signoff/ebtrack_revb_release``, after its ``--record`` pass had run the project's own rev B checks on the same checkout. The pin timing and the power breakdown were run by their scripts for the base and rev B only, since their make targets read the compact's views too.
