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

Every y starts at 0. Products are exact complex products, (a + jb)(c + jd) = (ac - bd) + j(ad + bc). The order matters only where saturation is reached, and it is the order above: y_j gets its conjugate terms from rows 0 to j-1 in row order, then row j's own sum. With \|R\| <= 16,384 and \|v\| <= 2^15 every y_i stays below about 5.93 x 10^6, under 2^23, so the product never reaches saturation. The saturation is kept because the projection's result has no such bound by the same argument, although no input has been found that saturates it.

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

A ring access crosses by toggle handshake. The request and acknowledge flags each pass a two-flop ``ebt_sync``, and the write flag, address, write data and read data are held in unreset registers that are stable while they are read on the other side. Both ends of the handshake are reset by ``rst_n`` AND ``ring_rst_n``, through an ``ebt_reset_sync`` on each side, so that a reset of either domain leaves both flags equal and no request is replayed.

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

The RTL is frozen at commit 51afde2. Its synthesized netlist has 93,499 cells, of which 46,077 are logic cells once the ABC buffers are left out. It gives 786,259 um2 of cells, so the core is (786,259 + 819,621) / 0.50 = 3,211,760 um2, or 2,044.32 x 1,572.48 um (3,214,652 um2) after rounding to the row and site grid, with a width 1.300 times the height. The die adds 10.08 um at each side and 11.34 um at the top and bottom, for 2,064.48 x 1,595.16 um and a die area of 3,293,176 um2. The floorplan stage reports 50.0% utilization on this outline, and ``scripts/check_floorplan.tcl`` measures 51.3% on the stitched placement of run 8, where the tie cells and port buffers have been added. The floorplan script now fixes this outline. After the freeze an RTL change needs a reason from a report, a review finding or a failing test.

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
