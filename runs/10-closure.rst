Runs 18 to 20: SRAM read pins, nets across the SRAM rows, insertion delay and the last ECO misses
================================================================================================

Run 17 ended SIGNOFF OPEN with three misses: capacitance on six SRAM read-data pins, slew on two nets that go round an SRAM row, and our own insertion-delay check with 90 registers over 2.7 ns. These runs find the cause of each and fix it where it starts.

Run 18: run 17 from a clean checkout
------------------------------------

Run 18 is ``make signoff`` on a fresh clone of fb53a23 with an empty ``build/``. Its synthesized netlist is byte for byte the one that run 17 took over from run 13 (``cmp`` on ``synth.v``), so the assertions added to the RTL since 51afde2 do not change the netlist. Every later stage gave run 17's figures again: the tree balanced to 2.572 ns with registers from 2.213 to 2.666 ns, our extracted check read 2.224 to 2.816 ns with 90 over, and sign-off ended SIGNOFF OPEN with 29 checks passed and only the electrical group open, as in run 17. The flow repeats exactly at four threads.

SRAM read pins
--------------

The macro allows 64 fF on ``A_DOUT`` and ``B_DOUT``. In run 17 the placer had put each capture register between its pin and the logic that reads the register, since timing-driven placement weighs both nets, and the worst stood 279 um from the pin:

.. code-block:: none

   279.0 u_bank_s0_b1.u_sram.u_macro A_DOUT[10] -> lane_rd_data[42]/D
   260.8 u_basis.u_macro A_DOUT[4]             -> u_norm.basis_word[4]/D
   231.4 u_bank_s1_b3.u_sram.u_macro A_DOUT[5]  -> wire34166/A (sg13g2_buf_8)
   pins 544 mean distance 79.3

Some of the longest had also been given a buffer by the electrical repair, which puts a gate in front of the capture register. Placement now moves every register whose ``D`` an SRAM's read data drives to the row next to its pin, just outside the halo, and detailed placement settles it. The wire to the logic then starts at the register's output, where a strong driver and the repairs can serve it.

Nets across an SRAM row
-----------------------

Over an SRAM only Metal5 is free for signals, and it runs along the row. A net whose driver and load lie on opposite sides of a row, so that a vertical run at the driver's x and one at the load's x would both cross an SRAM, goes round the row's end. Run 17's two slew misses were such nets: ``_154090_`` (``sg13g2_o21ai_1``) at (1532, 607) drove ``_154092_/B1`` at (1509, 985) across the east centre row, round its inner end at x = 1351 um. Placement and the repairs see the straight distance, and the kit has ``o21ai`` in one size only, so nothing buffered it. On run 17's final database 262 signal nets crossed a row this way, and 68 of them were driven by something other than a buffer or inverter of strength 4 or more.

``buffer_row_crossings`` (``flow/checks.tcl``) gives every such load a buffer of strength 8 at the driver, and grows a weak buffer or inverter that drives one. It runs after the first electrical repair, and again after each setup repair that may unbuffer (detailed placement and the ECO). The final database reports how many remain.

A first version kept these buffers with the do-not-touch mark. ``global_connect`` then skipped them (ODB-0383), and the ECO's electrical repair stopped on them (RSZ-3006), so the mark was dropped for the repeated call.

Insertion delay
---------------

The 90 late registers of run 17 were ``bank_prod_data`` capture registers of set 1 and a few of the accumulator file. The clock path of the worst, ``bank_prod_data[223]``, ran from ``clock_branch_s_west_1`` in band S up through a copy of the tree in band N (``clock_branch_s_west_2_across`` at (418, 970)) and back down to ``u_bank_s1_b2``'s capture gate at (431, 625). The routed wires of those two nets went round the centre row, and their load rose from 0.200 to 0.425 pF and from 0.093 to 0.267 pF against the placement estimate, which added 0.29 ns. Three gates also stood in band S while all their registers were in band N.

