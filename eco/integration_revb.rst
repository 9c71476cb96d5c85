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

Rev B awaits the channelizer owner's approval of this overlapped handshake, so both revisions are built and signed off, and a chip takes one of them. They have the same cell name, ports, pin shapes and order, outline and clock tree, since sign-off's frozen check holds rev B to the base's database in each of these. The chip's floorplan, supply, pin connections and clock balancing are therefore the same for both, and a chip selects rev B by taking its GDS (``build/revb/final.gds``), netlist and timing views (``make views-revb``) in place of the base's. ``ID`` reads 0xEB01 in both revisions, so software cannot tell them apart over the ring.

Rev B adds eight registers, ``u_snap_in.u_ready.slot_free[0]`` to ``[7]``, one release flag per beat slot. They are clocked from the two ready leaves of the base's tree and follow ``u_snap_in.u_ready.rows_issued[4]`` in scan chain 7, so a test program for rev B must use its own chain lengths:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - scan chain
     - base
     - rev B
   * - 0 to 6, each
     - 785 flops
     - 785 flops
   * - 7
     - 781 flops
     - 789 flops
   * - 8 (``ring_clk``)
     - 74 flops
     - 74 flops

At the snapshot pins only the paths into the ready flops change. At sign-off the worst of them, at the slow corner, has +0.365 ns in the base, from ``snap_valid``, and +0.562 ns in rev B, from ``snap_sos``. ``snap_ready`` comes from the same pin flop in both.
