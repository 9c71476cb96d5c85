Integration notes
=================

This page tells the chip team what the tracker expects from its surroundings: the outline, the supply, the clocks, the resets and the test controls, and what the hand-off views contain. Ports and their timing at the pins are in :doc:`interface`, and the floorplan and clocking behind them in :doc:`plan`. Each table and figure names the run it comes from. Run 47 is the release run of both revisions (release 1.4), in which the base carries spare cells and rev B is a metal-only change on it.

Outline and pins
----------------

The die is 2,064.48 x 1,595.16 um (3,293,176 um2) with a core of 2,044.32 x 1,572.48 um. Snapshot pins are on the west edge, weight pins on the east edge, and the ring slice, clocks, resets and scan pins at the south end of the spine. Pins on the west and east edges are on Metal3 at a 2.52 um pitch, and those on the south edge on Metal2 at a 3.84 um pitch. The north edge has no pins.

The tables give the order on each edge as the floorplan places it. ``make pin-tables`` writes them again from a final database, and it stops if an edge differs from the port lists of the floorplan, so the tables and the layout cannot drift apart.

.. include:: pins_generated.rst

Supply
------

The block's supply pins are its vertical TopMetal1 stripes, 6 um wide, 27 for VDD and 27 for VSS, one of each net in every 75.6 um. Below them run horizontal Metal5 stripes, the Metal1 rails, and a Metal5 grid over each SRAM's Metal4 supply straps. The block has no shape on TopMetal2, which is left to the chip grid. The chip's straps there must keep the kit's TM2.bR spacing of 5 um between lines wider than 5 um that run side by side for more than 50 um.

We assume that the chip's TopMetal2 straps run east to west over the block, one VDD and one VSS strap in every 150 um, with the first VDD strap 37.5 um and the first VSS strap 112.5 um above the die's lower edge. The static drop is measured with the block fed only where those straps cross a TopMetal1 stripe of the same net, which gives 297 points on VDD and 270 on VSS. ``scripts/power_sources.tcl`` writes them for sign-off. A coarser chip grid raises the drop inside the block, whose limit is 3% of the supply on each rail.

On the sustained workload at the typical corner (1.20 V, 25 C) the block draws 38.5 mW in the base and 38.5 mW in rev B (run 47: 38.46 and 38.48 mW), against the specification's 40 mW. In the base the clock network takes 8.3 mW of it, the registers 12.1 mW, the logic and its buffers 16.0 mW and the SRAMs 2.1 mW. At that power the base's static drop is 0.055% (0.66 mV) on VSS and 0.048% (0.58 mV) on VDD. The workload is the testbench's run that offers snapshots back to back and sweeps four beams a block, and its activity comes from a simulation without cell delays, so glitch power is not counted. ``make power-breakdown`` splits each revision's figure by class and by unit.

Clocks
------

``clk`` (7.518 ns) enters at the south end of the spine, and ``ring_clk`` (40 ns) has a small tree of its own beside it. The port budgets in :doc:`interface` count from the mean clock arrival at the block's registers, so the chip's clock to the channelizer and the weight memory should be balanced to the ``clk`` pin plus that mean insertion delay. The SRAMs are clocked about 0.8 ns ahead of the registers at the slow corner, so that their inputs meet hold. Below the trunk and its taps, each stage of the local trees is sized to its load (:doc:`plan`, *Clock tree*), so the clock pins see up to 137.6 ps of slew at the typical corner in run 47, against sign-off's limit of 150 ps.

The figures below come from ``make views``, with each corner in a session of its own and the SDC's drivers at the clock pins, as sign-off measures them. The mean arrival is the mean over the registers of the midpoint between early and late arrival, which is what the SDC's port budgets use. Insertion is the late arrival of the rising edge at each register, derates included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, run 47
     - slow
     - typ
     - fast
   * - ``clk`` mean arrival
     - 2.315 ns
     - 1.460 ns
     - 0.976 ns
   * - ``clk`` insertion, 6,326 registers
     - 2.090 to 2.700 ns
     - 1.326 to 1.699 ns
     - 0.887 to 1.148 ns
   * - ``clk`` at the 17 SRAM clock pins
     - 1.395 to 1.597 ns
     - 0.890 to 1.051 ns
     - 0.609 to 0.737 ns
   * - ``ring_clk`` mean arrival
     - 0.379 ns
     - 0.235 ns
     - 0.155 ns
   * - ``ring_clk`` insertion, 79 registers
     - 0.365 to 0.417 ns
     - 0.228 to 0.260 ns
     - 0.152 to 0.171 ns

