# Alchiba-EBT eigenbeam tracker (`ebtrack`)

The multi-satellite eigenbeam tracker of the gateway beamformer chip. It takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix in two sets of four two-port SRAM banks, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights, and a register ring slice on the south edge gives software its controls. The block is hardened flat in IHP SG13G2 at 133 MHz with nine SRAMs. Two revisions ship: the base, and rev B, which lets the next snapshot in earlier. The base carries spare cells, and rev B is made from them by a metal-only ECO on the routed base, so a rev B respin changes only the masks from Metal1 to Metal5. A compact derivative, `ebtrack_compact`, puts the same netlist into an outline sized for 65% starting utilization, 23% smaller than the base's. The same flow builds it, and it is not signed off (*Release 1.4*, below).

![Routed ebtrack, run 47](doc/images/ebtrack_routed.png)

The picture is the base's final database of run 47, with its spare cells: set 0 banks in the north row and upper centre row, set 1 in the lower centre row and the south row, the basis RAM at the north end of the spine, snapshot pins on the west edge and weight pins on the east edge, and the vertical TopMetal1 stripes of the block grid over the routed logic.

![Routed ebtrack_compact, run 43](doc/images/ebtrack_compact_routed.png)

The second picture is the compact derivative's routed database of run 43, on the RTL before release 1.4 and before its ECO rounds: the same bank rows in a die 23% smaller, the basis RAM under the north row with the pocket above it left empty, and the 388 um neck between the centre rows through which every wire between the bands passes.

## Targets and results

Both revisions are **signed off** at release 1.4, commit 7a707e5, and that is the release to take. Run 47 is its release run. The base was built from synthesis to GDS and its views on a fresh clone of 4a5ad7d with an empty `build/`, and the clone was then moved on to 41fec0f and 7a707e5, whose changes (the testbench, the documents and the rev B ECO script) none of the base's stages read, so no base stage ran again. The base's `--record` pass started at 41fec0f and ended at 7a707e5, and everything after it ran at 7a707e5. Rev B was built there with `make revb-eco`. Sign-off ran on that checkout as `make signoff-base` and `make signoff-revb-all` with `SIGNOFF_FLAGS=--record`, then `make signoff-base SIGNOFF_FLAGS=--release` and, for rev B, `signoff run signoff/ebtrack_revb.toml --release` alone into `build/signoff/ebtrack_revb_release`, since its record pass had run rev B's own checks on the same checkout. The `--release` passes ended `SIGNOFF PASS ebtrack` (30 checks passed) and `SIGNOFF PASS ebtrack_revb` (31 passed, the frozen check with `base_layers` and the TopMetal layers included), with the power goal met in both, in modes `func` and `shift` at the slow, typical and fast corners. Every one of the project's own checks passed on both. `make signoff` as a whole was not run, because it also builds the compact derivative, whose flow was stopped in detailed routing (see *Release 1.4*). `runs/47-excerpts.txt` holds the verdict lines and the own checks as printed, and `runs/signoff.csv` the figures of the `--record` passes.

Every figure of the base and rev B below is from run 47. The compact derivative's are from run 43, the flow's own, on the RTL before release 1.4, since it has not been through sign-off. The records are `runs/16-ring-resets.rst` (the ring reset repair and run 47), `runs/14-spares.rst` (spares and the metal-only rev B), `runs/10-closure.rst` (base), `runs/11-revb-eco.rst` and `runs/12-revb-id.rst` (rev B) and `runs/13-power.rst` (power).

