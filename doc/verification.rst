Verification
============

The top-level testbench (``tb/ebtrack_tb.sv``) drives the device and the reference model (``model/ebtrack_model.sv``) with the same inputs and compares every output in every cycle of its clock, sampled just before each rising edge. The model was written from :doc:`plan` and :doc:`interface` alone, and the bench separately from the same pages, so a shared misreading is the main risk that these runs cannot catch.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - what it drives
   * - ``workload``
     - snapshots back to back for four blocks, satellites plus noise, ring reads of the status, block and level registers during traffic. Prints ``FIGURE block_cycles`` and gives the activity for power
   * - ``gaps``
     - random gaps in ``snap_valid``, discarded beats and early ``snap_sos`` at every beat, ``SOS_ERRORS`` read and cleared
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle after it, both resets at the minimum 120 ns, and a reset in each ring cycle of a ring transfer
   * - ``ring``
     - every register, unmapped addresses, forwarding with hops 1 to 7 and with ``done`` set, back-to-back packets, a packet arriving while the slice holds one
   * - ``fullscale``
     - full-scale elements, covariance at its bound, and the product at its largest value, about 5.93 x 10^6, which stays below the accumulator's saturation
   * - ``threshold``
     - the smallest term that accumulates at k = 4 and k = 7
   * - ``swap``
     - the first entry of a block issued 1 to 8 cycles after the last one, and control writes at block and snapshot boundaries
   * - ``zero``
     - a silent input, and deflation to a zero vector
   * - ``float``
     - noise plus a weak satellite at k = 7 against a floating-point covariance in the bench
   * - ``realign``
     - a tracker reset after beat 2 and a source restart at beat 4
   * - ``crossing``
     - one-sided resets during a ring access

Results
-------

From ``signoff run --only bench,mutants,coverage`` on the commit that adds the timed level reads to the bench (all eleven runs pass):

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - ``bench_block_cycles``
     - 8,448
     - at most 8,448
   * - lines covered
     - 100%
     - 90%
   * - branches covered
     - 97.5%
     - 90%
   * - mutants caught, all modules
     - 28 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 14 of 20

Surviving mutants
~~~~~~~~~~~~~~~~~

These four survive in sign-off's count. Each changes only the activity of an SRAM port, or adds a read whose data no output uses, so none can be seen at a port. We reasoned this out but did not prove it.

- ``ebt_normalize``, the read enable of the scaling pass held high. The square pass then reads the accumulators in a rotated order, and the energy is an exact sum, so it comes out the same.
- ``u_bank_s1_b0.b_wr_en`` without its reset. A write that was launched as the core reset falls still happens at the next edge. It lands in set 1, which the lane overwrites in the second block before anything reads it.
- ``u_bank_s1_b3.a_hit`` with its bank compare inverted. The bank then reads its word for entries 4w to 4w+2 instead of 4w+3. All four entries share word w, and nothing writes it in between, so the old value is still right.
- ``u_bank_s0_b2.b_read_hit`` with the set compare stuck true. This adds product reads on port B of the accumulating set, whose data nothing uses.

Each is now caught by an assertion in the RTL that states a rule of the specification. The bank ports check that port A reads only for lane reads of their own set and bank, that port B writes only for lane writes and reads only for product reads of their own bank, that port B never reads while its set accumulates, and that no port is enabled while the core reset is low. ``ebt_normalize`` checks that every accumulator read feeds a multiplier issue or the projection's write-back two cycles later. The ``resets`` run now resets the core in four cycles in a row during a weight burst, so one of them meets a lane write into each bank of the second set.

We made each of the four mutants by hand in a scratch copy of the RTL and ran the bench. ``workload`` fails on ``acc_read_used``, ``port_a_lane_reads`` and ``port_b_product_reads`` for the first, third and fourth, and ``resets`` fails on ``idle_in_reset`` for the second. The clean RTL passes all runs. Sign-off's mutant check reads the RTL with the assertions removed, so it cannot see these checks, and its count is unchanged.

Gate level and test
-------------------

``signoff run`` simulates the bench on the synthesized netlist and on the final netlist that it writes from the routed database, without cell delays. In the full run on run 17's layout all 22 gate-level items passed, and the workload's activity gave the power figure.

``scripts/scan_flush.py`` writes a netlist from a database, builds it in Verilator with cell models read from the kit's Liberty, and shifts a random pattern through all nine chains at once with ``scan_mode`` and ``scan_en`` high. After as many shifts as the chain has flops, every flop must hold the bit that its place in the stitch stage's chain list predicts, and ``scan_out`` must return the pattern that many shifts late. On run 17's final database all nine chains passed (seven of 785 flops, one of 781 and the ring chain of 74), in 40 s. The same script refuses a netlist in which two flops of chain 0 trade places, and one in which a link of chain 0 is cut. It simulates without delays, so it says nothing about shift timing, which the shift mode's sign-off covers.

``scripts/reset_xcheck.sh`` runs a four-state simulation in Icarus Verilog. Every input starts unknown, both resets are held low for 120 ns, and then each reset is also applied alone in traffic. ``snap_ready``, ``wgt_valid``, ``ring_out_valid`` and every ``scan_out`` must be known in every cycle after release. It passes on the RTL and on the synthesized netlist with the kit's cell models, and it refuses a copy of the RTL in which the ring slice's ``waiting`` flag has lost its reset. The RTL run and the refusal are part of CI. The bench's concurrent assertions are not evaluated by Icarus, and no scan-mode case is run.
