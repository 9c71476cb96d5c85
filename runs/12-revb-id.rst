Runs 22 and 23: rev B reads its own ID
======================================

In release 1.0 ``ID`` read 0xEB01 in both revisions, so software could not tell over the ring which one a chip carries. ``eco/revb.patch`` now also sets ``ID`` to 0xEB02 in ``ebt_regs``. The base keeps 0xEB01, and its RTL, constraints and flow scripts are those of release 1.0. Run 22 is the new rev B ECO on run 20's routed base, and run 23 is the release 1.1 run.

Netlist proof
-------------

The constant reaches only the read data register that the ring slice picks up, and only bits 0 and 1, since 0xEB01 and 0xEB02 differ there. The first synthesis of the new patch failed the old proof, which allowed only the two ready flops:

.. code-block:: none

   FAIL outside: every port and register input outside the allowed registers is different (94140 AND nodes in the miter)

The proof now allows ``ack_data[0]`` and ``ack_data[1]`` as well, and it also shows that each allowed register really changes, with one more miter per register in which only that register's input is compared. Allowing an unchanged bit (``ack_data[2]``) fails (``make revb-diff-bad``):

.. code-block:: none

   PASS outside: every port and register input outside the allowed registers is equivalent (94059 AND nodes in the miter)
   PASS change: with the allowed registers' inputs compared too, the netlists are different
   PASS reaches ack_data[0]$_DFFE_PP_: its input is different in the two netlists
   PASS reaches ack_data[1]$_DFFE_PP_: its input is different in the two netlists
   PASS reaches snap_ready$_DFF_PN0_: its input is different in the two netlists
   PASS reaches u_snap_in.ready$_DFF_PN0_: its input is different in the two netlists
   FAIL reaches ack_data[2]$_DFFE_PP_: its input is equivalent in the two netlists

The register allow list pattern had been a shell wildcard, in which ``[0]`` is a character class, so only ``*`` is a wildcard now.

Cones
-----

Copying the cones as before gave 157 gates, of which 54 were the two read data bits with every address decode of the register block copied again. With the 8 flags and the two buffers of run 20 that is 167 cells, over the limit of 150. ABC maps the decodes differently in the two netlists (``req_address[1:0]`` is a ``nor2`` in the base and a ``nand2`` in rev B), so the decodes don't match gate by gate. ``scripts/revb_cones.py`` now simulates both netlists on 2,048 random patterns of the ports and cell outputs that they share, with each cell's function from the kit's Liberty, and reuses a base gate whose output has the same value. A candidate is taken only when the two cones agree on every pattern of their common inputs (at most 14). That left 101 gates, 19 of them for ``ID``, and 25 base gates reused. The ready cone now also reuses the base's ``nand2`` on ``snap_valid`` (``_158145_``) in place of a copy.

Run 22 attempts
---------------

The first run stopped in the electrical repair:

.. code-block:: none

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_105491_/B2' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _030816_

Two reused gates (``_103188_`` and ``_152542_``, both ``sg13g2_inv_4``) already drove 8 loads, the kit's fanout limit, and the repair can't buffer a net whose other loads are held. Such a gate now gets a copy for the new loads (``revb_copy_0`` and ``revb_copy_1``). The second run stopped the same way on ``net34001``, the input of one copy, which was full too. A copy's input now moves up its buffer tree to the first net with a free load, here ``lane_col[4]``.

The third run routed, but two rerouted nets broke the antenna rule and the diodes found no free site (``DPL-0036`` on ``ANTENNA_425`` and ``ANTENNA_426``), since fill had been taken out only round the new cells. Fill now gives way round every cell of the rerouted nets before antenna repair (1,898 fill cells). Three diodes went in, and the next routing pass had no violation and no antenna violation. New cells are held within 40 um of the registers they feed, the ready registers for the ready cone and ``ack_data`` at the south end for ``ID``.