| target | limit | base | rev B | compact derivative, run 43 (not signed off) | state of the base and rev B |
|---|---|---|---|---|---|
| core clock, setup at the slow corner | 7.518 ns | +0.204 ns (func), into `shared_product[189]`; +1.229 ns at typical | +0.105 ns, the ready flops from `u_snap_in.expected_beat[1]`; +1.380 ns at typical | -1.581 ns routed and -1.280 ns after the first ECO round's repair, on the accumulator loop: missed, in `signoff/pending` | met |
| hold, every mode and corner | 0 ns | +0.034 ns worst (shift, fast, into `u_product.factor_col[0][23]`) | +0.034 ns (shift, fast) | +0.009 ns at the fast corner on the routed extraction, before the ECO rounds | met |
| recovery and removal | 0 ns | +2.017 and +0.685 ns at slow | +2.010 and +0.685 ns at slow | not run | met |
| scan shift, both clocks at 40 ns | 0 ns | +3.213 ns of setup in mode `shift` | +2.774 ns | not run | met |
| power on the workload, typical corner | 40 mW | 38.46 mW, 8.29 mW of it in the clock network | 38.48 mW, 8.29 mW of it in the clock network | not run (37.2 to 39.2 mW planned) | met |
| throughput, `bench_block_cycles` | 8,448 cycles | 8,448 | 8,448 | the base's RTL and netlist | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 12 of 12 runs, 100% lines, 97.5% branches, 29/30 and 20/20 | 12 of 12 runs with `+rev=b`, `ID` read as 0xEB02, 100% lines, 97.6% branches, 29/30 and 20/20 | the base's RTL and netlist before release 1.4 | met |
| gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | 24 of 24, `ID` read as 0xEB02 | not run | met |
| equivalence | final netlist equal to the synthesized one, RTL equal | passed, with the spares in | passed against the rev B RTL and netlist | not run | met |
| core insertion delay (own check, extracted) | 2.7 ns | 2.090 to 2.700 ns (latest register 2.69992 ns), mean 2.430 ns | 2.090 to 2.700 ns, mean 2.431 ns | 2.199 to 2.557 ns, mean 2.414 ns, at the tree stage on placement estimates; the extracted check not run | met, with 0.08 ps to spare |
| port registers near the mean arrival | 300 ps | -0.114 to +0.095 ns (own check); sign-off port skew passed | -0.114 to +0.094 ns (own check); sign-off port skew passed | not run | met |
| clock pin slew at typical | 150 ps | 137.6 ps worst | 137.6 ps | not run | met |
| slew, capacitance and fanout | Liberty and SDC limits | none over at any corner or mode | none over | not run after the ECO rounds | met |
| planned size | 46,077 logic cells (the plan's corrected size), ceiling 66,000 | 45,841 logic cells, 93,035 with ABC buffers | 45,934 logic cells, 93,229 with ABC buffers | the base's netlist before release 1.4 | met |
| outline, frozen | die area 3,289,900 to 3,296,500 um2 | die 2,064.48 x 1,595.16 um (3,293,176 um2), core 2,044.32 x 1,572.48 um | the same (frozen) | its own goal of 2,528,000 to 2,546,000 um2: die 1,813.92 x 1,402.38 um (2,543,805 um2), core 1,793.76 x 1,379.70 um, in `signoff/pending` since the requirements state no second outline | met |
| scan | 8 core chains of at most 800 flops, 1 ring chain | 7 of 791 and one of 789, spare flops included, ring chain of 79, all shifted through | the same chains, all shifted through | 7 of 793 and one of 787, spare flops included, ring chain of 74 (floorplan check); the shift simulation not run | met |
| routing | no violation, signals on Metal1 to Metal5 | 0 violations, no signal above Metal5 | the same | 0 violations after run 43's detailed routing, no signal above Metal5 | met |
| TopMetal2 | no shape, TM2.bR | no shape (own check on the GDS) | no shape | not run, no GDS | met |
| antennas, DRC and LVS | clean, no waiver | no antenna violation, DRC and LVS passed with the kit's decks | the same | no antenna violation in run 43's router; DRC and LVS not run | met |
| static IR drop | 3% per rail | 0.055% (0.66 mV) | 0.055% (0.66 mV) | not run (about 0.06% planned) | met |

Against release 1.3 (run 31), with the ring reset repair and the base laid out again:

| figure | run 31, base | run 31, rev B | run 47, base | run 47, rev B |
|---|---|---|---|---|
| setup at slow, sign-off | +0.105 ns | +0.107 ns | +0.204 ns | +0.105 ns |
| hold, worst mode and corner | +0.006 ns | +0.007 ns | +0.034 ns | +0.034 ns |
| ready decision from `snap_valid` and `snap_sos`, flow's last report at slow | +0.105 and +0.208 ns | +0.607 and +0.529 ns | +0.461 and +0.605 ns | +0.861 and +0.746 ns |
| latest core register's insertion at slow | 2.637 ns | 2.637 ns | 2.700 ns | 2.700 ns |
| clock pin slew at typical, of 150 ps | 147.4 ps | 147.4 ps | 137.6 ps | 137.6 ps |
| power on the workload | 38.57 mW | 38.61 mW | 38.46 mW | 38.48 mW |
| logic cells | 46,072 | 45,008 | 45,841 | 45,934 |
| cell area | 1,041,535 um2 | 1,041,535 um2 | 1,039,252 um2 | 1,039,252 um2 |

Rev B's ECO, from sign-off's frozen check against the base's final database:

| figure | limit | release 1.3 (run 31) | release 1.4 (run 47) |
|---|---|---|---|
| cells added | 150 | 0 | 0 |
| cells removed | | 0 | 0 |
| existing cells moved | 400 | 0 | 0 |
| cells resized | | 0 | 0 |
| filler cells changed | | none (`base_layers` held) | none (`base_layers` held) |
| nets rerouted | | 298 | 265 |
| spares used | | 136 gates, 3 buffers and 8 flops | 124 gates, one more gate as a copy of the base's `_151740_`, and 8 flops |
| masks that a respin changes | | Metal1 to Metal5 and Via1 to Via4 (`make revb-mask-diff`); TopVia1, TopMetal1, TopVia2 and TopMetal2 held by the frozen check | Metal1 to Metal5 and Via1 to Via4 (`make revb-mask-diff`, 9 layers differ); TopVia1, TopMetal1, TopVia2 and TopMetal2 held by the frozen check |
| ports, pins, pin order, outline, clock tree | unchanged | unchanged | unchanged |
| equivalence | against the rev B RTL and netlist | passed | passed |

The rev B change reaches exactly these registers, and the netlist proof (`make revb-diff`) allows only them and shows that each of them changes: the two ready flops `u_snap_in.ready` and `snap_ready`, the read data bits `ack_data[0]` and `ack_data[1]` that `ID` changes from 0xEB01 to 0xEB02, and the eight new release flags `u_snap_in.u_ready.slot_free[0]` to `[7]`, which are the spare flops `spare_ready_sdfrbpq_1_73`, `_57`, `_97`, `_85`, `_19`, `_29`, `_39` and `_65` of the base. The ECO also moves one input of the base's xnor `_157246_`, which forms `u_snap_in.lane_parity`'s next value, from the base's lane advance gate `_151740_` in mid-die to a spare copy of that gate beside it (`spare_ready_nor2_1_144`). The function is the same, and the equivalence check covers it.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst` with the ring register map, the reset rules and `ID` for each revision), the integration notes with both revisions and the spare cells, the generated pin tables and the pin timing generated from the release run's views (`doc/integration.rst`, `doc/pin_timing_generated.rst`), the design review table (`doc/design_review.rst`), the reference model, the RTL with all nine SRAMs, frozen at 51afde2 and changed since only by the ring reset repair (7848484 and 5267ef3), and the top-level testbench with its SRAM port model, coverage and mutants in CI. The flow runs from synthesis to GDS and the hand-off views for both revisions, with scan stitched by placement, a clock trunk up the spine with each local tree stage sized to its load, a power grid fed from TopMetal1, SRAM read capture registers placed at their pins, a buffer on every net that an SRAM row separates from its driver, data buffers with slack stepped down after the tree, repair at global route, two ECO rounds on extracted parasitics, spare cells placed after global placement, and rev B as a metal-only ECO on the routed base that takes its cells from the spares. `make check-reset-edges` checks that the resets that the ring slice and the register block read change only at an edge of their clock. `make power-breakdown` splits each revision's sign-off power by class and by unit, and `make trial-fix` measures what a fix through the spare grid costs. The same stage scripts build the compact derivative from the settings of its configuration, the stages read the SDC as sign-off does, and the flow's last timing report agrees with sign-off's (`make timing-agreement`).

Open, and known weaknesses:

- The compact derivative is not signed off. Run 43, on the RTL before release 1.4, routed clean but missed setup by more than a nanosecond on the accumulator loop, and its die-area goal is not stated by the requirements. Both stand in `signoff/pending`. Run 47 built it again on the repaired RTL as far as global routing (no overflow, -0.356 ns after the repair there) and stopped it in detailed routing to free the cores for sign-off, so it has no final database at this release. A placement region for the accumulator file (review finding DR37) was tried once (run 44), and global placement stopped in the region.
- The latest core register's insertion is 2.69992 ns at the slow corner, 0.08 ps under the 2.7 ns limit. The tree stage pads registers up to a cap below the limit, and the ECO rounds add the rest.
- The ring reset repair is checked by the bench in zero-delay RTL and netlist runs and by the reset edge check on the RTL. No gate-level run with cell delays drops a reset just before an edge. On the RTL before the repair the `crossing` run stops at the first slice's port, before its check of the second slice (`runs/16-ring-resets.rst`).
- Rev B's ECO copies a far input of a cut point only one gate deep, and only where the gate is one of the spare masters. On run 47's base that is enough, with +0.105 ns into the ready flops. Another base layout can need more.
- Review findings on the derivative's plan are open: the neck holds only at reserves that leave detailed routing little room (DR36), the accumulator loop (DR37), a rev B fix's detour to the ready spares beside the logic (DR38), grid nodes up to 213 um from some sites (DR40), grid nodes among the ready registers (DR41) and the power margin (DR42).
- The spares cost about 0.7 mW, against the plan's estimate of up to 0.5 mW (release 1.3's measurement).
- Trial fixes on the grid cost 0.76 ps per um of detour on average behind a buffer, near the plan's 0.83, but up to 2.0 ps per um behind a strength-1 cell, where one detour cost 0.658 ns. The grid's bar of 0.5 ns of slack holds only behind buffers. Hold, routing and antennas of such fixes were not measured, and their parasitics are estimates.
- The `ebt_normalize` read-enable mutant survives sign-off's mutant run (29 of 30 caught), since no port or SRAM pin shows its extra reads. An RTL assertion catches it in the bench (`doc/verification.rst`).
- The set select `acc_set` still reaches every bank port and the product read mux in one cycle. It meets timing, and a registered copy at each bank would give it margin.
- Run 14's 0.8 ns loss inside the global-route stage, between its repair and its last report, was never explained.
- On the base RTL the rev B bench shows the `ID` mismatch only in its `ring` run, since the other eleven stop at their first ready error before their final `ID` read. The four-state reset simulation does not check `ID`.
- Rev B reuses address decodes of the register block, so its shift setup is +2.774 ns against the base's +3.213 ns.
- Rev B awaits the channelizer owner's approval of the overlapped handshake, so both revisions ship.
- The workload power comes from an activity run without cell delays, so glitch power is left out, as sign-off notes.
- OpenROAD's own power recovery (`repair_timing -recover_power`) cost 0.36 to 0.43 ns of setup at global route, and stepping buffers down at global route stopped the repair there with `EST-0104`, so the step-down runs at the tree stage with a 1.0 ns margin (`runs/13-power.rst`).
- Sign-off takes `--record` and `--release` in separate runs, so run 47 ran each sign-off twice on one checkout.

