Design review
=============

The plan was checked against the requirements before design work, working only from the requirements and the plan. Each finding below came with a failing case. The plan and the specification were fixed as stated, and no requirement was eased. DR9 to DR11 come from a second reading of the plan and the requirements. DR12 to DR21 come from the review of the clock tree sizing and the power budget that the 40 mW limit brought, again from the requirements and the changed plan alone. DR22 to DR34 come from the review of the spare cells that make rev B a metal-only change, on the same terms. DR35 to DR44 come from the review of the compact derivative's plan, from the requirements, the interface and the plan with its new section alone. Their covering runs are in *Runs 32 to 44* of the run records, and the ones that are still open say so. DR45 to DR48 are faults of the ring's resets found in simulation of both revisions and in the crossing's structure, and DR49 to DR53 come from the review of the repaired reset rules, from the requirements, the interface and the plan's reset sections alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - With the carry-forward read of a block's first snapshot on port B of the frozen set, a rev B snapshot that starts two cycles after the last issue reads the same banks in the cycles in which the lane's last four writes land there. The macro has no conflict handling, so R(31,31) or a carried entry is lost, while the base passes.
     - serious
     - Port A belongs to the lane's reads, the carry-forward included. Port B belongs to the lane's writes while a set accumulates and to the product engine's reads while it is frozen, and the sweep starts 8 cycles after the swap, once the writes have landed.
     - bench run ``swap`` (swap at every offset from 1 to 8 cycles, each offset checked), with the SRAM model's port checks on every bank in every run, including one write or read a cycle on port B, and the port B assertion in ``ebt_sram_2p``. The same runs take ``+rev=b`` and check rev B's ready rule; they pass on a stand-in made from the model, and on the rev B RTL and netlists in run 20's sign-off of the rev B configuration (bench and gate-level runs)
   * - DR2
     - With every element at -512-512j, x_i x_j* is 2^19 against a 16-bit entry, and at k = 4 any element above about 45 LSB saturates every entry.
     - serious
     - The term is scaled by 2^-(k+5) with one rounding, so a full-scale input settles at 2^14 and no entry can pass 16,384 (*Covariance update* in the plan). The smallest term that accumulates is stated.
     - bench runs ``fullscale`` and ``threshold`` (full scale, and the threshold at k = 0, 4 and 7), and the bound assertion in ``ebt_cov_update``
   * - DR3
     - If ready rises only after row 31 has issued, a snapshot takes 531 cycles, or 538 if row 0 waits for all beats, against 528.
     - serious
     - Ready for beat 0 is decided a cycle ahead, so it is high in the cycle of entry 527. Row 0 takes x_0 to x_3 from the input register, and the lane stalls only on missing beats.
     - bench run ``workload`` (``FIGURE block_cycles`` must be 8,448) and run ``gaps`` against the model cycle for cycle
   * - DR4
     - At two entries per cycle, pairs such as (5,9) and (5,10) need three element reads, and (30,31) with (31,31) lands twice on y_31.
     - minor
     - The design is built at one entry per cycle, where neither case arises. A second size would need three read ports and a double landing.
     - not built, recorded in the plan's *Sizing*
   * - DR5
     - One ready flop cannot drive the pin alone and also feed the handshake and its own next value.
     - minor
     - Two ready flops share one next value. The pin copy drives only the output buffer.
     - placed timing of ``snap_ready`` in run 5 (+1.415 ns), and the full sign-off of run 17, where the ``snap_ready`` output budget passed with +1.832 ns and the ready decision from ``snap_valid`` with +0.366 ns. In run 20 both revisions' sign-off passed the port budgets, the ready decision from ``snap_valid`` reads +0.266 ns in the base and +0.302 ns in rev B on our extraction, and rev B's equivalence with its RTL, which covers both ready flops, passed
   * - DR6
     - At realistic slews the SRAM input hold at the slow corner is 0.88 to 1.07 ns on DIN and 0.72 to 1.00 ns on ADDR, so a launch flop is 0.35 ns short even with an early SRAM clock.
     - minor
     - The budget gives 0.7 to 1.07 ns, and delay cells are planned on every used SRAM input at both corners.
     - hold at every corner in both modes in the sign-off of run 20, worst +0.034 ns (run 17, +0.035 ns). The SRAM branch is clocked 0.5 ns early, and the hold repair adds the delay cells
   * - DR7
     - Bank transport from the outer corner of a north or south bank to mid-spine is about 1.55 mm, not 1 mm.
     - minor
     - One cycle covers up to 1.6 mm, registered at both ends, and the outer corners are named as the worst case.
     - placed timing of the north-west and north-east bank paths in run 5 (+4.569 and +2.885 ns). In routed run 12 the set select ``acc_set``, which reaches every bank in one cycle without a register at the bank, missed by up to 2.82 ns. With strength 4 repair buffers and a second ECO round it meets in the sign-off of run 17, at +0.387 ns into the product read mux, and the capture of the north-west bank's read data meets at +1.641 ns (Runs 14 to 17 in the run records)
   * - DR8
     - With the ready flop clocked at 2.0 ns and the budget counted from an ideal edge, ready arrives 0.31 ns late.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so the flop keeps its 2.39 ns while it lies within 300 ps of that mean.
     - sign-off port budget and port register skew checks in mode ``func`` of runs 17 and 20, which passed
   * - DR9
     - With R - (R >>> k), negative entries gain 1 per snapshot and positive ones keep their remainder, so uncorrelated noise builds a positive bias on every off-diagonal entry. At k = 8 and 128 rms the bias outweighs a satellite 10 dB below the noise, and a bit-exact model repeats the bias.
     - serious
     - The update rounds once, to nearest, after combining the old value and the new term, R + rnd(P - 32R, k+5), and k is bounded to 0..7.
     - bench run ``float`` (noise and a weak satellite against a floating-point covariance), run ``zero`` (a silent input gives the seeds, and deflation to a zero vector restarts a beam from its seed), and run ``deadband`` (on zero input, entries of both signs decay to the edges of the dead band at k = 4 and k = 7 and stay there)
   * - DR10
     - Nothing said how a snapshot is realigned. After a reset of the tracker alone in mid-snapshot, a beat counter puts elements 12 to 15 in slot 0 and every later snapshot is rotated.
     - serious
     - Beats are discarded until ``snap_sos``, and an early ``snap_sos`` restarts the snapshot at beat 0 while the lane carries on with row 0. Both are counted in ``SOS_ERRORS``.
     - bench runs ``realign`` and ``gaps``
   * - DR11
     - The ring-to-core handshake was undefined when only one side is reset. Reset payload flops clear bit by bit across the crossing, and after a core reset a level or toggle request can execute late or replay an old write.
     - serious
     - The payload registers are not reset and stay stable during an access. Both handshake ends are reset by either reset, and while the core is in reset the slice answers with ``error`` and starts no request.
     - bench runs ``crossing`` and ``resets``
   * - DR12
     - The local tree stages are sized to 0.20 ns of slew at the slow corner, so a clock pin between 0.15 and 0.20 ns at slow passes the rule, and the figure at the typical corner rests on a ratio that the plan did not derive.
     - rejected
     - The clock pin slew limit is sign-off's, 150 ps at the typical corner, and the SDC sets no clock-path limit of its own. The tree stage's estimate at typical is at most 0.129 ns (42 of 6,367 pins over 0.12 ns), and run 23's routed tree read 13% under its own estimate (86.8 ps against 99.4 ps). Sizing to 0.13 ns at slow would give back much of the saving.
     - sign-off's ``clocks`` check in both revisions of run 25, which passed with 144.0 ps at typical, and 147.4 ps in run 31
   * - DR13
     - A clock gate has one drive strength, and the stages behind it may grow to ``buf_8`` or larger, with no rule on the slew at the gate's output. In the second sizing attempt a ``buf_16`` behind a snapshot slot gate slowed the gate's output to 0.275 ns at slow.
     - serious
     - A stage that a gate drives stops at ``buf_8``. The worst gate output slew at the tree stage is then 0.102 ns at typical. The pad cells drive a single pin each.
     - sign-off's ``electrical`` check (Liberty slew at every corner and mode) and ``clocks`` check in both revisions of run 25, which passed
   * - DR14
     - Padding the group means to at most 2.50 ns does not bound the latest register, and with the late derate a register 80 ps above a 2.50 ns mean reaches 2.709 ns.
     - rejected
     - The limit is checked at every register, not by group. ``scripts/check_insertion.tcl`` reads the late arrival of the rising edge at every register clock pin at the slow corner, derates included, and fails above 2.7 ns. The first sizing attempt reached 2.875 ns at the tree stage and was not taken.
     - ``make check-insertion-final`` on both revisions' final layouts in run 25: 2.138 to 2.634 ns, none over 2.7 ns
   * - DR15
     - Rev B adds registers to clock leaves with the tree frozen. A leaf with eight sinks would go to nine, and a leaf sized at the slew edge would go over with more pins.
     - serious
     - The ready registers get two leaves of their own with four and three sinks, and each ready leaf is now at least a ``buf_4``. The ECO takes the nearest ready leaf with a free sink and stops if both are full.
     - rev B sign-off's ``electrical``, ``clocks`` and ``frozen`` checks in run 25, which passed with 112 cells added and none moved
   * - DR16
     - The groups are aligned at the slow corner only, and delay cells and buffers scale differently to the fast corner, which could add skew beyond the 50 ps hold uncertainty.
     - rejected
     - The balance pads and the alignment at slow are unchanged from release 1.1, which met hold at fast in both modes, and the hold repair runs at both corners after the tree.
     - sign-off hold at the fast corner in both modes and both revisions of run 25, worst +0.017 ns (shift mode)
   * - DR17
     - A port register 300 ps from the mean arrival takes 300 ps from a 2.39 ns snapshot budget.
     - rejected
     - As in DR8, the port budgets count from the mean arrival and the port registers must lie within 300 ps of it, which sign-off checks.
     - sign-off port budget and port register skew checks in mode ``func`` of run 25, which passed, and the own check's -0.248 to +0.062 ns around the mean
   * - DR18
     - The plan gave 14 uW for a leaf of 50 fF, where C V^2 f is 9.6 uW, and the clock budget was not derived.
     - minor
     - The figure is corrected, and the budget now comes from the tree stage's estimate with the workload's activity.
     - the sign-off power of run 25, 7.7 mW in the clock network of each revision
   * - DR19
     - The plan gave the product engine about 60% of the cycles, where eight products of 528 cycles are 50% of a block.
     - minor
     - Corrected to half of the cycles.
     - none needed, a figure of the schedule
   * - DR20
     - With run 23's measured logic power and the 2.2 mW it grew after the tree stage, the budget came to 42.1 mW.
     - minor
     - The budget now uses the tree stage's estimate after stage sizing and the step-down of data buffers, plus the growth, with 1.9 mW of margin.
     - the sign-off power of run 25, 37.9 mW in the base and 38.0 mW in rev B
   * - DR21
     - The accumulator file's registers see a clock edge rarely only if it has a gate for each entry.
     - minor
     - The plan now says that it has one gate for each entry. Run 23's breakdown shows a clock edge in 1.3% of the cycles.
     - ``make power-breakdown`` in run 25, where the accumulator file's registers see a clock edge in 1.3% of the cycles
   * - DR22
     - Rev B builds the ready flops' next value from strength-1 spares at the nearest free spare of each master. Three stages that each drive about 80 um of wire lose more than 0.25 ns, and the plan gives rev B's ready decision no slack figure. A metal-only change cannot upsize a gate later.
     - serious
     - The ready cluster stands within 60 um of the ready registers, the ECO assigns each gate to the free spare nearest the cells it connects to, and rev B must keep the 65% snapshot budget with the base's setup target. The slack is reported for both revisions.
     - rev B's setup and ready decision at sign-off of run 31 (+0.607 ns from ``snap_valid``). In run 26 rev B's paths into the ready flops missed setup by 0.057 ns, and cloning spare gates on that path made it worse (-0.229 ns), so the ready leaves now take a pad of about 0.14 ns for useful skew
   * - DR23
     - The ready cluster takes half the sites within 40 um of the ready registers, where the ready decision's logic and the west capture flops stand, so detailed placement pushes that logic out and the 2.39 ns paths lose margin in the base.
     - serious
     - The cluster keeps a free site beside every spare, and the base's margins are judged again with the spares in, against release 1.2.
     - the base's setup and ready decision at sign-off of run 31, against release 1.2's. The ready decision from ``snap_valid`` fell from +0.487 to +0.105 ns and is now the base's worst setup path, which meets
   * - DR24
     - Nothing holds rev B to a metal-only change. A repair, antenna or placement step in its flow could add, resize or move cells, and a repair in the base's later stages could resize a spare flop.
     - serious
     - The ECO scripts refuse to write a database whose instances differ from the base's in name, master, place or orientation. Sign-off's frozen check keeps ``base_layers`` and the TopMetal layers. The spare gates are ``dont_touch``. The spare flops cannot be, since the hold repair buffers their scan inputs (RSZ-3009 when they were), so the ECO takes a spare flop of whatever size the repairs left. The base rebuilds exactly at a fixed thread count, so the rebuilt base is the one that rev B starts from.
     - the ECO scripts' own counts, sign-off's frozen check of rev B with ``base_layers`` and the TopMetal layers, and the comparison of the two GDS files layer by layer (``make revb-mask-diff``) in run 31. In run 26 the frozen check passed all 10 items
   * - DR25
     - Rerouting on Metal1 to Metal5 may clash with metal fill, and regenerating the fill would change more than the rev B nets.
     - minor
     - The block has no metal fill of its own, only filler cells, which the ECO leaves in place. The plan now says so.
     - sign-off DRC of rev B with no waiver, and its frozen check
   * - DR26
     - No spare antenna diodes exist, so an antenna violation on a rev B net can only be mended by routing.
     - minor
     - The cluster nets are short (the cluster lies within 60 um of its registers). A violation would be mended by a layer change. Spare diodes were not added, since each would leave an unconnected input in the base.
     - the antenna check of rev B at sign-off of run 31. Run 26's ECO routed with no antenna violation
   * - DR27
     - The grid pitch leaves out the spare's own delay, and the wire figure was written backwards. The grid had no ``buf_2`` or delay cell, so a fanout or hold fix away from the clusters could not be made in metal, and 0.3 ns is above the accumulator loop's setup slack.
     - minor
     - The figure is corrected to 0.83 ps per um of detour, stated on top of the gate's delay, with 0.5 ns of slack as the bar. Nodes now alternate a scan flop with a ``buf_2`` and a ``mux2`` with a ``dlygate4sd3_1``. Fixes on the loop must use spares that lie closer.
     - ``check_floorplan`` ``spare_cells`` holds each node's group to the plan
   * - DR28
     - With 51 spare flops, placement stitching could give one chain all the ready cluster's flops and reach 801.
     - rejected
     - The stitching sorts all core flops by place and cuts them into eight chains of equal length, the last a few flops shorter (791 and 789 in run 31).
     - ``check_floorplan`` ``scan_chain_length`` and the scan shift simulation of both revisions
   * - DR29
     - The clock tree section still spoke of two ready leaves for the flops that rev B adds, and four leaves could split the two ready flops.
     - minor
     - The section now describes four ready leaves of five or less. The ready registers are placed first in the leaf groups, so both ready flops share a leaf.
     - the tree stage's log and the port register spread of ``check_insertion`` in run 31
   * - DR30
     - The base has 51 flops that its RTL lacks, and in rev B eight of them stand for the release flags under spare names. The reset value of the flags is not stated.
     - minor
     - The flags reset to 0, as ``sg13g2_sdfrbpq_1`` does, and their reset is the ready registers'. Sign-off's equivalence compares both revisions with the spares in. The other spare flops have their reset tied high and load 0 on every clock, and their outputs reach only the next flop's scan input.
     - sign-off's equiv and rtl checks of both revisions in run 31. In run 26 equiv and structure passed on both revisions with the spares in
   * - DR31
     - The spare flops' leaves have no derived power, and the margin quoted was the base's.
     - minor
     - The plan quotes rev B's 2.0 mW and allows up to 0.5 mW for the spares.
     - the workload power of both revisions at sign-off of run 31. The tree stage's estimate of run 26 was 36.81 mW, against 35.86 mW in run 25
   * - DR32
     - If spares brought into use counted as added cells, rev B's 136 gates, 8 flops and a few repair cells would pass the 150-cell limit.
     - rejected
     - Sign-off counts instances that the base lacks. A spare brought into use is an instance of the base, and ``base_layers`` holds every instance. The ECO's report lists the spares used apart.
     - the ECO scripts' own counts, sign-off's frozen check of rev B with ``base_layers`` and the TopMetal layers, and the comparison of the two GDS files layer by layer (``make revb-mask-diff``) in run 31. In run 26 the frozen check passed all 10 items
   * - DR33
     - The ready cluster's anchor named ``u_snap_in`` where the registers live in ``u_snap_in.u_ready``, so a query could miss them.
     - minor
     - The plan names ``u_snap_in.u_ready`` and the two ready flops. The flow stops if it finds fewer than three, and the floorplan check holds the cluster within 60 um of their mean place.
     - ``check_floorplan`` ``spare_cells``, and its bad case with a cluster cell moved 200 um
   * - DR34
     - The rebuilt read data bits add a load to every register that the read mux selects while the old cone keeps its loads, so a net at 8 loads goes to 9.
     - minor
     - The ECO takes such a net from further up its buffer tree where a load is free, or moves one of its loads behind a spare ``buf_2``. It stops if a net of its own passes 8 loads.
     - the fanout check of rev B at sign-off of run 31. In run 26 three loads moved behind spare buffers
   * - DR35
     - The requirements fix the outline at 50% starting utilization at RTL freeze, and the derivative's outline is 64.9% (die 2,543,805 um2, 2,195 um2 under its goal's upper bound). The requirements ask for one design, and no requirement states a second outline.
     - serious
     - The base keeps the requirements' outline and ships unchanged. The derivative is held to limits of its own (``signoff/ebtrack_compact.limits.toml``), whose die-area goal the requirements do not state, so that goal stands in ``signoff/pending`` with this reason. The plan no longer claims the base's outline target for the derivative.
     - the floorplan check of the derivative in CI (utilization against its own 65%) and sign-off's die-area goal on its layout
   * - DR36
     - At reserves of 0.30 on Metal2 and 0.05 on Metal4 the plan's own figures give 1,066 neck tracks against about 1,151 crossings, and run 32's wires came out 5% longer than the base's where the plan had scaled them 12% shorter. With the product engine and accumulator file pushed out of the neck by a keep-out, their nets cross the whole neck.
     - serious
     - Measured, and open. At 0.30 and 0.05 without the keep-out, run 40 still left 413 overflows at the outer ends of the lower centre row. With the keep-out, run 42 left 6,402 and 7.35 mm of wire, so the keep-out is off again. A region adjustment over the neck alone was not tried. A lower starting utilization would widen the neck but is outside the derivative's limits.
     - the global route of every compact run, which stops on any overflow (``GRT-0116``) before detailed routing
   * - DR37
     - The base's accumulator loop spans about 300 um at the tree stage (+0.002 ns), but in run 32 the loop spread over 770 um of band S and missed by 0.788 ns after the tree's repair, since the spine at band S cannot hold the file's 1,536 flops beside the other engines.
     - serious
     - Open. A placement region for the accumulator file (``acc_region``) was tried once in run 44, where global placement stopped with ``GPL-0301`` in the region. A share of the neck for the loop was not tried.
     - ``make loop-report`` in the derivative's sign-off, which no compact run has reached
   * - DR38
     - With the ready cluster beside the ready logic, a rev B fix's two legs add 190 to 260 um of wire, and the outgoing leg starts at an ``xnor2_1`` of the logic. At 2.0 and 0.76 ps per um that leaves +0.02 to -0.08 ns of run 31's +0.278 ns before any buffer delay.
     - serious
     - Open, since rev B of the derivative is not built. Keeping rev B's cone spares within about 40 um of the ready registers and a grid ``buf_2`` among them would answer it.
     - a trial rev B ECO on the derivative's routed base, not run
   * - DR39
     - The plan argues the fit on the netlist alone, but after repair run 38 took 83% of the rows left outside a rowless neck, above the placement density of 0.75, before the tree, the hold cells and the spares.
     - minor
     - The neck keeps its rows (run 40), the ties share one cell among up to eight loads, and legalization has a wider window. The plan quotes the measured figures.
     - the legalization of the detailed placement and tree stages of each compact run (``DPL-0036`` stops the flow)
   * - DR40
     - The grid starts at the core's corner, so the top of band S and the sides of the basis RAM lie 159 to 213 um from a node, 0.64 to 0.85 ns of detour behind a strength-1 cell, and a ``buf_2`` can be 318 um away.
     - minor
     - Open. Grid lines centred in the bands at a 100 um pitch would keep the detour within 0.48 ns and the chains within 800 flops.
     - not measured; the floorplan check counts the nodes but not the distance from a site to its nearest node
   * - DR41
     - The ready cluster's far edge stands about 80 um east of the easternmost ready register, so a spread of 54 um east of the mean gives a reach of 134 um against 120, and two grid nodes fall among the ready registers and inside the cluster's square.
     - minor
     - Measured: run 32's floorplan check found the cluster within 91.0 um. Moving grid groups out of the ready zone was not done.
     - ``check_floorplan`` ``spare_cells`` on each compact run, with its bad case
   * - DR42
     - The power estimate counts 0.1 to 0.3 mW saved by fewer repair buffers, while run 32 needed a large repair and routed longer than the base, so the margin to 40 mW is about 0.4 mW rather than 0.8 mW.
     - minor
     - The plan carries the buffer term both ways and states the smaller margin.
     - sign-off power of the derivative on the workload, not yet run
   * - DR43
     - Static IR drop with the denser rows and fewer feed points (230 on VDD and 216 on VSS).
     - rejected
     - Even twice the plan's 0.72 mV is about 0.12% of 1.2 V, far under 3%.
     - sign-off's static IR of the derivative, not yet run
   * - DR44
     - Insertion delay against 2.7 ns with the shorter branches.
     - rejected
     - The tree keeps its seven stages over shorter wires. Run 32 measured 2.199 to 2.560 ns at the slow corner at the tree stage.
     - the insertion check on the derivative's final layout, not yet run
   * - DR45
     - ``CTRL`` holds 0x0034, and ``ring_rst_n`` is released so that ring cycle y+2 is the slice's first out of reset. In y+1 an answer header 0x4005 passes, and in y+2 its data word 0x8001 arrives with ``ring_in_valid`` high. The slice took 0x8001 as a write of address 0x01 with data 0x0000, wrote ``CTRL``, and ignored a read sent in y+7.
     - serious
     - The framing runs through the reset: ``ring_in`` is sampled every cycle, a header that arrived in the last reset cycle marks the next word as its data word, and that header is dropped.
     - bench run ``resets`` (a header in the last reset cycle with a write and with a read as its data word, ``CTRL`` checked, and the read of y+7 answered in y+13 and y+14)
   * - DR46
     - Slice A passes a write to ``SCRATCH`` of slice B (header 0x8005) and its ring reset falls while the data word is on ``ring_out``. B took the header with 0x0000 as its data word, wrote 0x0000 and answered it, and a packet for a slice further on went on with the same word.
     - serious
     - A write or an answer must carry ``ring_in_valid`` high on its data word. A slice takes one without it as cut, never carries out a cut write and passes a cut packet on still marked. The pins are sampled by one flop each, and ``ring_out_data`` changes only at edges, so the next slice sees a dropping ``ring_out_valid`` as one value.
     - bench run ``crossing`` (the device's own output, cut by its ring reset at phases over the packet and near edges, fed back into it as slice B, ``SCRATCH`` checked for the old value or X) and run ``ring`` (cut writes for this slice and for another, and reads with a low data valid)
   * - DR47
     - A core reset alone falls within the setup window of a ``ring_clk`` edge while the slice waits for a write's acknowledge. The asynchronous crossing reset reached ``waiting``, ``answer_hold`` and ``ring_out_valid`` through logic of different depth, so at that edge ``answer_hold`` rose while no answer header went out, and the write data 0x8001 left as a header.
     - serious
     - The ring side's reset and its crossing reset are asserted at an edge of ``ring_clk``, and the crossing reset clears no flag. Only ``ring_out_valid`` is still cleared at once.
     - ``make check-reset-edges`` (900 resets at every phase of both clocks; each reset level that the slice reads must change at a ``ring_clk`` edge), with its bad case, in CI
   * - DR48
     - A ring reset alone falls within the setup window of the ``clk`` edge of a ``CTRL`` write of 0x0013 over 0x0034. The core side's crossing reset cleared the request synchronizer and ``ack_toggle`` at once, so each ``CTRL`` flop could take the old or the new bit (0x0017 or 0x0030), and two clears at different times could repeat the last write.
     - serious
     - The core side's crossing reset is asserted at an edge of ``clk`` and only blocks accesses, while the acknowledge keeps following the request.
     - ``make check-reset-edges`` (the register block's crossing reset must change at a ``clk`` edge), with its bad case, in CI
   * - DR49
     - A core reset of exactly 120 ns, with a write header in the cycle that ends at the first ``ring_clk`` edge after ``rst_n`` fell. The ring side of the crossing entered reset at the next edge, the slice still toggled the request at the end of r+2 and answered with ``error``, and the core could leave reset just as the request arrived and write.
     - serious
     - The slice starts no request while the ring side of the crossing is in reset, so the last request comes at most two ring edges after the pins fall, well inside the core side's reset.
     - bench run ``resets`` (a write whose header arrives as a 120 ns core reset falls, at 45 phases of the fall, each answered with the error flag and ``SCRATCH`` read back at its reset value). A copy of the RTL that starts the request during the crossing's reset fails it in the 14 phases where ``rst_n`` rises before the request reaches the core
   * - DR50
     - The interface promised an immediate answer to every header that arrives during a core reset, but the ring side of the crossing enters reset one or two ring cycles after ``rst_n`` falls.
     - minor
     - The immediate answer is stated for the ring side of the crossing in reset, and a header in the cycles before is handled as an access in flight.
     - bench runs ``resets`` and ``crossing`` against the model
   * - DR51
     - With ``clk`` starting after ``rst_n`` rises at power-up, the core side of the crossing never sees a reset, and a request flag of 1 against an acknowledge of 0 writes ``CTRL`` in core cycle 0.
     - minor
     - The interface requires both resets low at power-up while both clocks run, for three rising edges of each, and ``clk`` running while ``rst_n`` is low.
     - the four-state reset simulation, whose clocks run through the power-up reset
   * - DR52
     - The plan said that no reset clears the flags, so in a four-state simulation the request would stay unknown and an access in ring cycle 0 would never be answered.
     - rejected
     - The ring reset clears the request flag, which the documents did not say. They now do.
     - the four-state reset simulation (``ring_out_valid`` known after release) and the bench runs from random starts at gate level
   * - DR53
     - The interface did not say what a cut write for the slice itself gives.
     - minor
     - It is dropped and nothing is sent for it, unless the ring side of the crossing is in reset in r+1, where the immediate answer goes out with its data word marked as cut.
     - bench run ``ring`` (cut writes for this slice)
