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
     - each reset alone in mid-traffic with an access in the first cycle after it, four core resets in a row during a weight burst, both resets at the minimum 120 ns, a reset in each ring cycle of a ring transfer, a header in the last cycle of a ring reset whose data word must not be taken as a header, a read in the last ring cycle of the crossing's reset and one in its first cycle out of it, and a write whose header arrives as a 120 ns core reset falls, at 45 phases of the fall
   * - ``ring``
     - every register, unmapped addresses, forwarding with hops 1 to 7 and with ``done`` set, back-to-back packets, a packet arriving while the slice holds one, and packets cut upstream (writes and answers with ``ring_in_valid`` low on the data word, for this slice and for others, and reads with it low)
   * - ``fullscale``
     - full-scale elements, covariance at its bound, and the product at its largest value, about 5.93 x 10^6, which stays below the accumulator's saturation
   * - ``threshold``
     - the smallest term that accumulates at k = 4 and k = 7
   * - ``swap``
     - the first entry of a block issued 1 to 8 cycles after the last one, each offset checked against the bench's shadow of the lane, and control writes at block and snapshot boundaries
   * - ``zero``
     - a silent input, and deflation to a zero vector
   * - ``float``
     - noise plus a weak satellite at k = 7 against a floating-point covariance in the bench
   * - ``realign``
     - a tracker reset after beat 2 and a source restart at beat 4
   * - ``crossing``
     - one-sided resets during a ring access, and a packet for the next slice cut by a ring reset of the block at 21 phases over the packet, its two words then fed back into the block as the next slice, which must write and answer it only if it went out whole
   * - ``deadband``
     - a block of input on two elements, then zero input until the entries stop in the dead band, at the reset value k = 4 and at k = 7

Besides the comparison with the model, the bench keeps a shadow of the interface rules, from which it predicts ``snap_ready``, the weight schedule and the register values on its own. Every run also prints how many beats were taken before the lane issued entry 527 of the previous snapshot. The base allows none, and rev B depends on them (see *Rev B runs*).

The twelve runs take 6 to 10 s together in sign-off's Verilator build, against the limit of 40 s.

Port checks at the SRAMs
------------------------

The covariance banks are simulated with ``tb/ebt_sram_2p_model.sv`` in place of the kit's model. It instantiates the kit's own behavioural array, so reads and writes behave as before, and it checks the port rules of the plan's *Memories* section at the macro's pins. The sign-off configuration names it in a ``[[macro]]`` entry, so the bench, the gate-level runs and the mutant runs all use it, whether or not the RTL assertions are read. A broken rule raises ``$error``, which stops the run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule at the pins
     - reason in the plan
   * - no port is enabled at a clock edge while ``rst_n`` is low
     - a core reset keeps the SRAM contents
   * - port A only reads
     - port A belongs to the lane's reads
   * - port B never gets a write and a read in one cycle
     - each port has one owner at a time, and the macro has no conflict handling (DR1)
   * - each port works at most once in any four cycles
     - entry n lives in bank n mod 4, and the lane and the product engine each take one entry a cycle, in order
   * - no word above 131
     - each bank uses 132 of its 256 words
   * - port A never reads the word that port B writes in the same cycle
     - the lane's reads and writes never meet on one address
   * - the BIST enables stay low
     - the BIST inputs are tied off

The four-cycle rule is the one that sees a stray read. A product read on the accumulating set lands among the lane's writes, and a lane read in the wrong bank lands next to that bank's own reads, both closer than four cycles.

The macro has no reset pin, so the bench publishes the level it drives on ``rst_n`` in a package (``ebt_tb_reset``) that the model reads. That is all the model takes from outside its pins, and the bench itself reads nothing inside ``dut``. The model judges nothing until the first reset of a run has ended, because gate-level and mutant runs start from random or all-ones flops. Where the internal reset starts low it never falls, and a simulator then applies it to each flop only at that flop's next clock edge.

Dead band
---------

The plan's *Covariance update* says that a zero input takes an entry into the dead band -2^(k-1)+1 .. 2^(k-1) and leaves it there. Within 2^k of the band the update moves an entry by exactly one per snapshot, so an entry that decays from above stops on 2^(k-1) and one that decays from below stops on -2^(k-1)+1. The ``deadband`` run checks both edges at two values of k.