## Release 1.4

Release 1.4 is commit 7a707e5, the checkout of run 47, and both revisions are signed off there. It repairs the ring's resets and lays the base and rev B out again (`runs/16-ring-resets.rst`). The commits after 7a707e5 add only run 47's records, recorded figures and documents.

**Ring resets.** Simulation of both revisions showed four ways in which a reset of one domain alone gave wrong data at the register ring with legal inputs: a data word in the first ring cycle after a ring reset taken as a header, a packet cut by one slice's ring reset carried out whole by the next, a core reset that split the ring slice's state at one `ring_clk` edge, and a ring reset that could leave a mixed value in `CTRL` or repeat the last write (review findings DR45 to DR48). The ring side's reset and both sides of the crossing now take effect at an edge of their own clock, and only `ring_out_valid` still drops at once. The crossing reset clears no flag. `ring_in` is sampled by one flop a bit, a header taken in the last reset cycle marks the next word as its data word, and a write or an answer whose data word comes with `ring_in_valid` low is cut, so it is never carried out and is passed on still marked. The slice starts no request while the ring side of the crossing is in reset (DR49). The interface, the reference model and the integration notes state the new rules, and the ring master must send write data with `ring_in_valid` high. Each case has a test that fails on the RTL before the repair: bench runs `resets`, `ring` and `crossing` for the first two, and for the other two, which a zero-delay simulation cannot show, `make check-reset-edges`, which checks that every reset level that the slice and the register block read changes at an edge of their clock. It runs in CI with its bad case.