Resets and test controls
------------------------

``rst_n`` asserts the core's reset at once, and ``ring_rst_n`` the ring slice's at the second rising edge of ``ring_clk`` at which it is low, except for ``ring_out_valid``, which drops at once. Both are released through a synchronizer in their own clock domain. Each must be held low for at least 120 ns, and ``ring_rst_n`` for at least three rising edges of ``ring_clk``. ``ring_clk`` may stop while no ring access is in flight. The ring master must send the data word of every write with ``ring_in_valid`` high, and must take an answer whose data word comes with ``ring_out_valid`` low as lost, since a reset of a slice on the way cut it (:doc:`interface`, *Ring accesses during a reset*). ``scan_mode`` and ``scan_en`` are low in functional operation. In test mode the clock gates are open, the reset synchronizers are bypassed and the SRAM enables are held low. The nine scan chains shift at up to 25 MHz, eight on ``clk`` and one on ``ring_clk``, and each ``scan_out`` stays low while ``scan_mode`` is low.

Hand-off views
--------------

``make views`` writes the views of the base into ``build/ebtrack/views``, and ``make views-revb`` those of rev B into ``build/revb/views``. Each view is rebuilt only when its database or one of the scripts and constraints behind it changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``ebtrack.gds``
     - the layout, with the cell and SRAM layouts merged in
   * - ``ebtrack.lef``
     - the abstract, with the pins above and the supply stripes on TopMetal1
   * - ``ebtrack.v``
     - the netlist, without the fill cells and with the antenna diodes, whose pins the SPEF names
   * - ``ebtrack_slow.lib``, ``ebtrack_typ.lib``, ``ebtrack_fast.lib``
     - timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C (the SRAMs at -55 C, the only fast view the kit gives them)
   * - ``ebtrack_slow.spef``, ``ebtrack_typ.spef``, ``ebtrack_fast.spef``
     - the one extraction of the final layout, with the corner's capacitance factor (1.12, 1.0 and 0.88) in its ``*C_UNIT`` line, as sign-off times it
   * - ``ebtrack_func.sdc``, ``ebtrack_shift.sdc``
     - the constraints of both modes, written on the layout

Each model is written in an OpenROAD session that loads only its own corner. With two corners loaded, the fast model of run 17 came out with the slow corner's clock-to-output (3.464 ns for 1.428 ns on ``wgt_data[0]``), which would hide hold misses at the chip level. The views script therefore checks that every clock-to-output value falls from slow to typ to fast by at least 10%, and it stops otherwise. The check's figures for both revisions are in the generated tables under *Timing at the pins*.

The models are written without the SDC's driving cells, so every arc starts from an ideal edge at the block's pins, and the chip's own drivers add to them. They keep the SDC's 5% early and late derates, so a chip flow that derates the block's arcs again counts them twice.

The committed SDC sources sign-off's clock arrival procedures, which pick a reference register near the mean clock arrival. The SDC views are that SDC as read on the layout at all three corners and written out again, so they name the reference register and read without those procedures. ``make pin-timing`` reads each revision's views into OpenSTA alone with the kit's Liberty, one corner and mode a session: the netlist with the slow SPEF and the functional SDC for the worst setup path, and with the fast SPEF and each mode's SDC for the worst hold path. A session stops on any warning while reading and on any driver with a net that the SPEF leaves unannotated. Its worst slacks are in the generated tables under *Timing at the pins*. In run 25 they equal sign-off's recorded setup slack and functional hold slack of both revisions to the picosecond. The hold slack in shift mode at the fast corner reads +0.018 ns in the base and +0.019 ns in rev B, against +0.017 ns at sign-off in both, so the views are up to 2 ps optimistic there.

Timing at the pins
~~~~~~~~~~~~~~~~~~

``make pin-timing`` writes the tables below from both revisions' Liberty views, together with the views' arc check and the OpenSTA figures, and ``make signoff`` runs it once both revisions' views are built. It stops on a missing view, a port without its arc and a table it cannot read, so the tables cannot drift from the views whose digests they list.