.. code-block:: none

   ECO: revb_copy_0 copies _152542_, whose output has its 8 loads
   ECO: revb_copy_1 copies _103188_, whose output has its 8 loads
   ECO: 112 cells from the rev B cones, 25 cells swept
   ECO: 11 new cells placed within 96.8 x 83.8 um at (1108.6, 28.0)
   ECO: 92 new cells placed within 162.1 x 95.1 um at (366.1, 1267.9)
   ECO: 204 nets to route again
   ECO: 1898 fill cells taken out for diodes
   ECO: 116 cells added, 25 removed, 0 resized, 0 moved; fill 136 added or changed, 196 removed

Our count of 116 includes the three diodes, which sign-off's frozen check leaves out. The 25 removed cells are the old next-state cones of the ready flops and of the two read data bits.

Results
-------

Sign-off on run 22, all groups but the decks, bench, coverage, mutants and record, passed every check that ran. Goals stopped only because the bench, which gives ``bench_block_cycles``, was not in the run. The gate-level group (24 of 24) runs the rev B bench, which expects 0xEB02, on the synthesized and the final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (release 1.0)
     - run 22
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 113, 7, 0, 0
     - 113, 25, 0, 0
   * - nets rerouted (sign-off)
     - 176
     - 276
   * - ready decision from ``snap_valid``, own extraction at slow (base +0.266 ns)
     - +0.302 ns
     - +0.866 ns
   * - ready decision from ``snap_sos``, own extraction at slow (base +0.320 ns)
     - +0.679 ns
     - +0.715 ns
   * - setup at slow in ``func`` and ``shift``, sign-off
     - +0.139 ns, +4.125 ns
     - +0.138 ns, +3.812 ns
   * - hold, every mode and corner, sign-off
     - +0.034 ns
     - +0.034 ns
   * - IR drop and power, sign-off
     - 0.071%, 45.0 mW
     - 0.071%, 45.0 mW

The shift setup fell to +3.812 ns on the path from ``req_address[7]`` to ``ack_data[15]``, because ``_152578_``, an address decode that the ID cone reuses, now drives 3 loads where it drove 1 and takes 0.378 ns. The worst setup in ``func`` (+0.138 ns) is the base's path into ``u_product.factor_col[0][14]``.

Run 23: release 1.1
-------------------

Run 23 is ``make signoff`` on a fresh clone of f40efc1 with an empty ``build/``, once with ``SIGNOFF_FLAGS=--record`` and then with ``SIGNOFF_FLAGS=--release``. The base's flow took 59 minutes at 4 threads, and the record pass 2 hours 16 minutes in all. The base's final database came out byte for byte equal to run 20's, and rev B's to run 22's, so every rev B figure above holds for run 23 too. The record pass ended ``SIGNOFF PASS ebtrack: 29 passed`` and ``SIGNOFF PASS ebtrack_revb: 30 passed``, with every own check passing, and wrote ``runs/signoff.csv`` and ``doc/pin_timing_generated.rst``.

Against release 1.0, the recorded figures of the base differ only in power, 44.915 mW against 44.881 mW. The workload run of the bench now reads ``ID`` after its test, and sign-off's activity run counted 26,922 core cycles where it counted 26,874. Rev B's differ in power (45.015 against 44.981 mW), setup (+0.138393 against +0.138623 ns), cell area (1,124,173 against 1,124,269 um2) and synthesized cells (91,407 against 90,143).

The release pass took 29 minutes and ended ``SIGNOFF PASS ebtrack: 30 passed`` and ``SIGNOFF PASS ebtrack_revb: 31 passed``, the frozen check and the record check included, and ``make signoff`` exited 0 with every own check and bad case behaving as the README says. ``runs/23-excerpts.txt`` holds the verdicts and the own checks as printed. On the base RTL the rev B bench still shows the ID mismatch only in its ``ring`` run, since the other eleven stop at their first ready error before their final ID read.