**Layout.** The base was laid out again from synthesis. Global routing first overflowed by 46 in the west die margin beside the centre rows (run 45), so the base now keeps 0.60 of Metal2 and 0.10 of Metal4 free instead of 0.65 and 0.15. Rev B's metal-only ECO on the new base first missed setup by 2.459 ns into the ready flops, because the base placed the lane's advance gate in mid-die and the spare assignment drew cone gates to grid nodes far from the ready flops. The ECO now copies such a far input of a cut point into a spare beside it, keeps gates near the ready registers in the ready cluster, and lets the gates next to the registers choose first. Release 1.3's ECO script, which misses on the new base, is the one at ef45466, where it runs on release 1.3's base.

**Also in this release.** `flow/configs.tcl` holds the settings that differ between the base and the compact derivative, and every stage reads them through `flow/settings.tcl`. The stages read the SDC once their parasitics are in, so the port budgets count from the register that sign-off picks, and `make timing-agreement` compares the flow's last report with sign-off's.

## Release 1.3

Release 1.3 is commit ef45466, the checkout of run 31, and both revisions are signed off there. It puts spare cells into the base and makes rev B from them, so that rev B can be taken as a respin of the metal and via masks alone if the channelizer owner approves it after the base's masks are made. `flow/spares.tcl` places 766 spares after global placement: a cluster of 192 by the ready registers, one of 70 by the read data bits that `ID` changes, and a group of seven cells at each of 72 nodes of a 170 um grid (`doc/plan.rst`, *Spare cells*). Rev B's cones are mapped onto the spare masters with a proof, and `flow/eco_revb.tcl` wires free spares into them and reroutes only the changed nets. Runs 28 and 30 passed sign-off in both revisions but failed own checks, which 8349642 and 56cf26e fix (`runs/14-spares.rst`). The commits after ef45466 add only run 31's records, recorded figures and documents. Release 1.2's placement ECO of rev B is replaced by the metal-only one, and 66e672c keeps it buildable. A chip takes the base's views from `build/ebtrack/views` and rev B's from `build/revb/views`, as `doc/integration.rst` describes.