.. include:: pin_timing_generated.rst

Accumulator loop
~~~~~~~~~~~~~~~~

The accumulator loop (the registered one-hot select, the AND-OR read, the 24-bit add, the saturation and the write-back into ``u_acc.entry_value``) must close in one cycle with no added register. ``make loop-report`` reports it from a final database with one corner a session, and ``LOOP_BUILD=build/revb`` points it at rev B. In run 47 the worst setup path into the entries runs from ``add_select[13]`` into ``u_acc.entry_value[1004]`` with +0.256 ns at the slow corner in both revisions, and the path from an entry round the loop back into the entries has +0.525 ns in the base and +0.524 ns in rev B. At the fast corner the worst hold slack into the entries is +0.388 ns, at ``u_acc.entry_value[407]``, and the worst hold path round the loop has +0.458 ns, in both revisions. The block's worst setup path is elsewhere (+0.204 ns in the base, into ``shared_product[189]``, and +0.105 ns in rev B, from ``u_snap_in.expected_beat[1]`` into the ready flop ``u_snap_in.ready``).

Revisions
---------

Two revisions ship, the base and rev B, which is made by an ECO on the routed base. Both keep the cell name ``ebtrack``, so a chip reads the views of one of them only. ``ID`` reads 0xEB01 in the base and 0xEB02 in rev B, and software reads ``ID`` over the ring to tell which revision a chip carries. The rev B section gives that revision's own facts. The figures below are from run 47.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, run 47
     - base
     - rev B
   * - ``clk`` mean arrival, slow
     - 2.315 ns
     - 2.315 ns
   * - ``clk`` insertion, slow, 6,326 registers
     - 2.090 to 2.700 ns
     - 2.090 to 2.700 ns
   * - loop setup slack into the entries, slow
     - +0.256 ns
     - +0.256 ns
   * - loop hold slack into the entries, fast
     - +0.388 ns
     - +0.388 ns
   * - power on the workload, typical
     - 38.46 mW
     - 38.48 mW
   * - slot b of the next snapshot may be written from lane entry
     - 527 for every slot
     - 121, 227, 317, 391, 449, 491, 517, 527 (the *Ready* table in :doc:`interface`)
   * - how a chip selects it
     - the views in ``build/ebtrack/views``
     - the views in ``build/revb/views``

Rev B
~~~~~

Rev B lets the channelizer start the next snapshot while the covariance lane is still working on the current one. The lane reads elements 4b to 4b+3 for the last time in row 4b+3, so rev B lets go of beat slot b at the last entry of that row, where the base waits for entry 527, the last entry of the snapshot. Everything else at the snapshot port is as in the base: the handshake, the expected beat and the early-start rules, ``snap_ready`` low in reset and in core cycle 0, and the lane's one entry a cycle.

With ``snap_valid`` held high, the beats of snapshot L+1 are taken in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - beat of L+1
     - base, taken in the cycle in which the lane issues entry
     - rev B, taken in the cycle in which the lane issues entry
   * - 0
     - 527 of L
     - 121 of L
   * - 1
     - 527 of L, one cycle later
     - 227 of L
   * - 2
     - 527 of L, two cycles later
     - 317 of L
   * - 3
     - 527 of L, three cycles later
     - 391 of L
   * - 4
     - 527 of L, four cycles later
     - 449 of L
   * - 5
     - 527 of L, five cycles later
     - 491 of L
   * - 6
     - 527 of L, six cycles later
     - 517 of L
   * - 7
     - 527 of L, seven cycles later
     - 527 of L

In both revisions the lane issues entry 0 of L+1 in the cycle after entry 527 of L, so a snapshot still takes 528 cycles and a block of 16 snapshots 8,448 cycles. Rev B does not raise the throughput. It changes when the channelizer may hand a beat over. In the base, ``snap_ready`` stays low from beat 7 of a snapshot until the lane reaches entry 527, and the channelizer must hold the whole next snapshot until then. In rev B it rises for each beat as soon as that beat's slot is let go, 406 cycles earlier for beat 0, so the channelizer can pass most of a snapshot on as its corner turn produces it. A channelizer that offers beat b of L+1 before slot b is let go sees ``snap_ready`` low and keeps the beat, as in the base.

