Eigenbeam tracker plan
======================

The tracker takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix of them, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights for the beamformer's weight memory. There is one tracker on each chip, and it is hardened flat in IHP SG13G2 as one level, ``ebtrack``, with nine SRAMs. The ports, handshakes, ring packets and registers are in :doc:`interface`. This page is the specification of everything behind them: the arithmetic, the schedule, the units, and the floorplan and clocking that the implementation follows.

Operation
---------

Snapshots arrive as eight beats of four complex elements. The covariance lane walks the 528 entries of the upper triangle, one entry per cycle, and applies each snapshot's rank-one update with a forgetting factor. Two sets of four two-port banks hold the matrix. One set accumulates the current block of 16 snapshots while the other holds the previous block's matrix, frozen, for the power iteration. The sets swap roles every 16 snapshots.

After each swap a *sweep* runs on the frozen set. For each beam k it loads a start vector (the beam's basis from the last sweep, or a seed), and twice forms y = R v in the product engine, projects y against the beams already found in this sweep, and normalizes it. The result is written back as beam k's basis and sent out as 32 weights. A sweep of four beams takes 6,656 cycles, 79% of the 8,448 cycles of a block, so a sweep always ends before the next swap.

Sizing
~~~~~~

The size is set by ``ENTRIES_PER_CYCLE``, the covariance entries processed per cycle. It is 1, which gives two complex multipliers in the product engine. At 1, a snapshot takes 528 cycles, a block 8,448 cycles (63.5 us at 7.518 ns), and all four beams update once per block. The RTL is written for 1 only. Trial synthesis at 1 is recorded in the runs, and a value of 2 would need three element reads a cycle and a double landing in the accumulator loop, which is not built.

The planned size is 46,077 logic cells, the measured size at ``ENTRIES_PER_CYCLE = 1`` without the ABC buffers. The first estimate of about 33,000 cells was about 40% low. Of the measured cells, 6,350 are flops (311,000 um2, 45% of the logic area before scan replacement), and the rest is the arithmetic and read muxes that the RTL describes, with nothing added to reach a size. Since 1 is the smallest value in range, this is the corrected planned size. The sign-off limit of 66,000 cells is a ceiling at twice the first estimate, because synthesis settings alone move the count by about half, and the design is within it.

Number formats
--------------

All values are two's complement integers. A complex value is written re + j im, and its two parts have the same format.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - bits per part
     - range and meaning
   * - element x
     - 10
     - -512..511
   * - covariance entry R
     - 16
     - stays within -16,384..16,384 (proved below)
   * - vector v, basis u
     - 16
     - Q1.15, -32,768..32,767
   * - accumulator y
     - 24
     - saturates at -2^23 and 2^23 - 1
   * - weight w
     - 12
     - saturates at -2,048 and 2,047

Two operators recur. rnd(a, n) = floor((a + 2^(n-1)) / 2^n) for n >= 1 is rounding to nearest with ties upward, which is an add and an arithmetic shift. sat_m(a) clamps a to the m-bit range -2^(m-1)..2^(m-1)-1. Both act on the real and imaginary parts separately.

Arithmetic
----------

Covariance update
~~~~~~~~~~~~~~~~~

For entry (i, j) of a snapshot x, with k the forgetting shift of that snapshot (``CTRL.forget_shift``, 0 to 7):

.. code-block:: none

   P     = x_i * conj(x_j)          P.re = xi.re*xj.re + xi.im*xj.im
                                    P.im = xi.im*xj.re - xi.re*xj.im
   R_new = R + rnd(P - 32 R, k + 5)

The forgetting factor is 1 - 2^-k and the rank-one term is scaled by 1/32, so R settles at the mean of P/32. The update is rounded once, after the old value and the new term are combined, so that positive and negative entries decay alike. A zero input takes an entry into the dead band -2^(k-1)+1 .. 2^(k-1) and leaves it there, and there is no drift.

R stays within -16,384..16,384. The largest \|P.re\| and \|P.im\| are 2^19 (every part at -512), so P/32 lies within that range. For k = 0 the update gives rnd(P/32), and for larger k it gives a value between R and P/32 rounded to an integer, which cannot leave a range with integer bounds. Every entry starts from 0 (see *Blocks and sets*), so the 16-bit entry is never exceeded and the adder needs no saturation. The covariance lane asserts the bound.

The smallest term that still moves an entry away from 0 is \|P\| = 2^(k+4). At the reset value k = 4 this is \|x\|^2 = 256, about 16 LSB of amplitude, or -30 dB against full scale.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - k
     - forgetting factor
     - time constant
     - smallest \|P\| that accumulates
   * - 0
     - 0
     - 1 snapshot
     - 16
   * - 4
     - 0.9375
     - 16 snapshots, one block
     - 256
   * - 7
     - 0.9922
     - 128 snapshots
     - 2,048

A diagonal entry has P.im = 0, so its imaginary part stays 0.

Matrix-vector product
~~~~~~~~~~~~~~~~~~~~~

The product y = R v uses each stored entry twice, directly and conjugated. For each row i in order 0..31, with a row sum s that starts at 0:

.. code-block:: none

   for j = i..31:
       s   = s + rnd(R_ij * v_j, 9)                          (exact, no limit)
       if j > i:
           y_j = sat_24(y_j + rnd(conj(R_ij) * v_i, 9))
   y_i = sat_24(y_i + sat_24(s))

Every y starts at 0. Products are exact complex products, (a + jb)(c + jd) = (ac - bd) + j(ad + bc). The order matters only where saturation is reached, and it is the order above: y_j gets its conjugate terms from rows 0 to j-1 in row order, then row j's own sum. With \|R\| <= 16,384 and \|v\| <= 2^15 every y_i stays below about 5.93 x 10^6, under 2^23, so the product never reaches saturation. The saturation is kept because the projection's result has no such bound by the same argument.

Projection
~~~~~~~~~~

Beam k's vector is projected against the beams u_0 .. u_{k-1} already found in this sweep, in order m = 0..k-1, each on the result of the one before:

.. code-block:: none

   c   = sum over i of conj(u_m,i) * y_i                     (exact)
   c'  = rnd(c, 15)
   y_i = sat_24(y_i - rnd(c' * u_m,i, 15))                   for i = 0..31

Normalization
~~~~~~~~~~~~~

.. code-block:: none

   S = sum over i of (y_i.re^2 + y_i.im^2)                   (53 bits, exact)
   if S = 0:  v = seed_k, level = 0
   else:
       q = floor(sqrt(S))                                    (27 bits, q >= 1)
       p = floor(log2(q))                                    (0..26)
       r = floor(2^(p+17) / q)                               (2^16 < r <= 2^17)
       v_i = sat_16(rnd(y_i * r, p + 2))                     for i = 0..31
       level = 2048 p + floor(q * 2^11 / 2^p) - 2048         (p in bits 15..11, mantissa in 10..0)

So v = y 2^15 / \|y\|, and \|v\| is 1 in Q1.15 within rounding. A part lands on +32,768 only when all of y is in that part, and it is then held at 32,767. The seed of beam k is 32,767 + j0 at element k and 0 elsewhere. A zero vector arises from a zero matrix (after reset, or with a silent input) or when deflation removes all of y, and it restarts the beam from its seed. ``LEVELk`` is the level of beam k's second step.

Weights
~~~~~~~

w_i = sat_12(rnd(v_i, 4)), with the real part in ``wgt_data[11:0]`` and the imaginary part in ``wgt_data[23:12]``.

Blocks and sets
---------------

Set 0 accumulates first after reset. The lane counts snapshots by their entry 527. At the end of the cycle T in which it issues entry 527 of the 16th snapshot of a block, the sets swap roles, and the sweep on the newly frozen set starts in cycle S = T + 8. The eight cycles let the lane's last writes land before the product engine reads the set.

The update of entry (i, j) reads its old value from the set that accumulates, except in the first snapshot of a block, which reads the frozen set (the previous block's final matrix) and writes the accumulating one. The first snapshot after a core reset reads zero instead, so the first block starts from a zero matrix, and no sweep runs until one block is complete.

Sweep schedule
--------------

A sweep runs the beams k = 0..B-1, B = ``beams_minus_one`` + 1, each through these phases of fixed length. The lengths do not depend on the data.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - phase
     - cycles
     - work
   * - load
     - 40
     - v = beam k's basis if it is stored, else seed_k
   * - product, step s
     - 544
     - y = R v, reading entries 0..527 of the frozen set in order
   * - projection m, step s
     - 80
     - for m = 0..k-1
   * - normalization, step s
     - 128
     - v = y normalized
   * - output
     - 40
     - v written as beam k's basis, weights in cycles 4..35 of the phase

Steps s = 0 and 1 each run a product, the projections and a normalization, so beam k lasts 1,424 + 160k cycles. Beams start at 0, 1,424, 3,008 and 4,752 cycles after S, and a sweep of four beams lasts 6,656 cycles. The weights of beam k go out from S + W(k) with W(k) = start(k) + 1,388 + 160k, which is 1,388, 2,972, 4,716 and 6,620.

The loads of beam k read the basis of the previous sweep, and the projections of beam k read the beams 0..k-1 that this sweep has already written. A beam whose basis is not stored, after reset or because fewer beams ran last time, starts from its seed.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - work
   * - ``ebtrack``
     - top level, wiring only
   * - ``ebt_snap_in``
     - input register at the west pins, beat classification, the 32-element buffer (640 flops) with two element read ports and the bypass from the input register
   * - ``ebt_snap_ready``
     - the ready decision: rows-issued register, the allow flags and the two ready flops
   * - ``ebt_cov_update``
     - the covariance lane, its entry walk, the rank-one product and the update
   * - ``ebt_bank_port``
     - one per bank, at the bank's pin edge, with read-capture and write-launch registers
   * - ``ebt_product``
     - two complex 16x16 multipliers, the row sum, and the one-hot scatter into the accumulator file
   * - ``ebt_acc_file``
     - 32 complex accumulators of 2x24 bits in flops, with the one-cycle read, add, saturate and write loop
   * - ``ebt_normalize``
     - load, projection, norm, reciprocal square root and scaling, and the vector v (32 x 2x16 bits). Outside the product phase it borrows the product engine's eight 16x16 multipliers, taking each 31x16 product of the projection as two halves, so it has no multipliers of its own
   * - ``ebt_weight_out``
     - rounds each finished beam to 2x12 bits and sends it east from flops at the east pins
   * - ``ebt_sequencer``
     - snapshot count, set swap, and the beam and step loop of the sweep
   * - ``ebt_regs``
     - control and status registers in the core domain, and the core side of the ring crossing
   * - ``ebt_ring_slice``
     - the ring node on ``ring_clk`` and the ring side of the crossing
   * - ``ebt_sram_2p``, ``ebt_sram_1p``, ``ebt_clock_gate``, ``ebt_sync``, ``ebt_reset_sync``
     - wrappers for the kit SRAMs, the ``sg13g2_slgcp_1`` clock gate and the synchronizers. Nothing else instantiates a kit cell

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 30

   * - memory
     - macro
     - count
     - contents
   * - covariance banks
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - one entry a word, R.re in bits 15..0 and R.im in 31..16
   * - basis
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - word 32k + i holds u_k,i, re in 15..0, im in 31..16

Entry n lives in bank n mod 4 at word n div 4, so each bank uses 132 of its 256 words and two consecutive entries never share a bank. Each bank port has one owner at a time, because the macro has no conflict handling. Port A belongs to the lane's reads, including the reads of the frozen set in a block's first snapshot. Port B belongs to the lane's writes while the set accumulates and to the product engine's reads while it is frozen. The lane writes an entry a fixed few cycles after it reads it, and it reads that entry again at least 528 cycles later, so its reads and writes never meet on one address. ``ebt_sram_2p`` asserts that port B never gets a write and a read in one cycle.

The BIST inputs are tied off, the bit masks are all ones, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet asks. In scan mode the memory enables are held low.

Scatter accumulate
~~~~~~~~~~~~~~~~~~

The conjugate term of entry (i, j) lands on y_j, chosen by the column index. At the end of a short row the same accumulator comes back in the next cycle: row 30 ends with the conjugate term into y_31, and row 31's sum is merged into y_31 straight after. So the read select, the 24-bit add, the saturation and the write-back form a loop of exactly one cycle, with the operand and a one-hot select registered in front of it. A row's sum is merged into y_i in the cycle that row i+1's diagonal entry would otherwise use, because a diagonal entry has no conjugate term.

The loop's timing report is written for each revision from its final database, setup at the slow corner and hold at the fast corner, and kept with the runs as the accumulator loop excerpt. In run 25 the worst setup path into the entries comes from the select register ``add_select[25]`` with +0.202 ns, the path round the loop from an entry back into the entries has +0.689 ns, and the worst hold path into the entries has +0.453 ns at the fast corner. Rev B's ECO does not touch the loop, and its report gives the same figures.

Clocks, resets and test mode
----------------------------

``clk`` is the 1,064 MSa/s ADC clock divided by eight, 133 MHz, and ``ring_clk`` is 25 MHz and asynchronous to it. The resets are described in :doc:`interface`. In test mode (``scan_mode`` high) the clock gates are open, the reset synchronizers are bypassed so that each reset comes straight from its pin, and the SRAM enables are held low. The scan shift mode runs both clocks at 40 ns with ``scan_en`` high.

Clock gates (``sg13g2_slgcp_1`` behind ``ebt_clock_gate``) sit on the snapshot buffer (one per beat slot), the accumulator file, the vector registers, the bank port registers, and each unit's pipeline where it is idle for long. The flops at the ``snap_*`` pins are not gated.

Clock tree
~~~~~~~~~~

``clk`` enters at the south end of the spine. A trunk of four ``sg13g2_buf_16`` stages climbs the spine, with a node at each band row and one at mid-height, and each band row node sends a branch west and east along its band, with a ``buf_16`` repeater in every segment of up to 400 um. Each trunk or branch buffer is a tap for the sinks nearest to it, with one ``sg13g2_buf_8`` tap buffer for its free registers and one for its clock gates. Below each tap and each clock gate the tree builder makes a local tree whose leaves hold at most eight sinks within 100 um, since the kit's Liberty limits fanout to 8 on clock nets too. The taps and gates are then padded with delay cells until the mean arrival of each group of registers is within 0.1 ns of the latest tap's (at most 2.50 ns), so that no register passes 2.7 ns at the slow corner. The SRAM clock pins hang on a separate branch that is padded to lead the mean register arrival by about 0.5 ns, and ``ring_clk`` has a small tree of its own.

Each stage of the local trees is sized to its load. A leaf starts from ``sg13g2_buf_2`` and a stage above the leaves from ``buf_8``, and a stage steps up one size at a time while the slew at any pin it drives exceeds 0.20 ns at the slow corner. A stage driven by a clock gate stops at ``buf_8``, because the gate has a single drive strength and a larger load would delay its registers. The ready registers and the ready cluster's spare flops get leaves of their own, at most five sinks each and at least a ``buf_4``, with the ready registers first so that the two ready flops share a leaf (*Spare cells*). Each ready leaf then takes a pad of about 0.14 ns. Rev B's ready logic is made from strength-1 spares and needs the time, while the paths that the ready flops launch have over 1.4 ns to spare, and the ready flops stay well within 0.3 ns of the mean arrival. The slew limit on clock pins is 150 ps at the typical corner. With 0.20 ns at slow the estimate at the tree stage is at most 0.129 ns at typical, and run 23's routed tree read 13% under its estimate. The tree builder's own choice was ``buf_16`` for nearly every stage, which met slew with a wide margin and took a fifth of the workload power.

Scan is full, with eight core chains of at most 800 flops and one ring chain, each within one clock domain and stitched by placement. The chains are inserted in the flow, and the scan ports are declared in the RTL with ``scan_out`` tied low until then. The flow drives each ``scan_out`` through an AND with ``scan_mode``, so the port stays low in functional mode.

The ring crossing
~~~~~~~~~~~~~~~~~

A ring access crosses by toggle handshake. The request and acknowledge flags each pass a two-flop ``ebt_sync``, and the write flag, address, write data and read data are held in unreset registers that are stable while they are read on the other side.

Each side of the handshake has a reset of its own, ``rst_n`` AND ``ring_rst_n`` taken through an ``ebt_reset_sync`` of that side's clock. That reset is asserted at an edge (``ASSERT_AT_EDGE``), like the ring side's own reset, so every register that reads it sees it change just after the same edge. Asserted at once, it would reach the logic in front of registers that it does not clear, such as ``waiting`` and ``ring_out_valid`` in the slice or ``CTRL`` in the core, and a reset within the setup window of an edge could split their next state.

The crossing reset clears neither flag. The ring reset clears the request flag, and the acknowledge flag has no reset. While the core side is in reset it carries out no access, but its acknowledge still follows the request, so the flags agree whenever both sides are out of reset, even when ``ring_clk`` had stopped and the ring side never saw the reset. The slice starts a request only while the ring side of the crossing is out of reset, so the last request before a reset is toggled at most two ring edges (80 ns) after the pins fell and reaches the core side within three core cycles, well inside the core side's reset of at least 120 ns. An acknowledge that the core sends during a reset changes at least a clock-to-output delay after the pins fell, so a ``ring_clk`` edge that samples the new acknowledge also samples the reset, and the slice aborts in that cycle at the latest. This covers ``ack_data`` too, which can take a mixed value when the core reset falls in the cycle of a read and which the slice then never sends. The core's own reset stays asynchronous, and the core treats every register and SRAM word that it does not clear as unused until it is written again.

The ring pins are sampled by one flop each, and the slice decides on a header only from those flops, so a word that changes near an edge, as the previous slice's ``ring_out_valid`` does when its ring reset falls, is seen as one value. Only that flop of the slice is cleared at once by the ring reset, because the interface keeps ``ring_out_valid`` low for the whole of a reset. ``ring_out_data`` changes only at edges.

Timing budgets
--------------

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - path
     - budget
     - how it is met
   * - snapshot capture
     - 7.518 - 4.9 - 0.225 = 2.39 ns less setup
     - flops at the west pins with only an input buffer in front. The accepted flag is ``snap_valid`` AND the internal ready flop
   * - ready decision
     - the same 2.39 ns from ``snap_valid``
     - two ready flops share one next value, a 2:1 choice between precomputed allow flags selected by the handshake, then by ``snap_sos``
   * - ``snap_ready`` out
     - 2.39 ns for clock to output, buffer and wire
     - the pin copy of the ready flop drives only the output buffer
   * - weights out
     - 7.518 - 3.0 - 0.225 = 4.29 ns
     - output flops at the east pins
   * - SRAM read
     - clock to DOUT is 5.25 to 5.57 ns, about 1.5 ns left
     - DOUT goes straight into a capture flop in the bank port
   * - SRAM input hold
     - 0.7 to 1.07 ns at slow, up to 0.64 ns at fast
     - an early SRAM clock branch and delay cells on the used SRAM inputs
   * - scatter accumulate
     - one cycle
     - registered one-hot select, AND-OR read, 24-bit add, saturation, write
   * - bank transport
     - one cycle for up to 1.6 mm
     - registered at both ends
   * - multipliers
     - two or three stages
     - pipeline registers inside each complex multiplier

Port budgets count from the mean clock arrival at the registers, so the insertion delay does not shorten them as long as the port registers lie within 300 ps of that mean.

Power
-----

Power is limited to 40 mW on the sustained workload at the typical corner (1.20 V, 25 C), in each revision. The workload is the testbench run that offers snapshots back to back and sweeps four beams per block. The covariance lane runs every cycle, the product engine half of the cycles (eight products of 528 cycles in a block of 8,448), and the normalize unit and weight output in short bursts. The accumulator file has a gate for each entry and an entry is written about once in 30 cycles of a product, so its registers see a clock edge in about 1% of the cycles. Over all registers, 20% of the clock pins toggle in a cycle.

A leaf of eight registers switches about 50 fF, or 9.6 uW at 133 MHz and 1.2 V while its gate is open (C V^2 f), and its buffer's internal energy comes on top. The upper stages of a tree switch at the rate of their busiest leaf, and the buffers' internal energy depends on their size and slew, so the budget comes from the measured figures rather than from a count of leaves. In run 23 the local trees and leaves, nearly all ``buf_16``, took 10.1 mW of the workload power. The table gives the estimate at the tree stage with the workload's activity, and the growth from there to sign-off that run 23 showed (routing and the later repairs).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - class
     - budget
     - basis
   * - clock network
     - 7.5 mW
     - about 1,500 tree stages sized to their load, 130 clock gates, the trunk and the balance pads
   * - registers
     - 11.7 mW
     - 6,350 flops, mostly the internal energy of their clock and data pins
   * - logic and buffers
     - 14.5 mW
     - the arithmetic, the read muxes and the buffers of the long bank nets, with the data buffers that have slack stepped down to ``buf_4``
   * - SRAMs
     - 2.1 mW
     - at most three bank accesses and one basis access a cycle, by the Liberty view of each macro
   * - growth to sign-off
     - 2.2 mW
     - extraction after routing, and the repairs at global route and in the ECO rounds
   * - margin
     - 1.9 mW
     -
   * - total
     - 40.0 mW
     -

Run 25 measured 37.9 mW in the base and 38.0 mW in rev B at sign-off: 7.7 mW in the clock network, 11.9 mW in the registers, 16.3 mW in the logic and its buffers and 2.1 mW in the SRAMs. The tree stage's estimate had been 35.9 mW, so the growth to sign-off was 2.0 mW.

Floorplan
---------

The core is sized at RTL freeze for 50% starting utilization, counting the standard cells after scan replacement and the macros (819,600 um2) over the core area, with a width 1.3 times the height. The planned 0.65 mm2 of cells gives a core of about 1,950 x 1,500 um. Until the freeze the floorplan script derived the core from the synthesized netlist, with every flop counted at the scan flop's area and the ABC buffers left out.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 51afde2. Its synthesized netlist has 93,499 cells, of which 46,077 are logic cells once the ABC buffers are left out. It gives 786,259 um2 of cells, so the core is (786,259 + 819,621) / 0.50 = 3,211,760 um2, or 2,044.32 x 1,572.48 um (3,214,652 um2) after rounding to the row and site grid, with a width 1.300 times the height. The die adds 10.08 um at each side and 11.34 um at the top and bottom, for 2,064.48 x 1,595.16 um and a die area of 3,293,176 um2. The floorplan stage reports 50.0% utilization on this outline, and ``scripts/check_floorplan.tcl`` measures 51.3% on the stitched placement of run 8, where the tie cells and port buffers have been added. The floorplan script now fixes this outline. After the freeze an RTL change needs a reason from a report, a review finding or a failing test. The one change since is the ring reset repair (review findings DR45 to DR49), which touches the ring slice, the register block and the reset synchronizer and is in the RTL from 5267ef3. Its netlist has 93,035 cells, 45,847 of them logic cells, and the outline stays as fixed.

Since the freeze the RTL has changed once, at commit 2504eac. Four mutants had survived the mutant runs, so the bank ports and the normalize unit gained assertions on SRAM port ownership, idle ports in reset and used accumulator reads. Synthesis reads the RTL without assertions, and the netlist is unchanged.

.. code-block:: none

    north  +---------------------------------------------------------------+
           | set 0 bank 0, pins down   | basis RAM   | set 0 bank 1        |
           |----------------------------+             +--------------------|
    snap_* > band N: set 0 bank ports   |    spine    |  band N            |
           |----------------------------+  (engines,  +--------------------|
           | set 0 bank 2, pins up      |  acc file,  | set 0 bank 3       |
           | set 1 bank 2, pins down    |  normalize) | set 1 bank 3       |
           |----------------------------+             +--------------------|
           | band S: set 1 bank ports   |             |  band S            > wgt_*
           |----------------------------+             +--------------------|
           | set 1 bank 0, pins up      | ring, clock | set 1 bank 1       |
    south  +---------------------------------------------------------------+

Every bank's pins face a logic band, and each band is bordered by the four banks of one set, so one set's traffic stays in one band. The macros block Metal1 to Metal4, so signals cross them only on Metal5. The spine in the middle carries everything between the bands and holds the engines, with the product engine and accumulator file at mid-height. The basis RAM is at the north end of the spine with its pins facing down, and the ring slice, the clock entry and the scan pins are at the south end. Macro halos are at least 20 um.

Rev B
-----

Rev B changes only when ``snap_ready`` rises: beat b of the next snapshot may be taken once the lane has reached the last entry of row 4b+3 of the current one, as the table under *Ready* in :doc:`interface` gives. The base keeps a rows-issued count in a register beside the ready logic, so rev B adds one compare and a few flops there and changes only the shared next value of the two ready flops. The buffer already tracks which snapshot each beat slot holds, so both revisions use it unchanged.

The owner of the channelizer has not yet accepted the overlapped handshake, and the answer may come after the base's masks are made. Rev B is therefore built as a metal-only change on the routed base database: the base carries spare cells, and rev B takes its gates and flops from them, so a respin changes only the metal and via masks up to Metal5. No cell is added, removed, moved or resized, and the filler cells stay as they are. The block has no metal fill of its own.

Spare cells
~~~~~~~~~~~

The spares stand in two clusters, one by the ready registers (the registers of ``u_snap_in.u_ready``, an ``ebt_snap_ready``, and the two ready flops) and one by bits 0 and 1 of the read data register ``ack_data`` of ``u_regs``, and in a grid over the rest of the standard cell area. They are inserted right after global placement, before the scan chains are stitched, at places computed from the placed registers and the SRAM keep-outs (``flow/spares.tcl``). Each stands on a legal site with its placement held, so detailed placement moves the logic around them.

*Masters.* Rev B's cones, mapped onto a small set of masters, need only inverters, ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``mux2`` and ``xor2``, all of strength 1. The release flags are eight flops with an asynchronous reset, which are ``sg13g2_sdfrbpq_1`` once scan is in, like every register of the block. ``buf_2`` and ``dlygate4sd3_1`` serve a net over the fanout limit and a hold miss. A general fix elsewhere needs the same small gates, a flop now and then and a ``mux2`` for a changed select.

*Counts.* Mapped onto these masters, rev B's cones take 136 gates: 49 ``nand2``, 25 ``a21oi``, 24 inverters, 22 ``nor2``, 14 ``o21ai`` and 2 ``xor2`` (``scripts/revb_spare_map.py`` on run 25's cones). Of these, 102 form the ready flops' next value and the release flags, and 34 the two read data bits that ID changes, since the cone of each bit is rebuilt from the registers that the read mux selects. Each cluster holds about 1.5 times its cone's need in each master, with 12 flops for the 8 flags, and a few cells of the masters that its cone does not use. The table gives the counts.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - master
     - ready
     - regs
     - grid node
     - use
   * - ``sg13g2_inv_1``
     - 32
     - 6
     - 1
     - inversion, and the fix that most often comes
   * - ``sg13g2_nand2_1``
     - 48
     - 28
     - 1
     - general logic
   * - ``sg13g2_nor2_1``
     - 28
     - 6
     - 1
     - general logic
   * - ``sg13g2_a21oi_1``
     - 26
     - 12
     - 1
     - AND-OR
   * - ``sg13g2_o21ai_1``
     - 20
     - 4
     - 1
     - OR-AND
   * - ``sg13g2_mux2_1``
     - 4
     - 2
     - every other node
     - selects
   * - ``sg13g2_xor2_1``
     - 6
     - 2
     -
     - the row and column compares
   * - ``sg13g2_buf_2``
     - 8
     - 4
     - every other node
     - a net over the fanout limit of 8
   * - ``sg13g2_dlygate4sd3_1``
     - 8
     - 4
     - every other node
     - hold
   * - ``sg13g2_sdfrbpq_1``
     - 12
     - 2
     - every other node
     - the release flags, and registers of later fixes

*Grid pitch.* A fix wires a spare into a path, so the path gains up to twice the distance to the nearest spare in wire, driven by strength-1 gates. At the slow corner a ``nand2_1`` adds 4.3 ps per fF, and the wire has 0.173 fF per um, or 0.194 fF per um with the slow corner's factor of 1.12, so each um of detour costs about 0.83 ps. In a square grid of pitch p no point is farther than p from a node (Manhattan), so a fix adds at most 2p x 0.83 ps. With p = 170 um that is 0.28 ns on top of the spare's own delay, which a path with 0.5 ns of slack can absorb, and a node holds five gates and two more cells, so the grid comes to about 1% of the logic cells. Nodes alternate in a checkerboard between a scan flop with a ``buf_2`` and a ``mux2`` with a ``dlygate4sd3_1``, so these masters are within 2p of any point. A fix on a path with less slack, such as the accumulator loop, has to use spares that happen to lie closer. A node whose group would come within 20 um of an SRAM, or 20 um of its halo, is dropped, so no spare sits in a keep-out. So is a node without rows across its 40 um square, as where the SRAM rows end beside the basis RAM. Each group must stand within 30 um of its node. Each cluster must lie within 60 um of the mean place of its registers. Trial fixes at 28 register inputs of the routed base measured 0.76 ps per um on average where a buffer drives the net, close to this estimate, but up to 2.0 ps per um behind a strength-1 cell, whose own output then drives the detour. Behind such a cell the grid serves a path with about 0.8 ns of slack, or the fix first puts a spare buffer at the driver (*Runs 26 to 31*, in the run records).

*Connections.* Every spare input is tied low through a ``sg13g2_tielo`` of at most 8 loads, the kit's fanout limit, and the outputs are left open. The spare flops keep their clock on ``clk``, and the tree builder gives them sinks like any register. The ready cluster's flops get no leaf of their own. They join the ready registers on the ready leaves, which now hold 19 sinks on four leaves of five or less, so the release flags are sinks of those leaves before rev B and rev B adds no sink. Their reset is the ready registers' reset, which the flags need, and every other spare flop's reset is tied high. All spare flops are stitched into the chains by placement like the others, with their data inputs tied low, so rev B changes no chain. The spare gates are ``dont_touch``, so no repair resizes or removes them. The flops are left free, since the tree builder stops on a ``dont_touch`` flop and the hold repair must put buffers in front of their scan inputs, which it cannot do on a ``dont_touch`` cell.

*Cost.* The grid has 72 nodes with 504 cells, and the clusters 192 and 70 cells, 766 spares in all, with 247 tie cells. Together they add about 11,380 um2, 1.1% of the cell area of run 25 and 0.4 points of utilization. Their leakage at the typical corner is about 0.12 uW. Their inputs never toggle, so their power is that of the 51 spare flops' clock pins and of the leaves that clock them. A free-running flop that holds its value takes about 5.2 uW at the workload (run 23's 116 free registers of ``u_regs`` took 0.6 mW), so the 50 spare flops take about 0.26 mW. Their leaves and the wire to the 36 lone grid flops may bring that to about 0.5 mW, against the 2.0 mW left under 40 mW in rev B in run 25. The stitching cuts the core flops into eight equal chains, so each grows from 785 to 790 or 791 flops, under the limit of 800. The clusters take half of the sites within about 40 um of the ready registers, where the ready decision's logic also stands, so the margins on that path are judged again after the base is rebuilt.

Rev B's ECO maps the changed and new registers' cones onto the spare masters, assigns each gate to the free spare of its master nearest to the cells it connects to, unties those spares and routes the changed nets (*Rev B* in :doc:`integration`).

Compact derivative
------------------

``ebtrack_compact`` is the tracker in a smaller outline. It has the base's RTL and netlist, function, ports, pin order on each edge, clocks, modes, constraints and targets, and the same flow builds it with the configuration ``ebtrack_compact`` of ``flow/configs.tcl``. The outline is sized for 65% starting utilization instead of 50%, which moves the basis RAM, narrows the spine and shortens the bands, so the floorplan, the paths across it, the clock tree, the power grid and the spare cells are worked out again below. Runs 32 to 44 placed the compact, and run 43 routed it with no overflow and no violation but missed setup on the accumulator loop (*Runs 32 to 44*, in the run records). The figures that these runs measured are given as such. Every other figure for the compact is either arithmetic on its outline or an estimate from the base's release run (run 31, release 1.3), and the text says which.

Outline
~~~~~~~

The rule of *RTL freeze*, above, counts the frozen netlist's 786,259 um2 of cells, with every flop at scan size, and the 819,621 um2 of the nine SRAMs. At 0.65 the core needs (786,259 + 819,621) / 0.65 = 2,470,585 um2. Its height is sqrt(2,470,585 / 1.3) = 1,378.6 um, which rounds to 365 rows of 3.78 um, or 1,379.70 um, and its width is 1.3 x 1,379.70 = 1,793.61 um, which rounds to 3,737 sites of 0.48 um, or 1,793.76 um. This core of 1,793.76 x 1,379.70 um has 2,474,851 um2, so the utilization is 1,605,880 / 2,474,851 = 64.9%, with a width 1.300 times the height. The die keeps the base's margins of 10.08 um at each side and 11.34 um at the top and bottom, for 1,813.92 x 1,402.38 um and a die area of 2,543,805 um2. That is inside the outline's limits of 2,528,000 to 2,546,000 um2 and 22.8% less than the base's 3,293,176 um2. The core is 0.770 times the base's.

The rows that the SRAMs and their halos leave, less the pocket above the basis RAM (*SRAM places*, below), hold 770,374 sites, or 1,397,767 um2, against 2,172,056 um2 in the base. The cells fill 56.3% of them (36.2% in the base). Global placement pads each of its 46,074 cells with one site on each side, which brings the demand to (786,259 + 46,074 x 2 x 1.8144) / 1,397,767 = 68.2% of the rows. The base's placement density of 0.60 is below that, so the compact places at 0.75 (``place_density`` in ``flow/configs.tcl``). Its cells therefore stand closer together than the base's.

The repair gives every tie load a tie cell of its own, 8,126 ties of 7.26 um2 or 59,000 um2 in all, and the base keeps them. In the compact the loads in each 20 um square share one tie, at most eight to a tie (``tie_fanout`` 8), which took out 5,485 ties, about 40,000 um2, in run 38. ``flow/repair.tcl`` groups the loads itself, because ``repair_tie_fanout`` with ``-max_fanout`` still gave each tie one load. Detailed placement keeps no free site beside a cell (``detail_padding`` 0, against one on each side in the base), because in the first try of run 32 the padded cells did not fit at the band ends and 542 were left unplaced. It also searches a window of 1,000 sites by 200 rows for each cell instead of the default 500 by 100 (``legal_displacement``), because after the clock tree went in, 3 cells at the band ends found no site in the default window in run 41.

SRAM places
~~~~~~~~~~~

The banks keep the arrangement of *Floorplan*, above. There are four rows of two, each bank is flush with the west or east core edge, and every bank's pins face its band. Two banks side by side leave 1,793.76 - 2 x 702.83 = 388.1 um between them. With the east banks on the site grid at x = 1,100.64 um the gap is 387.73 um, and the spine's rows between the 20 um halos are 347.73 um wide, against 598.29 um in the base.

The basis RAM is 416.64 um wide and no longer fits between the north banks. It stands below the north row at the top of the spine, centred on the core, in R0 with its pins down. Its top is one halo under the north banks (21.08 um once its corner is on the row grid), and it overlaps the inner end of each north bank by 14.5 um. The floorplan script places the SRAMs as follows, with the lower left corner in um.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 10 20

   * - SRAM
     - compact
     - base
     - orientation
     - pins face
   * - ``u_bank_s0_b0``, ``u_bank_s0_b1``
     - (10.08, 1,251.18), (1,100.64, 1,251.18)
     - (10.08, 1,443.96), (1,351.20, 1,443.96)
     - R0
     - down, band N
   * - ``u_bank_s0_b2``, ``u_bank_s0_b3``
     - (10.08, 710.64), (1,100.64, 710.64)
     - (10.08, 808.92), (1,351.20, 808.92)
     - MX
     - up, band N
   * - ``u_bank_s1_b2``, ``u_bank_s1_b3``
     - (10.08, 551.88), (1,100.64, 551.88)
     - (10.08, 650.16), (1,351.20, 650.16)
     - R0
     - down, band S
   * - ``u_bank_s1_b0``, ``u_bank_s1_b1``
     - (10.08, 11.34), (1,100.64, 11.34)
     - (10.08, 11.34), (1,351.20, 11.34)
     - MX
     - up, band S
   * - ``u_basis``
     - (698.40, 1,111.32)
     - (823.68, 1,462.86)
     - R0
     - down, spine

Band N runs from 847.61 to 1,251.18 um and band S from 148.31 to 551.88 um, 403.57 um each, against 498.07 and 501.85 um in the base. The centre rows keep their gap of 21.79 um at mid-height, and the spine runs from 732.91 to 1,080.64 um.

The basis RAM's place brings two hazards that the base does not have. First, the last pins of the north banks lie over it. These are ``A_DIN[31]``, ``B_DIN[31]`` and ``B_DOUT[31]`` of ``u_bank_s0_b0`` and ``A_DIN[0]``, ``B_DIN[0]`` and ``B_DOUT[0]`` of ``u_bank_s0_b1``. Their wires must leave sideways through the 21 um gap, and the placement step that moves each read capture register to the row next to its pin puts the two capture registers of those ``B_DOUT`` pins onto the basis RAM. Detailed placement will then move them about 40 um aside. Second, the top of the spine above the basis RAM, about 348 x 140 um between the north banks, is closed by SRAMs on three sides. It reaches band N only through the two gaps of 21 um beside the basis RAM's top corners, each with about 24 Metal3 and 38 Metal5 tracks at the base's routing reserves. Cells placed there would have about 124 tracks to leave by, so the floorplan removes the pocket's 37 rows (48,604 um2), and no cell stands there.

Pins
~~~~

The pins keep the base's order, edges, layers and pitches (``flow/pins.tcl``), and each edge's group is centred on its band or on the spine as in the base. Every span fits with room at both ends.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 22 26 22

   * - edge
     - pins
     - pitch
     - span, compact
     - band or spine, compact
     - span, base
   * - west
     - 83
     - 2.52 um
     - 82 x 2.52 = 206.64 um, y = 946.3 to 1,152.9 um
     - band N, 847.6 to 1,251.2 um, 98 um to spare at each end
     - y = 1,091.6 to 1,298.2 um
   * - east
     - 32
     - 2.52 um
     - 31 x 2.52 = 78.12 um, y = 311.2 to 389.3 um
     - band S, 148.3 to 551.9 um, 163 um to spare at each end
     - y = 360.4 to 438.5 um
   * - south
     - 58
     - 3.84 um
     - 57 x 3.84 = 218.88 um, x = 797.3 to 1,016.2 um
     - spine, 732.9 to 1,080.6 um, 64 um to spare at each end
     - x = 922.6 to 1,141.4 um

``snap_valid`` is the northernmost west pin, at y = 1,152.9 um. The north edge still has no pins.

Paths across the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The product engine sits at mid-spine, which is the centre of the core at (906.96, 701.19) um. The farthest bank pin from it is ``B_DOUT[0]`` of the south-west bank ``u_bank_s1_b0``, 2.32 um from the bank's outer end at (12.40, 148.18) um. The longest read fan-in is therefore 894.56 + 553.01 = 1,447.6 um, 13% shorter than the base's, where the same pin is 1,019.84 + 649.40 = 1,669.2 um from the centre at (1,032.24, 797.58) um. The bank transport keeps its budget of one cycle, registered at both ends (*Timing budgets*, above). At an estimated 1.44 ps per um of buffered wire, which is 2.3 ns for 1.6 mm, the farthest read needs about 2.1 ns of wire, against 2.4 ns in the base. In run 31's hand-off views the transport from the capture registers of ``u_bank_s1_b0``'s read data (``bank_prod_data[128]`` to ``[159]``) into the product engine's ``bank_word`` register meets with at least +1.80 ns at the slow corner. If the engine moves into band N or band S next to the neck instead, as with the neck keep-out that was tried (*Routing demand*, below), the same pin is 894.56 + 699.43 = 1,594.0 um away from the near edge of band N (y = 847.61 um), and band S is the mirror case. The farthest read is then still 5% shorter than the base's and needs about 2.3 ns of wire.

Run 32, without the keep-out, placed at -0.686 ns of worst setup, and its clock tree repair ended at -0.788 ns on the accumulator loop, whose path spread over 770 um of band S. The base's clock tree repair met at +0.002 ns, with that path spread over about 300 um. With the neck keep-out, run 41 placed at -0.028 ns, against -0.534 ns without it in run 40 (worst setup at detailed placement, on placement estimates), but the keep-out was dropped for its routing. These figures are from *Runs 32 to 44*, in the run records.

The ready decision has 7.518 - 4.9 - 0.225 = 2.39 ns from ``snap_valid``, less the ready flop's setup and OCV. In run 31's sign-off timing of the base, the setup of ``sg13g2_sdfrbpq_1`` took 0.37 ns and the ready flop's derated early clock (2.173 ns) came 0.25 ns before the reference arrival (2.421 ns), which left 1.78 ns from the pin to the D pin. The path, an input ``buf_16`` at the pin followed by six gates beside the ready flops, took 1.67 ns and had +0.105 ns. The ready flops stood 397 um east and 15 um north of ``snap_valid``, about 410 um away, between the west pins and the covariance lane in the spine. The spine's west edge is at the same x in both outlines, and the compact's ready flops belong at the same distance, near (400, 1,170) um, which is inside band N below its last rows at 1,231 um. The wire from the pin is then as in the base. With the spare cluster beside the ready logic instead of around it (*Spare cells of the compact*, below), we expect the base's ready decision to return towards release 1.2's +0.487 ns. This is an estimate, because the cluster beside the logic has not been built.

Routing demand
~~~~~~~~~~~~~~

We measured the base's routing demand by region. Run 31's clock tree database was globally routed again with the layers and reserves of ``flow/grt.tcl``, which gave exactly run 31's totals (Metal2 60.5%, Metal3 51.6%, Metal4 31.8% and Metal5 22.0% of the capacity that the reserves leave). ``scripts/congestion_regions.tcl`` then sums the usage and the capacity of each gcell into regions, and the table below gives the vertical (Metal2 and Metal4) and horizontal (Metal3 and Metal5) usage of each. Signals cross an SRAM row only in the spine, since the macros block Metal1 to Metal4 and Metal5 runs east to west. Nearly every net between band N and band S therefore passes the spine at the centre rows, which we call the neck. A dozen or so use the die's 10 um margin beside the banks.

To scale the base's figures to the compact, we assume that the same nets cross each region. A region then keeps its demand across a cut, and its capacity across a cut scales with its open width for the vertical layers and its open height for the horizontal ones. Inside a band's west and east parts the banks are as wide as in the base, so the wires along the band keep their length and the band is 498 / 404 = 1.23 times shorter. In the spine the width falls by 638 / 388 = 1.65. Over the whole core the wires shrink with the core's side, by about sqrt(0.770) = 0.88, while the capacity shrinks with its area. The mean usage therefore rises by about 14%, to roughly 69% on Metal2. The compact's figures in the table are estimates on these rules.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 16 18

   * - region
     - base, um
     - compact, um
     - base usage, vertical and horizontal
     - compact, estimated at the base's reserves
   * - band N, west and east parts
     - 2 x 703 x 498
     - 2 x 703 x 404
     - 35%, 31%
     - 35%, 39%
   * - band S, west and east parts
     - 2 x 703 x 502
     - 2 x 703 x 404
     - 34%, 34%
     - 34%, 42%
   * - spine at band N
     - 638 x 498
     - 388 x 404, of which 119 um of height is the basis RAM
     - 48%, 47%
     - 79%, 78%, up to 93%
   * - spine at the centre rows (neck)
     - 638 x 296
     - 388 x 296
     - 83%, 35%
     - 137%, 35%
   * - spine at band S
     - 638 x 502
     - 388 x 404
     - 50%, 45%
     - 83%, 56%
   * - spine, south end
     - 638 x 137
     - 388 x 137
     - 24%, 20%
     - 40%, 20%
   * - spine, north end
     - 638 x 140, the basis RAM
     - 388 x 140, the pocket above the basis RAM, without rows
     - 3%, 1%
     - not scaled, no cells
   * - centre-row ends, the keep-outs of ``flow/place.tcl``
     - 2 x 120 x 416
     - 2 x 120 x 416
     - 67%, 42%
     - 111%, 42%
   * - over the bank rows, Metal5
     - eight banks and halos
     - the same
     - 0.4%
     - 0.4%

The neck is the expected hot spot. In the base, 1,004 wires cross its lower edge, 1,041 its middle and 1,151 its upper edge, and at mid-height Metal2 and Metal4 leave 369 and 908 free tracks of 1,335 each, 1,277 in all. At the base's reserves the compact's neck has 1,277 x 388 / 638 = 776 tracks for the same crossings, or 129% to 148%. The soft keep-outs at the centre-row ends (60 um into the spine and over the bank ends, from 60 um below to 60 um above the centre rows, at x = 652.9 to 772.9 um and 1,040.6 to 1,160.6 um) keep cell pins off the tracks beside the bank ends but cannot widen the neck.

Run 32, the first compact floorplan with cells in the neck, bore this out. Its clock tree database, taken through global routing alone at the base's reserves, left 11,629 overflows, 2,975 on Metal2 and 8,155 on Metal4, nearly all vertical. They were spread over the centre rows across the whole width, because the wires that did not fit through the neck were routed over the SRAMs, where there is no vertical capacity. The compact therefore keeps 0.25 of Metal2 and none of Metal4 in reserve over the whole core, against the base's 0.65 and 0.15, and Metal3 and Metal5 keep the base's 0.5 and 0.10 (``routing_reserve`` in ``flow/configs.tcl``, which ``flow/grt.tcl`` sets as layer adjustments). The table gives the global routes at lower reserves, on run 32's tree database and on run 40's, whose ties are shared, with the neck's tracks at mid-height scaled from the base's by the share of each layer that the reserve leaves.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Metal2 and Metal4 reserves
     - neck tracks at mid-height, estimated
     - overflows, run 32's tree database
     - total wirelength
   * - 0.65 and 0.15, the base's
     - 776
     - 11,629
     - 6,627,837 um
   * - 0.50 and 0.10
     - 905
     - 6,271
     -
   * - 0.35 and 0.05
     - 1,034
     - 1,194, mostly over the lower centre row
     - 6,062,349 um
   * - 0.30 and 0.05
     - 1,066
     - 413 on run 40's, at the outer ends of the lower centre row
     - 5,671,454 um
   * - 0.25 and none, the compact's
     - 1,131
     - none on run 40's
     - 5,515,617 um

At 0.30 and 0.05 the neck has (369 x 0.70 / 0.35 + 908 x 0.95 / 0.85) x 388 / 638 = 1,066 tracks, or 94% to 108% of the base's crossings, and at the compact's 0.25 and none (369 x 0.75 / 0.35 + 908 / 0.85) x 388 / 638 = 1,131 tracks, or 89% to 102% of them. On run 32's database the global routes were 5% longer than the base's 5,754,571 um in run 31, where the scaling above took them as 12% shorter, and on run 40's, with the ties shared, 1% to 4% shorter.

The lower Metal2 reserve risks a longer detailed route and more violations, because Metal2 also carries the cells' pin access, and Metal4 with no reserve leaves the detailed router no spare track where the global routes fill it. Two ways of freeing the neck were tried and dropped. Removing the neck's 90 rows left 83% of the remaining rows taken after repair, and the clock tree stage's legalization failed (run 38). A soft placement blockage over the spine between the centre rows for global placement (``neck_keepout`` in ``flow/place.tcl``) improved placed timing by half a nanosecond, but it pushed the engines into the bands and their wires across the whole neck, and run 42 left 6,402 overflows and 7.35 mm of wire. The neck therefore keeps its rows and its cells.

The second hot spot is the top of the spine beside the basis RAM. The basis RAM takes 119 um of band N's 404 um in the spine, and the traffic across the spine at band N passes in the remaining 285 um of open height, with Metal5 also over the basis RAM. In the base, 540 to 810 wires crossed the spine at band N (673 at its middle). At the reserves of Metal3 and Metal5, which are the base's, the compact has about 326 Metal3 and 515 Metal5 tracks below the basis RAM and some 30 Metal5 tracks over it, about 870 in all. The usage comes to about 62% to 93%, and 77% at the middle. The basis RAM's own pins face down into the same area.

Clock tree
~~~~~~~~~~

The tree is the base's (*Clock tree*, above). ``flow/cts.tcl`` takes the band rows from the floorplan, at y = 356.3 um and 1,046.1 um with the trunk at x = 906.8 um. Each branch still has three segments, since ceil(897 / 400) = 3 as ceil(1,022 / 400) = 3 in the base. The segments are 299 um long instead of 341 um, and the trunk stages 345 to 369 um instead of 393 to 417 um. The path to the far end of a north branch is 1,806 um instead of 2,055 um.

In run 31's routed base, the output of the last north-west branch buffer is reached at 1.29 ns at the slow corner, about 0.18 ns for each ``buf_16`` stage, including the stage's wire (about 0.18 fF per um) and its load. The same seven stages remain, and only the wire part shrinks. At roughly 1 ps per fF, the 249 um less wire (about 45 fF) and the shorter wire delay bring the far end about 0.08 ns earlier. The local trees keep their leaves of eight sinks within 100 um, and at 65% each tap's registers lie closer together, which may gain a few tens of ps more. We therefore estimate an insertion delay of about 2.0 to 2.55 ns at the slow corner (mean about 2.3 ns), against the limit of 2.7 ns and the base's 2.114 to 2.637 ns (mean 2.421 ns). Scaling the whole trunk and branch delay with the branch length (897 / 1,022) would promise 0.16 ns, but the number of stages does not change.

Power and supply
~~~~~~~~~~~~~~~~

The base draws 38.57 mW on the workload at sign-off in run 31, 8.05 mW in the clock network, 12.13 mW in the registers, 16.29 mW in the logic and buffers and 2.10 mW in the SRAMs (run 25: 7.7, 11.9, 16.3 and 2.1 mW, *Power*, above). From sign-off's activity and extraction of run 31's base, the wires carry 769 pF at the typical corner and take 10.08 mW of switching power, 7.50 mW on data nets and 2.58 mW in the clock network. The pins take 5.85 mW and the cells' internal power is 22.63 mW.

Only the wire part scales with the outline. Wires that follow the core shrink by about 12%, but the wiring along the banks, which are as wide as in the base, keeps its length, and run 32's global routes came out 5% longer than the base's (*Routing demand*, above). We therefore allow for anything from 12% less to 5% more wire power, 1.2 mW less to 0.5 mW more. Fewer and smaller repair buffers (11,574 data buffers with 2.75 mW of internal power in the base) save perhaps another 0.1 to 0.3 mW. The 12 extra spare flops of the grid add about 0.16 mW (*Spare cells of the compact*, below). The estimate is therefore 37.2 to 39.2 mW for the compact, at least 0.8 mW under 40 mW, and rev B adds about 0.04 mW, as in run 31.

The power grid keeps the base's pitches: Metal5 stripes of 2.2 um at 37.8 um, TopMetal1 stripes of 6.0 um at 75.6 um, and Metal5 stripes of 2.2 um at 20 um over each SRAM. On the narrower die there are 23 TopMetal1 stripes on VDD and 24 on VSS, instead of 27 each. With the chip's TopMetal2 straps every 150 um as assumed in :doc:`integration`, the block is fed at 23 x 10 = 230 points on VDD and 24 x 9 = 216 on VSS, against 297 and 270 in the base. The drop grows with the current per feed point on a grid of the same pitch, and the current is about the base's. The base's 0.56 mV (0.047%) then becomes about 0.56 x 297 / 230 = 0.72 mV on VDD and 0.56 x 270 / 216 = 0.70 mV on VSS, or 0.06% of 1.2 V. This is an estimate from the base's analysis, and it is fifty times under the limit of 3%.

Spare cells of the compact
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact keeps the base's masters, counts, clusters and connections (*Spare cells*, above), with a finer grid and the ready cluster beside the ready logic.

*Grid pitch.* A fix through the grid adds up to 2p of wire on a grid of pitch p. Release 1.3's trial fixes measured 0.76 ps per um of detour behind a buffer and up to 2.0 ps per um behind a strength-1 cell (*Runs 26 to 31*, in the run records), so the base's 170 um pitch can cost 2 x 170 x 2.0 = 0.68 ns behind such a cell, more than the grid's bar of 0.5 ns. The compact uses p = 120 um. Behind a strength-1 cell the worst detour is then 2 x 120 x 2.0 = 0.48 ns, and behind a buffer 2 x 120 x 0.76 = 0.18 ns, both within 0.5 ns.

*Scan limit.* The base has 7 x 791 + 789 = 6,326 flops in its eight chains, 50 of them spares, so 6,276 logic flops. Eight chains of at most 800 hold 6,400 flops, which leaves 6,400 - 6,276 - 14 = 110 for the grid once the clusters' 14 are in. Since every other node has a flop, the grid may have about 220 nodes.

*Nodes.* At 120 um the grid has 15 columns from x = 70.08 um, half a pitch inside the core, and 11 lines from y = 71.34 um, 165 points in all. With the compact's SRAM boxes, 65 of them are dropped because their 40 um square reaches into an SRAM's 20 um halo. Three more, columns 6 to 8 of the top line at y = 1,271.34 um, fall in the pocket above the basis RAM and are dropped for want of rows. That leaves 97 nodes, 48 with a scan flop and a ``buf_2`` and 49 with a ``mux2`` and a ``dlygate4sd3_1``, well under the 220 that the chains allow.

*Count and cost.* With 97 nodes the compact has 192 + 70 + 97 x 7 = 941 spares, 62 of them flops, and 47 + 20 + 3 x 48 + 2 x 49 = 309 tie cells. They take 11,855 um2 and the ties 2,243 um2, 14,098 um2 in all, against 11,377 um2 in the base. That is 1.8% of the cells and 0.6 points of utilization. The chains then hold 6,276 + 62 = 6,338 flops, about 792 each. In release 1.3 the spares cost 0.67 mW, of which 0.36 mW was in the clock network to the 50 spare flops, or about 13.4 uW for each spare flop. With 62 spare flops the estimate is 0.83 mW, 0.16 mW more than in the base.

*Ready cluster.* In release 1.3 the ready cluster stood around the ready logic and took half its sites, which cost the base 0.38 ns of its ready decision (+0.487 ns in release 1.2, +0.105 ns in release 1.3). The compact places it beside the logic instead (``spare_ready_side east``), 8 um east of the easternmost ready register and at their mean height, where it leaves the ready logic its sites. This arrangement was not tried in release 1.3. Its 192 cells and 47 ties, each with a free site beside it, make a square of about 72 um, which runs from 8 to 80 um east of that register. Since the cluster no longer surrounds its registers, the compact allows it a reach of 120 um from their mean place instead of the base's 60 um. With the cluster's far edge 80 um east of the easternmost register, that leaves about 40 um for the registers' spread east of their mean. In run 31 they spread 53 um (from x = 397 to 491 um about a mean of 437 um), which would give a reach of 134 um and fail the floorplan check. The ready registers must therefore stand closer together than in the base.

Rev B of the compact pays for the cluster's new place. Rev B takes its release flags and 93 gates from the ready cluster, whose cells stood within 38 um of the ready registers in the base. Beside the logic, the cluster's nearest cells are about 93 um east of the ready flops if the registers stand as in run 31. Rev B's path into the ready flops then gains a leg out to the cluster and one back, about 190 to 260 um of wire. At 0.76 ps per um that costs 0.14 to 0.20 ns. Strength-1 cells drive both legs, the ``xnor2_1`` that compares the parities into the cluster and the last ``a21oi_1`` back, and at 2.0 ps per um they would cost 0.38 to 0.52 ns. In run 31, rev B's worst path into the ready flops, from ``u_snap_in.expected_beat[1]`` through six cluster spares, had +0.278 ns, and its ready decision +0.607 ns from ``snap_valid``. Rev B of the compact would keep only about 0.1 ns on that path at the buffered rate, and it needs a spare ``buf_2`` at the start of each leg to avoid a miss.