## Release 1.2

Release 1.2 is commit 66e672c, the checkout of run 25, and both revisions were signed off there, with 37.9 mW on the workload in the base and 38.0 mW in rev B against 40 mW, setup +0.070 ns and hold +0.017 ns in both. Rev B was a placement ECO that added 112 cells and removed 25. The RTL, the testbench, the reference model and the constraints are release 1.1's. The clock tree's local stages are sized to their load and the data buffers with slack are stepped down, and the plan's clock tree and power sections describe both, with the power budget and its review. Its figures are in `runs/25-excerpts.txt`, and the commits after 66e672c up to 71a37c7 add only run 25's records, recorded figures and documents.

## Release 1.1

Release 1.1 is commit f40efc1, the checkout of run 23, and both revisions are signed off there. Rev B reads `ID` as 0xEB02, and the integration notes' pin timing comes from run 23's views by `make pin-timing`, which `make signoff` runs. The base is release 1.0's, unchanged: its RTL, constraints and flow scripts are the same, and its final database is byte for byte the same. The commits from f40efc1 to 91ae319 add only run 23's records, recorded figures and documents. A chip takes the base's views from `build/ebtrack/views` and rev B's from `build/revb/views`, as `doc/integration.rst` describes.

## Release 1.0

Release 1.0 is commit ae554e2, the checkout of run 20, and both revisions were signed off there (`SIGNOFF PASS ebtrack`, 30 checks, and `SIGNOFF PASS ebtrack_revb`, 31, with `--release`). The base's stages ran at b21b8bf, whose base inputs ae554e2 leaves unchanged. In release 1.0 `ID` read 0xEB01 in both revisions, and the integration notes' pin timing tables were from run 17's models. Its figures are in `runs/20-excerpts.txt` and `runs/10-closure.rst`.

## Building and testing