The covariance is not visible at the ports, so we read it back through the level registers. With elements 0 and 1 at +c and -c and the others silent, R(0,0) = R(1,1) = r, R(0,1) = -s, and every other entry is 0. Beam 0 then has the eigenvalue r + s and beam 1 the eigenvalue r - s, and ``LEVEL0`` and ``LEVEL1`` give r and s to within 0.02. For example, ``LEVEL0`` = 0x4F00 and ``LEVEL1`` = 0x3020 give 15.02 and 0.98, so r = 8.01 and s = 6.99.

.. list-table::
   :header-rows: 1

   * - k
     - input
     - entries after it
     - zero snapshots to the band
     - band
     - entries read back
   * - 4, reset value
     - 16 snapshots at c = 64
     - +82, -81
     - 35
     - -7 .. 8
     - +8.01, -6.99
   * - 7
     - 16 snapshots at c = 56 and k = 0
     - +98, -98
     - 35
     - -63 .. 64
     - +64.01, -62.99

The run checks that the entries lie more than 1.5 outside the band after the input, that they lie within 0.25 of the band's edges, and that ``LEVEL0`` and ``LEVEL1`` stay the same over one more block of zero input. The edges are read one block after the entries settle, because beam 1 needs one sweep on the settled matrix before its basis lies on the second eigenvector. At k = 7 a block at k = 0 sets the entries at once, so the run stays within 12 blocks and about 2 s.

We tried the run on a scratch copy of the RTL and the model in which the update truncates, R + floor((P - 32R) / 2^(k+5)). The two still agree, and ``deadband`` fails at sweep 5, where the positive entries have fallen to 0 and the negative ones stay at -15, outside the band.

Rev B runs
----------

Rev B changes only when ``snap_ready`` rises (*Ready* in :doc:`interface`). The model and the bench both take ``+rev=b``, and the bench's shadow then predicts ``snap_ready`` from the rev B release entries, so every run with snapshot traffic checks the rev B rule in every cycle, against the model and against the shadow. A run with ``+rev=b`` also fails if it took no beat ahead of entry 527, so it cannot pass without reaching the rule. For rev B the design file lists the same twelve runs with ``+rev=b`` added:

.. code-block:: none

   +test=workload +rev=b      +test=swap +rev=b
   +test=gaps +rev=b          +test=zero +rev=b
   +test=resets +rev=b        +test=float +rev=b
   +test=ring +rev=b          +test=realign +rev=b
   +test=fullscale +rev=b     +test=crossing +rev=b
   +test=threshold +rev=b     +test=deadband +rev=b

The ones that matter most there are these:

- ``workload`` must still print ``FIGURE block_cycles 8448``,
- ``realign`` and ``gaps`` realign after resets and early starts while beats arrive ahead of the lane,
- ``resets`` takes the first beat after each core reset in core cycle 1,
- ``swap`` starts blocks 1 to 8 cycles after the last entry, with the SRAM model checking DR1's rule on every bank.

``ID`` also tells the revisions apart, reading 0xEB01 in the base and 0xEB02 in rev B. The model returns the value of the revision that ``+rev=b`` selects, and the bench's shadow predicts the same value for every read of address 0x00, so each ID read is checked against both. ``ring`` reads ID after reset, after writes to the read-only registers and while a second packet arrives. Every run also reads ID once its test is done, so each of the twelve rev B runs checks 0xEB02 at least once. That read comes last to leave the timing of the tests unchanged.

On the base RTL all twelve runs pass without ``+rev=b``, and all twelve fail with it. ``ring`` sends no snapshots and fails on ID, which reads 0xEB01 where 0xEB02 is expected. The other eleven fail on ``snap_ready`` at lane entry 121 of their first snapshot, where rev B lets beat 0 of the next snapshot in. A run ends 2 us after its first error, so these eleven never reach their ID read. ``make revb-bench-base`` runs this case and fails unless the run logs show both mismatches, the ID read (``ID ... data eb01, expected eb02``) and the ready rule (``snap_ready against the interface rules ... expected 1 seen 0``).

Before the rev B RTL was written, we also ran the bench on ``tests/cases/ebtrack_model_dut.sv``, an ``ebtrack`` made from the model that follows ``+rev=b`` as well. This tests only the bench's own rules against the model, and no RTL. All twelve runs pass on it with and without ``+rev=b``, ``workload`` prints 8,448, and the rev B runs other than ``ring`` take between 153 (``realign``) and 1,323 (``deadband``) beats ahead of entry 527. It builds and runs with

