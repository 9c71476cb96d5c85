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

These four survived. Each changes only the activity of an SRAM port or a read whose data no output uses, as far as we can see, but none has been proved equivalent. The ``level_write`` mutant that survived earlier is now caught by timed reads of ``LEVELk`` in the workload run.

- ``ebt_normalize``, the read enable of the scaling pass held high. It only adds accumulator reads that nothing uses, as far as we can see.
- ``u_bank_s1_b0.b_wr_en`` without its reset. It can only give one write in the first cycle after reset, into a set whose contents the first block overwrites before reading.
- ``u_bank_s1_b3.a_hit`` with its bank compare inverted.
- ``u_bank_s0_b2.b_read_hit`` with the set compare stuck true. It adds product reads on port B of the accumulating set, whose data nothing uses.

Not yet run: gate-level simulation, the scan shift simulation through every chain, and the four-state reset simulation in Icarus.