The test command is `bash .ci/run`. It installs `patch`, `make`, coreutils, Python 3 and Icarus Verilog from the distribution where they are missing (`apt-get`, run as root), checks that the other tools are installed, runs `signoff run signoff/ebtrack.toml --only lock,design,bench,coverage,mutants`, applies the rev B patch and runs the rev B bench (`make revb-rtl`, then `signoff run signoff/ebtrack_revb.toml --only lock,design,bench`), the flow through global placement and chain stitching with its own checks (`make ci-flow`), `signoff run --early` on the placed database (`make early`), shows that the floorplan check refuses a bad floorplan and spares off their plan (`make check-bad-case`), runs the same three steps for the compact derivative (`make CONFIG=ebtrack_compact ci-flow early check-bad-case`: its flow through chain stitching with the floorplan check, `signoff run signoff/ebtrack_compact.toml --early` on its placed database, and the floorplan check's refusal of a bad floorplan of the derivative), and runs the four-state reset simulation and the reset edge check with their bad cases (`make check-xstate check-xstate-bad check-reset-edges check-reset-edges-bad`). CI took 11 minutes on 7a707e5.

The flow is one Tcl script per stage under `flow/`, each saving a database in the configuration's build folder, `build/ebtrack/` for the base: `make synth floorplan scan pdn place spares stitch repair dpl`, then `make cts grt route eco final gds` (`eco` runs two rounds), and `make views` for the hand-off views (GDS, abstract LEF, netlist, a Liberty model and a SPEF for the slow, typical and fast corners, and the SDC of both modes). A stage reruns when the content of one of its sources changes. `CONFIG=ebtrack_compact` builds the compact derivative into `build/compact/` with the same scripts. Its outline, SRAM places, pin pitches, spare grid, placement density and legalization, routing reserves and tie sharing are settings of the configuration in `flow/configs.tcl`, which every stage reads through `flow/settings.tcl` (`tclsh flow/configs.tcl CONFIG NAME` prints one). The derivative takes the base's synthesized netlist. `flow/timing.tcl` is the flow's last timing report, each mode at each corner in a session of its own as sign-off reads them (`BUILD/timing.txt`), and `make timing-agreement` compares it with sign-off's per-endpoint slacks of the same layout, within 10 ps for the ready flops and the worst hold path. `flow/spares.tcl` puts the spare cells in after global placement, as `flow/spare_plan.tcl` lists them. Rev B is `make revb-eco`: the patch in `eco/` is applied to a copy of the RTL in `build/revb/`, synthesized, the changed registers' cones are mapped onto the spare masters with a proof (`scripts/revb_spare_map.py`), and `flow/eco_revb.tcl` wires free spares of the base's final database into them and routes the changed nets, writing the assignment to `build/revb/spare_assignment.txt`; `make views-revb` gives its views. `make loop-report` writes the accumulator loop's timing report (`LOOP_BUILD=build/revb` for rev B), `make pin-tables` the pin tables of the integration notes, `make pin-timing` their pin timing, arc check and OpenSTA tables from both revisions' views (`RUN_LABEL` names the run in the file), and `make power-breakdown` the workload power of both revisions by class and by unit from their sign-off reports. `make trial-fix` wires grid spares into 28 register inputs of the final database, one OpenROAD session a site, and reports what each detour to a node costs in setup slack against the plan's estimate.

`make signoff` builds the base, rev B and the compact derivative to GDS and their views, runs the project's own checks on all three (the four-state reset simulations once, since the derivative shares the base's RTL and netlist) (utilization and floorplan, insertion delay, TopMetal2, scan shift through every chain, four-state reset simulation, the reset edge check, the views' arc check and the pin tables, each with its bad case, and for rev B the netlist proof that the change stays in the ready logic and the read data bits of `ID`, the proof of the spare mapping, and the layer-by-layer comparison of the two GDS files, which may differ only on Metal1 to Metal5 and their vias), and then `signoff run` on `signoff/ebtrack.toml`, `signoff/ebtrack_revb.toml` and `signoff/ebtrack_compact.toml`, each followed by the timing agreement and its bad case. Once all three are done, it writes the pin timing of their views into the integration notes, runs its two bad cases, and writes the power breakdown of each. `SIGNOFF_FLAGS` passes `--record` or `--release` to all three; the sign-off command takes them in separate runs. The SDC sets no slew limit on clock paths, so there is no own clock-slew script. `make image` redraws the layout picture (`CONFIG=ebtrack_compact` for the derivative's), and `make power-file` writes a configuration's feed points for sign-off from its power grid. Constraints by mode are in `constraints/`, the sign-off configurations in `signoff/`, and the runs in `runs/`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`) and `tclsh`, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module, GNU make, GNU patch, and the IHP SG13G2 kit with its OpenROAD platform (`$PDK_ROOT`, `$FLOW_HOME`).