The tree now never gives a sink a tap that an SRAM row separates from it both ways round, and a gate on the far side of the row from all of its registers moves among them first. The balance target, which was the latest tap's mean (2.572 ns), is held at 2.50 ns at most, since the accumulator file, padded for useful skew on top of it, went from 2.592 ns at placement to 2.728 ns routed. The latest tap (band N west, gated) stays a little late.

Run 19
------

Run 19 is the flow of 6a9f897 up to routing, and 9fd02e6 for the ECO rounds and the final stage (the row crossings treated again after repair, with no do-not-touch marks, which were cleared from its routed database by hand). Its synthesis, floorplan and power grid are run 18's. The run 17 column is from run 18, which repeats it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - capture register to read-data pin, worst and mean (um)
     - 279, 79
     - 44, 32
   * - gates moved to their registers, tree copies across a row
     - 0, 19
     - 3, 4
   * - tree at placement, registers (ns)
     - 2.213 to 2.666, mean 2.485
     - 2.154 to 2.647, mean 2.460
   * - nets across a row, buffers added and weak drivers grown
     - n/a
     - 128 and 152 (repair), 2 (ECO)
   * - setup at global route, before and after its repair (ns)
     - -2.069, -0.165
     - -0.734, -0.068
   * - setup routed before the ECO, own extraction (ns)
     - -1.292, TNS -4.522
     - -0.094, TNS -0.646
   * - insertion, own check on extracted parasitics (ns)
     - 2.224 to 2.816, mean 2.488, 90 over (final)
     - 2.139 to 2.620, mean 2.423, none over (first ECO round)
   * - port registers around the mean (ns)
     - -0.248 to +0.159
     - -0.203 to +0.091
   * - worst SRAM read path, slow corner (ns)
     - +1.065 (``lane_rd_data[121]``)
     - +1.682 (``lane_rd_data[14]``)
   * - read-data pins over 64 fF at sign-off
     - 6 at slow, 1 at typical
     - none at any corner
   * - slew at sign-off, slow corner
     - 4 pins, worst 3.399 ns
     - 2 pins, worst 2.556 ns
   * - setup at sign-off, func, slow corner (ns)
     - +0.012
     - -0.056, 2 endpoints
   * - hold at sign-off (ns)
     - +0.035
     - +0.035

The SRAM read path figures come from OpenSTA on each final database with its last extraction. Sign-off passed DRC, LVS, antennas, IR drop, equivalence, the gate-level runs, coverage and mutants on run 19, and every other electrical item. Two faults were left:

.. code-block:: none

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _153485_/B1 2.556 ns (at most 2.507), _153483_/Y 2.553 ns
   fail setup/func/slow_1p08V_125C: -0.056482 ns, u_norm.exponent[2]$_DFFE_PP_/Q to u_norm.combine_y[40]$_DFF_P_/D

The slew miss is a ``sg13g2_o21ai_1`` at (759, 807) with its load 170 um above it in the spine, beside the end of the west centre row. No row separates them, but the routed net was long enough for the one size of ``o21ai`` to miss. The ECO's electrical step already upsized each driver that the extraction shows over a limit, and skipped a cell with no larger size. It now puts a buffer at such a driver's output.

The setup miss ends in an ``sg13g2_xnor2_1`` that drives 69 fF into ``u_norm.combine_y[40]`` at 0.91 ns of slew, which raises that register's setup time to 0.53 ns. Both ECO rounds answered it with pin swaps, and a net that the repair changes is timed with wire load models until it is extracted again (EST-0027), so the repair read +0.055 ns where the extraction then read -0.056 ns.

We tried the ECO changes on a copy of run 19's first ECO round (a second round redone with the new script, then ``signoff run --only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - ECO round 2
     - electrical at sign-off
     - setup at sign-off (ns)
   * - run 19, as run
     - 2 pins over slew
     - -0.056, 2 endpoints
   * - buffer for a driver with no larger size, 0.05 ns repair margin
     - all pass
     - -0.056, 2 endpoints
   * - the same, and slow stages on paths within 0.05 ns take a larger cell or a buffer first, on the extracted parasitics
     - all pass
     - -0.009, 1 endpoint (``u_product.factor_col[0][14]``)