Rev B awaits the channelizer owner's approval of this overlapped handshake, so both revisions are built and signed off, and a chip takes one of them. They have the same cell name, ports, pin shapes and order, outline and clock tree, since sign-off's frozen check holds rev B to the base's database in each of these. The chip's floorplan, supply, pin connections and clock balancing are therefore the same for both, and a chip selects rev B by taking its GDS (``build/revb/final.gds``), netlist and timing views (``make views-revb``) in place of the base's. Over the ring, software tells them apart by ``ID`` alone.

Rev B is a metal-only change on the base's routed database. The base carries spare cells (:doc:`plan`, *Spare cells*), and rev B takes its 124 gates and its eight release flags, ``u_snap_in.u_ready.slot_free[0]`` to ``[7]`` in its RTL, from them. It takes one more ``nor2_1`` of the ready cluster, ``spare_ready_nor2_1_144``, for a copy of the base's ``_151740_``, which is placed at about (461, 518) um. The copy computes the same function of the same signals and, in place of the base's gate, drives the xnor ``_157246_`` near the ready registers that gives ``u_snap_in.lane_parity`` its next value. No cell is added, removed, moved or resized, and the filler cells are the base's. Only wires and vias from Metal1 to Metal5 change, so a rev B respin changes only the masks of those layers, as sign-off's frozen check holds every cell and the TopVia1, TopMetal1, TopVia2 and TopMetal2 layers to the base. In run 47 the two GDS files differ on the drawn shapes of Metal1 to Metal5 and Via1 to Via4 only (``make revb-mask-diff``), so a respin of rev B changes those nine masks and keeps every other.

The spares of run 47's base, with what rev B takes of them:

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - group and place
     - masters and counts
     - cells
     - rev B takes
   * - ready cluster, about (497, 1099) um, within 39 um of the seven ready registers of ``u_snap_in``
     - ``inv_1`` 32, ``nand2_1`` 48, ``nor2_1`` 28, ``a21oi_1`` 26, ``o21ai_1`` 20, ``mux2_1`` 4, ``xor2_1`` 6, ``buf_2`` 8, ``dlygate4sd3_1`` 8, ``sdfrbpq_1`` 12
     - 192
     - 89 gates, one of them the copy of ``_151740_``, and 8 flops
   * - register block cluster, about (1043, 70) um, by ``ack_data[0]`` and ``ack_data[1]``
     - ``inv_1`` 6, ``nand2_1`` 28, ``nor2_1`` 6, ``a21oi_1`` 12, ``o21ai_1`` 4, ``mux2_1`` 2, ``xor2_1`` 2, ``buf_2`` 4, ``dlygate4sd3_1`` 4, ``sdfrbpq_1`` 2
     - 70
     - 29 gates
   * - grid of 72 nodes at a 170 um pitch, 20 um clear of every SRAM halo
     - at each node ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1`` and ``o21ai_1``, and either ``sdfrbpq_1`` and ``buf_2`` or ``mux2_1`` and ``dlygate4sd3_1`` (36 nodes each)
     - 504
     - 7 gates

All masters are of the ``sg13g2_`` library. The 766 spares take 9,584 um2 and their 247 tie cells 1,793 um2. The gates' inputs are tied low and their outputs are open. The spare flops have their data inputs tied low, are clocked from leaves of the tree and are stitched into the scan chains. Those of the ready cluster take the ready registers' reset, so that the release flags need no new reset branch, and the others have their resets tied high. A later fix takes spares that rev B leaves free. A ``nand2_1`` used as an inverter needs a tie-high, which only the nodes with a spare flop have, so a ``nor2_1`` with one input left tied low serves better there. Trial fixes on the grid (``make trial-fix``) showed that a detour to a node costs about 0.8 ps per um where a buffer drives the net, and up to 2 ps per um behind a strength-1 cell, so a fix on a path with less than about 0.8 ns of slack behind such a cell should take a spare buffer at the driver or a nearer cluster.

