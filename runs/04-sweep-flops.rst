Run 5: fewer sweep flops and local multiplier operands
======================================================

Run 5 takes the RTL of commit 51afde2 through the unchanged flow (e75289e). The RTL loses 133 core flops in the sweep units, so that eight scan chains of 800 hold the core, and the product engine gets a transport register for the frozen set's bank data, so that the multiplier operand registers can sit beside the multipliers.

RTL changes
-----------

The accumulator file takes its read and write ports as a 5-bit index and an enable and decodes them beside the entry clock gates. This replaces two 32-bit one-hot select registers in the normalize unit and saves 52 flops. The one-hot add select of the scatter loop stays as it was.

The square root shifts the finished root to 27 bits in place, the reciprocal reuses the root's remainder register, and the level leaves the normalize unit without an output register of its own. This saves 72 flops. The combine stage gains a registered first-element flag, which takes a compare out of the paths into the dot product and energy adders.

In run 4 the operand registers ``factor_a`` were also the far end of the bank transport. Set 0's bank words come from the north band and set 1's from the south band, and placement pulled some ``factor_a`` flops up to 760 um away from the multiplier they feed. A 32-bit transport register now takes the bank word in the spine, and ``factor_a`` loads from it one cycle later. The slot walk runs four cycles behind the bank reads, so the column, bank and diagonal tags no longer need delay lines, and the change saves 10 flops net. The accumulator adds now end in cycle 537 of the 544-cycle product phase, one cycle later than before. No output changes in any cycle.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - flops on ``clk``
     - 6,409
     - 6,276
   * - longest core scan chain
     - 802
     - 785
   * - logic cells (no buffers, ties)
     - 45,564
     - 46,077
   * - WNS (ns)
     - -0.343
     - 0.000 (worst slack +0.022)
   * - TNS (ns)
     - -3.0
     - 0.0
   * - multipliers, worst path (ns)
     - -0.343
     - +0.033
   * - scatter accumulate loop (ns)
     - +0.298
     - +0.608
   * - snapshot capture, ``snap_valid`` to the ready flops (ns)
     - +0.367
     - +0.224
   * - ``snap_ready`` out (ns)
     - +1.460
     - +1.415
   * - SRAM read capture (ns)
     - +1.154
     - +0.768
   * - north-west bank to spine (ns)
     - +4.077
     - +4.569
   * - north-east bank to spine (ns)
     - +3.123
     - +2.885
   * - weight outputs (ns)
     - +2.622
     - +2.814
   * - design area (um2)
     - 1,718,366
     - 1,718,566

.. code-block:: none

   tns max 0.000
   wns max 0.000
   worst slack max 0.022
   Startpoint: u_norm.exponent[0]$_DFFE_PP_
   Endpoint: u_norm.g_vector[17].value[23]$_DFF_P_
                                     0.022   slack (MET)

Setup meets at placement. The worst path is the scale pass from the exponent into the vector registers, which had +0.028 ns in run 4. No ``factor_a`` flop now drives a cell farther than 842 um away, counted through repair buffers, against 1,334 um in run 4. The port budgets still meet, and the changes among them come from placement, since the front end and the bank ports are the same RTL as in run 4.

The floorplan check finds seven core chains of 785 flops and one of 781, with 74 flops in the ring chain, so the chain length is no longer listed in ``signoff/pending``.

Trials that were dropped
------------------------

Two trials on uncommitted RTL removed the normalize unit's join register instead (``product0`` to ``product3``, 188 flops), and added the four half products straight into the combine. With one carry-save tree for all operations, the operation select reached the tree inputs through 1.5 ns of buffering, and the run ended at -0.027 ns (TNS -0.034 ns) on the combine. With one tree per operation class and the select at the register, the netlist grew from 92,743 to 98,013 cells, and the run ended at -0.128 ns on a multiplier path and -0.066 ns on an SRAM read capture. We kept the join register and took the flops from the square root instead.