The last endpoint's repair read +0.055 ns on its estimates and -0.009 ns extracted. The ECO now repairs to a margin of 0.15 ns and treats slow stages on every path within it. This was not tried before run 20.

Run 20: the release run
-----------------------

Run 20 is ``make signoff`` on a fresh clone with an empty ``build/``, which built the base to GDS and views at b21b8bf. The checkout was then brought to ae554e2 for the rev B ECO, the own checks and the sign-off runs; that commit changes no input of the base's stages, and the flow reran none of them. Its synthesized netlist is again byte for byte run 17's. A first ``make signoff`` with both flags stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), and its rev B ECO stopped in hold repair (see the rev B record). Sign-off then ran twice on each revision, once with ``--record`` (every group but the decks), which wrote ``runs/signoff.csv``, and once with ``--release`` through ``make signoff SIGNOFF_FLAGS=--release``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
     - run 20
   * - setup at global route, before and after its repair (ns)
     - -2.069, -0.165
     - -0.734, -0.068
     - -0.925, -0.113
   * - ECO rounds: slow stages, drivers over limits, crossing buffers, cells added
     - n/a
     - n/a
     - 8, 5, 2, 59; then 1, 0, 0, 8
   * - setup after the ECO rounds, own extraction (ns)
     - n/a
     - n/a
     - +0.113, then +0.139
   * - setup at sign-off, func, slow corner (ns)
     - +0.012
     - -0.056
     - +0.139 (``u_product.factor_col[0][14]``)
   * - hold at sign-off, fast corner (ns)
     - +0.035
     - +0.035
     - +0.034
   * - worst slew at sign-off, slow corner, both modes
     - 3.399 ns against 2.507 (``_154092_/B1``), 4 pins over
     - 2.556 ns, 2 pins over
     - none over; worst ratio 0.472 ns against 0.595 (an SRAM ``B_REN``)
   * - worst slew at typical and fast, both modes
     - 0.270 and 0.171 ns, none over
     - n/a
     - 0.285 and 0.187 ns, none over
   * - worst read-data pin capacitance at slow, typical and fast (fF, limit 64)
     - 74.1, 67.6, 61.1 (``u_bank_s1_b3`` ``A_DOUT[5]``)
     - none over
     - 11.9, 11.1, 10.3 (``u_bank_s0_b3`` ``A_DOUT[24]``)
   * - worst SRAM read path, slow corner (ns)
     - +1.065
     - +1.682
     - +1.654 (``lane_rd_data[14]``)
   * - insertion, own check on the final extraction (ns)
     - 2.224 to 2.816, mean 2.488, 90 over
     - n/a
     - 2.134 to 2.627, mean 2.414, none over
   * - port registers around the mean (ns)
     - -0.248 to +0.159
     - n/a
     - -0.208 to +0.099
   * - signal nets across a row, and those without a strong driver, final database
     - 262 and 68
     - n/a and 0
     - 361 and 0

The read-data pin capacitance at every corner and the SRAM read path slack are from OpenSTA on each final database with its last extraction and sign-off's capacitance factors (run 17's readings equal sign-off's 74.07 and 67.55 fF, and run 20's fast reading its 10.28 fF). The slew figures are sign-off's. Sign-off's worst capacitance item at slow and typical in run 20 is ``lane_rd_data[38]`` driving 287.9 fF against 300 fF: the capture registers now carry the long wire from the pins to the lane, and the repairs sized their outputs to it.

The release runs then ended:

.. code-block:: none

   SIGNOFF PASS ebtrack: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ebtrack_revb: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both revisions: floorplan and chains, insertion (2.134 to 2.627 ns in both), port register spread, TopMetal2, the scan shift through all nine chains, the four-state reset simulation on RTL and netlist, the views' arc check and the pin tables, each with its bad case refused. The verdict lines and the own checks are in the run 20 excerpts. The ECO's 0.15 ns margin and the slow-stage step, which were not tried before run 20, closed setup in its first round.