The release flags are spare flops of the ready cluster, which the base's ready leaves already clock and whose places in the scan chains the base already has. In run 47 they are these (``build/revb/spare_assignment.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rev B register
     - layout instance
   * - ``u_snap_in.u_ready.slot_free[0]``
     - ``spare_ready_sdfrbpq_1_73``
   * - ``slot_free[1]``
     - ``spare_ready_sdfrbpq_1_57``
   * - ``slot_free[2]``
     - ``spare_ready_sdfrbpq_1_97``
   * - ``slot_free[3]``
     - ``spare_ready_sdfrbpq_1_85``
   * - ``slot_free[4]``
     - ``spare_ready_sdfrbpq_1_19``
   * - ``slot_free[5]``
     - ``spare_ready_sdfrbpq_1_29``
   * - ``slot_free[6]``
     - ``spare_ready_sdfrbpq_1_39``
   * - ``slot_free[7]``
     - ``spare_ready_sdfrbpq_1_65``

The scan chains are the same in both revisions, spare flops included, so one test program serves both. In run 47 they are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - scan chain
     - base
     - rev B
   * - 0 to 6, each
     - 791 flops
     - 791 flops
   * - 7
     - 789 flops
     - 789 flops
   * - 8 (``ring_clk``)
     - 79 flops
     - 79 flops

At the snapshot pins only the paths into the ready flops change. At the slow corner the ready decision in run 47 has +0.461 ns from ``snap_valid`` in the base and +0.861 ns in rev B, and +0.605 ns and +0.746 ns from ``snap_sos``. They come from the flow's last timing report, whose setup slacks into both ready flops equal sign-off's in both revisions. In release 1.2 (run 25) the hand-off views read in OpenSTA gave +0.487 and +1.038 ns, and +0.550 and +0.846 ns. ``snap_ready`` comes from the same pin flop in both.

Compact derivative
------------------

``ebtrack_compact`` is the base's netlist in a smaller outline, built by the same flow (``make CONFIG=ebtrack_compact``) into ``build/compact/``. It has the base's ports, pin order on each edge, pin layers and pitches, clocks, modes, constraints and cell name, so a chip takes it in place of the base and nowhere beside it. It is not signed off yet, and the figures below are the floorplan's and the plan's, as the run records give them (*Runs 32 to 44*), until its release run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base
     - compact derivative
   * - die
     - 2,064.48 x 1,595.16 um, 3,293,176 um2
     - 1,813.92 x 1,402.38 um, 2,543,805 um2
   * - core
     - 2,044.32 x 1,572.48 um
     - 1,793.76 x 1,379.70 um
   * - starting utilization (cells at scan size and macros over the core)
     - 50.0%
     - 64.9%
   * - west pins (83, Metal3, 2.52 um), centred on band N
     - y = 1,091.6 to 1,298.2 um
     - y = 946.3 to 1,152.9 um
   * - east pins (32, Metal3, 2.52 um), centred on band S
     - y = 360.4 to 438.5 um
     - y = 311.2 to 389.3 um
   * - south pins (58, Metal2, 3.84 um), centred on the spine
     - x = 922.6 to 1,141.4 um
     - x = 797.3 to 1,016.2 um
   * - TopMetal1 supply stripes
     - 27 VDD and 27 VSS
     - 23 VDD and 24 VSS
   * - feed points at the assumed chip straps (150 um, 37.5 and 112.5 um up)
     - 297 VDD and 270 VSS
     - 230 VDD and 216 VSS (``signoff/ebtrack_compact.power.toml``)

The SRAMs keep the base's four rows of two banks with the same orientations, each bank flush with the west or east core edge. The banks of a row stand 387.73 um apart, so the spine's rows are 347.73 um wide. The basis RAM (416.64 um wide) does not fit between the north banks, so it stands centred below the north row, at (698.40, 1,111.32) um, one halo under the banks' inner ends, with its pins down. The pocket above it, between the north banks, has no rows and holds no cells. The pins are placed at the same pitch and in the same order as the base's, each group centred on its band or on the spine, so every pin moves with its band but keeps its neighbours.

The clock enters at the same pin, and the tree has the base's trunk, branches and seven stages over shorter wires. The plan estimates 2.0 to 2.55 ns of insertion at the slow corner against 2.7 ns, and run 32's tree stage measured 2.199 to 2.560 ns, mean 2.420 ns, before routing. The plan expects 37.2 to 39.2 mW on the workload against 40 mW and a static drop of about 0.72 mV (0.06%) with the feed points above. The derivative carries the base's spare mix in its two clusters and a grid at a 120 um pitch, 941 spares on 97 nodes, and the ready cluster stands east of the ready registers rather than around them. Its scan chains have the same ports, with eight core chains of at most 793 flops and the ring chain of 74.