.. code-block:: none

   verilator --binary --timing --top-module ebtrack_tb -Wno-fatal -Wno-lint -Wno-style --Mdir build/model_dut \
     tests/cases/ebtrack_model_dut.sv model/ebtrack_model.sv tb/ebtrack_tb.sv
   build/model_dut/Vebtrack_tb +test=swap +rev=b

Results
-------

From ``signoff run --only`` with the groups named below, on the bench of commit a63baa5 (bench, commit a63baa5):

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - figure
     - result
     - bar
   * - bench runs (``bench``)
     - 12 of 12 pass
     - all pass
   * - ``bench_block_cycles``
     - 8,448
     - at most 8,448
   * - lines covered (``coverage``)
     - 100%, 609 of 609
     - 90%
   * - branches covered
     - 97.5%, 238 of 244
     - 90%
   * - mutants caught, all modules (``mutants``)
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20, with 2 set aside by sign-off's rule
     - 14 of 20
   * - gate-level runs on run 17's synthesized and final netlists (``gatesim``)
     - 24 of 24, each from three random starts and from all ones
     - all pass

Run 20's sign-off, and runs 23 and 25 with the ID checks, gave the same on the base and on rev B, whose configuration runs the twelve runs with ``+rev=b`` on the patched RTL: 12 of 12 runs, 100% of lines, 97.5% of branches in the base and 97.6% in rev B, 29 of 30 and 20 of 20 mutants caught, and 24 of 24 gate-level runs on each revision's synthesized and final netlists.

ID in both revisions
~~~~~~~~~~~~~~~~~~~~

With the ID checks in the model and the bench (commit d0bcbe3) and the revised ``revb-bench-base``, both revisions gave the following. Sign-off ran with ``--only`` and the groups named, and rev B on the patched RTL from ``make revb-rtl``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - base
     - rev B
   * - ``signoff run --only lock,design,bench``
     - 12 of 12 runs, ``bench_block_cycles`` 8,448, 5.8 s of simulation
     - 12 of 12 runs with ``+rev=b``, 8,448, 6.8 s
   * - ``signoff run --only mutants``
     - 29 of 30, and 20 of 20 in control logic with 2 set aside
     - 29 of 30, and 20 of 20 with 2 set aside
   * - ``make revb-bench``
     -
     - 12 of 12 runs pass
   * - ``make revb-bench-base``
     - 0 of 12 runs pass, ``ring`` on ID and the other eleven on the ready rule, so the target passes
     -
   * - four-state reset simulation of the RTL (``make check-xstate``, ``make revb-check-xstate-rtl``)
     - XCHECK PASS
     - XCHECK PASS

The survivor is the ``ebt_normalize`` read enable in both revisions (see below). We also gave the checks two bad inputs in scratch copies. With the rev B RTL but ID left at 0xEB01, all twelve rev B runs fail on ID, eleven of them at the read after their test and ``ring`` at its first read, and ``revb-bench-base`` refuses that RTL as the base because no run fails on the ready rule. With the model and bench of commit 6d2af33, which expect 0xEB01 in both revisions, ``ring`` passes on the base RTL and ``revb-bench-base`` refuses the result because no run fails on ID.

In runs 23 and 25, sign-off's gate-level group ran the twelve ``+rev=b`` runs, each of which reads ID as 0xEB02, on rev B's synthesized and final netlists (24 of 24), and ``make revb-bench-base`` again saw ``ring`` fail on ID and the other eleven on the ready rule.

The four-state reset simulation sends an ID read only as ring traffic and checks no data word, so it expects no ID value and needs no revision.

Surviving mutants
-----------------

Sign-off's mutant run reads the RTL without its assertions, so the assertions added at commit 2504eac could not count there, and four mutants survived. The SRAM model now catches three of them at the macro's pins:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - mutant
     - failing rule
     - first run that fails
   * - ``u_bank_s1_b0.b_wr_en`` never reset, so a write launched as the core reset falls still happens
     - port access in core reset
     - ``resets``
   * - ``u_bank_s1_b3.a_hit`` with the bank compare inverted, so port A reads its word for entries 4w to 4w+2
     - port A reads word 0 one cycle after its last access
     - ``realign``
   * - ``u_bank_s0_b2.b_read_hit`` with ``prod_rd_en && acc_set != SET`` stuck at 1, so port B reads whenever the product's entry falls in bank 2
     - port B accesses word 132
     - ``realign``

One survives, and we leave it as a survivor:

- ``ebt_normalize``, the read enable of the scaling pass held high (``rtl/ebt_normalize.sv`` line 81). The accumulator file is flops inside the core. The extra reads change only which accumulator its read port shows in cycles where no pass takes the word, and the square pass then sums the same exact energy in a rotated order. No port and no SRAM pin shows the difference, so the bench could see it only by reaching inside ``dut``. The RTL assertion ``acc_read_used`` in ``ebt_normalize`` catches it in every simulation that reads assertions.

Before the sign-off run we made the four mutants by hand in a scratch copy of the RTL with every assertion removed, and ran the eleven runs of the time. The ``b_wr_en`` mutant failed ``resets`` on the reset rule, the ``a_hit`` mutant failed nine runs on port A's four-cycle rule, a ``b_read_hit`` mutant that kept the product's enable failed five runs on port B's four-cycle rule, and the ``ebt_normalize`` mutant passed all eleven. The clean RTL passes all twelve runs with the model from zeros, from all ones and from five of six random starts in our own Verilator builds. The sixth random start fails on ``snap_ready``, because the internal reset starts low there and never falls, and the lane's counters, whose clock is gated off during the reset, keep their random values (entry 37 in row 19 after 10 ns). That is an artefact of simulating an asynchronous reset from random flops at time zero, and sign-off's RTL runs start from zeros.

The RTL assertions stay in place, and the RTL bench still checks them.

Gate level and test
-------------------

``signoff run`` simulates the bench on the synthesized netlist and on the final netlist that it writes from the routed database, without cell delays, and with the SRAM model in place of the kit's. In the full run on run 17's layout all 22 gate-level items passed, and the workload's activity gave the power figure. With the SRAM model and the ``deadband`` run, the gate-level runs on the same two netlists pass all 24 items (see *Results*).

``scripts/scan_flush.py`` writes a netlist from a database, builds it in Verilator with cell models read from the kit's Liberty, and shifts a random pattern through all nine chains at once with ``scan_mode`` and ``scan_en`` high. After as many shifts as the chain has flops, every flop must hold the bit that its place in the stitch stage's chain list predicts, and ``scan_out`` must return the pattern that many shifts late. On run 17's final database all nine chains passed (seven of 785 flops, one of 781 and the ring chain of 74), in 40 s. The same script refuses a netlist in which two flops of chain 0 trade places, and one in which a link of chain 0 is cut. It simulates without delays, so it says nothing about shift timing, which the shift mode's sign-off covers.

``scripts/reset_xcheck.sh`` runs a four-state simulation in Icarus Verilog. Every input starts unknown, both resets are held low for 120 ns, and then each reset is also applied alone in traffic. ``snap_ready``, ``wgt_valid``, ``ring_out_valid`` and every ``scan_out`` must be known in every cycle after release. It passes on the RTL and on the synthesized netlist with the kit's cell models, and it refuses a copy of the RTL in which the ring slice's ``waiting`` flag has lost its reset. The RTL run and the refusal are part of CI. The bench's concurrent assertions are not evaluated by Icarus, and no scan-mode case is run.

A zero-delay run clears every register at the instant of an asynchronous reset, so it cannot show a reset that reaches the logic in front of registers that it does not clear and splits their next state across an edge. ``scripts/reset_edges.sh`` runs ``tb/ebtrack_reset_edge_tb.sv`` in Icarus Verilog for that. It applies 900 resets (``rst_n`` alone, ``ring_rst_n`` alone and both, each held 121 to 321 ns) with their falls spread over every phase of both clocks, including 1 to 100 ps before and after an edge, while ring packets and snapshot beats arrive. Every change of the crossing resets of the ring slice and of the register block, of the ring side's reset in the slice and of the synchronizer resets must fall in the time step of a rising edge of that module's clock. The script also fails if the two modules contain a reset net that it does not list, if the resets changed too few times, or if the falls missed some tenth of either clock's period. Left out are ``ring_out_valid``'s clear, which the interface lets drop at once, and the core's own reset in the register block, which is asserted at once by design and clears the registers that it guards. The run passes on the RTL with 6,000 transitions in about 17 s, and refuses a copy of the RTL with every synchronizer asserted at once (3,000 of 6,000 transitions away from an edge). Both are in CI and in ``make signoff``.
