# Alchiba-EBT eigenbeam tracker (`ebtrack`)

The multi-satellite eigenbeam tracker of the gateway beamformer chip. It takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix in two sets of four two-port SRAM banks, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights, and a register ring slice on the south edge gives software its controls. The block is hardened flat in IHP SG13G2 at 133 MHz with nine SRAMs. Two revisions ship: the base, and rev B, which lets the next snapshot in earlier. The base carries spare cells, and rev B is made from them by a metal-only ECO on the routed base, so a rev B respin changes only the masks from Metal1 to Metal5. A compact derivative, `ebtrack_compact`, puts the same netlist into an outline sized for 65% starting utilization, 23% smaller than the base's. The same flow builds it, and it is not signed off (*Release 1.4, in progress*, below).

![Routed ebtrack, run 31](doc/images/ebtrack_routed.png)

The picture is the base's final database of run 31, with its spare cells: set 0 banks in the north row and upper centre row, set 1 in the lower centre row and the south row, the basis RAM at the north end of the spine, snapshot pins on the west edge and weight pins on the east edge, and the vertical TopMetal1 stripes of the block grid over the routed logic.

![Routed ebtrack_compact, run 43](doc/images/ebtrack_compact_routed.png)

The second picture is the compact derivative's routed database of run 43, before its ECO rounds: the same bank rows in a die 23% smaller, the basis RAM under the north row with the pocket above it left empty, and the 388 um neck between the centre rows through which every wire between the bands passes.

## Targets and results

Both revisions are **signed off** at release 1.3, and that is the release to take. Run 31, the release run, is `make signoff` on a fresh clone of ef45466 with an empty `build/`: first with `SIGNOFF_FLAGS=--record`, then with `SIGNOFF_FLAGS=--release`, with no change of checkout in between. The `--release` pass ended `SIGNOFF PASS ebtrack` (30 checks passed) and `SIGNOFF PASS ebtrack_revb` (31 passed, the frozen check with `base_layers` and the TopMetal layers included), in modes `func` and `shift` at the slow, typical and fast corners, with the power goal met in both, and `make signoff` exited 0 in both passes. Every one of the project's own checks passed on both. `signoff/pending` is empty. `runs/31-excerpts.txt` holds the verdict lines and the own checks as printed, and `runs/signoff.csv` the figures of the `--record` pass.

Every figure of the base and rev B below is from run 31, and the compact derivative's are from run 43, the flow's own, since it has not been through sign-off. The RTL (frozen at 51afde2), the testbench, the reference model, the limits and the rev B patch are release 1.2's. The base now carries 766 spare cells, placed after global placement, and rev B is wired from them by a metal-only ECO on the base's routed database. The records are `runs/14-spares.rst` (spares and the metal-only rev B), `runs/10-closure.rst` (base), `runs/11-revb-eco.rst` and `runs/12-revb-id.rst` (rev B) and `runs/13-power.rst` (power).

| target | limit | base | rev B | compact derivative, run 43 (not signed off) | state of the base and rev B |
|---|---|---|---|---|---|
| core clock, setup at the slow corner | 7.518 ns | +0.105 ns (func), the ready decision from `snap_valid`; +1.019 ns at typical | +0.107 ns; +1.250 ns at typical | -1.581 ns routed and -1.280 ns after the first ECO round's repair, on the accumulator loop: missed, in `signoff/pending` | met |
| hold, every mode and corner | 0 ns | +0.006 ns worst (shift, fast, from `scan_in[4]`) | +0.007 ns | +0.009 ns at the fast corner on the routed extraction, before the ECO rounds | met |
| recovery and removal | 0 ns | met | met | not run | met |
| scan shift, both clocks at 40 ns | 0 ns | +4.117 ns of setup in mode `shift` | +3.679 ns | not run | met |
| power on the workload, typical corner | 40 mW | 38.57 mW, 8.05 mW of it in the clock network | 38.61 mW | not run (37.2 to 39.2 mW planned) | met |
| throughput, `bench_block_cycles` | 8,448 cycles | 8,448 | 8,448 | the base's RTL and netlist | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 12 of 12 runs, 100% lines, 97.5% branches, 29/30 and 20/20 | 12 of 12 runs with `+rev=b`, `ID` read as 0xEB02, 100% lines, 97.6% branches, 29/30 and 20/20 | the base's RTL and netlist | met |
| gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | 24 of 24, `ID` read as 0xEB02 | not run | met |
| equivalence | final netlist equal to the synthesized one, RTL equal | passed, with the spares in | passed against the rev B RTL and netlist | not run | met |
| core insertion delay (own check, extracted) | 2.7 ns | 2.114 to 2.637 ns, mean 2.421 ns | 2.114 to 2.637 ns, mean 2.422 ns | 2.199 to 2.557 ns, mean 2.414 ns, at the tree stage on placement estimates; the extracted check not run | met |
| port registers near the mean arrival | 300 ps | -0.278 to +0.131 ns (own check); sign-off port skew passed | the same | not run | met |
| clock pin slew at typical | 150 ps | 147.4 ps worst | 147.4 ps | not run | met |
| slew, capacitance and fanout | Liberty and SDC limits | none over at any corner or mode | none over | not run after the ECO rounds | met |
| planned size | 46,077 logic cells (the plan's corrected size), ceiling 66,000 | 46,072 logic cells, 93,499 with ABC buffers | 45,008 logic cells, 91,407 with ABC buffers | the base's netlist | met |
| outline, frozen | die area 3,289,900 to 3,296,500 um2 | die 2,064.48 x 1,595.16 um (3,293,176 um2), core 2,044.32 x 1,572.48 um | the same (frozen) | its own goal of 2,528,000 to 2,546,000 um2: die 1,813.92 x 1,402.38 um (2,543,805 um2), core 1,793.76 x 1,379.70 um, in `signoff/pending` since the requirements state no second outline | met |
| scan | 8 core chains of at most 800 flops, 1 ring chain | 7 of 791 and one of 789, spare flops included, ring chain of 74, all shifted through | the same chains, all shifted through | 7 of 793 and one of 787, spare flops included, ring chain of 74 (floorplan check); the shift simulation not run | met |
| routing | no violation, signals on Metal1 to Metal5 | 0 violations, no signal above Metal5 | the same | 0 violations after run 43's detailed routing, no signal above Metal5 | met |
| TopMetal2 | no shape, TM2.bR | no shape (own check on the GDS) | no shape | not run, no GDS | met |
| antennas, DRC and LVS | clean, no waiver | no antenna violation, DRC and LVS passed with the kit's decks | the same | no antenna violation in run 43's router; DRC and LVS not run | met |
| static IR drop | 3% per rail | 0.047% (0.56 mV) | 0.047% (0.57 mV) | not run (about 0.06% planned) | met |

Against release 1.2 (run 25), the margins that the spares touch:

| figure | release 1.2, base and rev B | run 31, base | run 31, rev B |
|---|---|---|---|
| setup at slow, sign-off | +0.070 and +0.070 ns | +0.105 ns | +0.107 ns |
| hold, worst mode and corner | +0.017 and +0.017 ns | +0.006 ns | +0.007 ns |
| clock pin slew at typical, of 150 ps | 144.0 ps | 147.4 ps | 147.4 ps |
| ready decision from `snap_valid` and `snap_sos`, views in OpenSTA at slow | +0.487 and +0.550 ns; rev B +1.038 and +0.846 ns | +0.105 and +0.208 ns | +0.607 and +0.529 ns |
| power on the workload | 37.90 and 37.99 mW | 38.57 mW | 38.61 mW |
| cell area | 1,032,109 um2 | 1,041,535 um2 | 1,041,535 um2 |

The spares cost 0.67 mW of workload power, 0.36 mW of it in the clock network that reaches the spare flops, and 11,377 um2 with their tie cells. Setup did not lose margin overall, but the ready cluster takes half the sites around the ready logic, so the base's ready decision lost 0.38 ns and is now its worst setup path. Hold lost 11 ps and the clock pin slew 3.4 ps of margin, both through placement. The worst hold path is from `scan_in[4]` into the first flop of chain 4, whose order the spare flops changed, and the worst clock slew is on a leaf of four flops without a spare (`runs/14-spares.rst`).

Rev B's ECO, from sign-off's frozen check against the base's final database, beside release 1.2's placement ECO:

| figure | limit | release 1.2 (run 25) | release 1.3 (run 31) |
|---|---|---|---|
| cells added | 150 | 112 | 0 |
| cells removed | | 25 | 0 |
| existing cells moved | 400 | 0 | 0 |
| cells resized | | 0 | 0 |
| filler cells changed | | taken out around the new cells | none (`base_layers` held) |
| nets rerouted | | 269 | 298 |
| spares used | | none | 136 gates, 3 buffers and 8 flops |
| masks that a respin changes | | all base layers | Metal1 to Metal5 and Via1 to Via4 (`make revb-mask-diff`); TopVia1, TopMetal1, TopVia2 and TopMetal2 held by the frozen check |
| ports, pins, pin order, outline, clock tree | unchanged | unchanged | unchanged |
| equivalence | against the rev B RTL and netlist | passed | passed |

The rev B change reaches exactly these registers, and the netlist proof (`make revb-diff`) allows only them and shows that each of them changes: the two ready flops `u_snap_in.ready` and `snap_ready`, the read data bits `ack_data[0]` and `ack_data[1]` that `ID` changes from 0xEB01 to 0xEB02, and the eight new release flags `u_snap_in.u_ready.slot_free[0]` to `[7]`, which are the spare flops `spare_ready_sdfrbpq_1_29`, `_19`, `_65`, `_57`, `_73`, `_48`, `_9` and `_79` of the base.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst` with the ring register map and `ID` for each revision), the integration notes with both revisions and the spare cells, the generated pin tables and the pin timing generated from the release run's views (`doc/integration.rst`, `doc/pin_timing_generated.rst`), the design review table (`doc/design_review.rst`), the reference model, the RTL with all nine SRAMs, frozen at 51afde2, and the top-level testbench with its SRAM port model, coverage and mutants in CI. The flow runs from synthesis to GDS and the hand-off views for both revisions, with scan stitched by placement, a clock trunk up the spine with each local tree stage sized to its load, a power grid fed from TopMetal1, SRAM read capture registers placed at their pins, a buffer on every net that an SRAM row separates from its driver, data buffers with slack stepped down after the tree, repair at global route, two ECO rounds on extracted parasitics, spare cells placed after global placement, and rev B as a metal-only ECO on the routed base that takes its cells from the spares. `make power-breakdown` splits each revision's sign-off power by class and by unit, and `make trial-fix` measures what a fix through the spare grid costs. The same stage scripts build the compact derivative from the settings of its configuration, the stages read the SDC as sign-off does, and the flow's last timing report agrees with sign-off's (`make timing-agreement`).

Open, and known weaknesses:

- The compact derivative is not signed off. It routes clean, but its setup misses by more than a nanosecond on the accumulator loop (*Release 1.4, in progress*), and its die-area goal is not stated by the requirements. Both stand in `signoff/pending`. A placement region for the accumulator file (review finding DR37) was tried once (run 44), and global placement stopped in the region.
- Release 1.4's release run has not been run. Until it is, the base and rev B figures of run 33 are from the flow's last report and sign-off's timing group only.
- The base's ready decision is its worst setup path: +0.105 ns in release 1.3 and +0.052 ns in run 33, against +0.487 ns in release 1.2, since the ready cluster takes half the sites around the ready logic. The derivative puts the cluster beside the logic, which the base does not.
- Hold was +0.006 ns at sign-off in release 1.3 (from `scan_in[4]` in mode `shift` at the fast corner). The flow's stages then read the port budgets from another reference register than sign-off's, which the SDC's new place in each stage mends (+0.031 ns in run 33, where the flow's last report and sign-off agree to the picosecond).
- Review findings on the derivative's plan are open: the neck holds only at reserves that leave detailed routing little room (DR36), the accumulator loop (DR37), a rev B fix's detour to the ready spares beside the logic (DR38), grid nodes up to 213 um from some sites (DR40), grid nodes among the ready registers (DR41) and the power margin (DR42).
- The clock pins see up to 147.4 ps of slew at the typical corner, 2.6 ps under sign-off's limit, on a `buf_4` leaf whose four flops spread over 400 um. The leaves are sized to 0.20 ns of slew at the slow corner (review finding DR12 in `doc/design_review.rst`).
- The spares cost 0.67 mW, against the plan's estimate of up to 0.5 mW.
- The spare mapping knows nothing of arrival times. In run 26 rev B's path into the ready flops, through six strength-1 spares, missed setup by 0.057 ns. Cloning spare gates on it made it worse (-0.229 ns), and it now meets because the base's ready leaves are padded by 0.14 ns.
- Trial fixes on the grid cost 0.76 ps per um of detour on average behind a buffer, near the plan's 0.83, but up to 2.0 ps per um behind a strength-1 cell, where one detour cost 0.658 ns. The grid's bar of 0.5 ns of slack holds only behind buffers. Hold, routing and antennas of such fixes were not measured, and their parasitics are estimates.
- The `ebt_normalize` read-enable mutant survives sign-off's mutant run (29 of 30 caught), since no port or SRAM pin shows its extra reads. An RTL assertion catches it in the bench (`doc/verification.rst`).
- The set select `acc_set` still reaches every bank port and the product read mux in one cycle. It meets timing, and a registered copy at each bank would give it margin.
- Run 14's 0.8 ns loss inside the global-route stage, between its repair and its last report, was never explained.
- On the base RTL the rev B bench shows the `ID` mismatch only in its `ring` run, since the other eleven stop at their first ready error before their final `ID` read. The four-state reset simulation does not check `ID`.
- Rev B reuses address decodes of the register block, so its shift setup is +3.679 ns against the base's +4.117 ns.
- Rev B awaits the channelizer owner's approval of the overlapped handshake, so both revisions ship.
- The workload power comes from an activity run without cell delays, so glitch power is left out, as sign-off notes.
- OpenROAD's own power recovery (`repair_timing -recover_power`) cost 0.36 to 0.43 ns of setup at global route, and stepping buffers down at global route stopped the repair there with `EST-0104`, so the step-down runs at the tree stage with a 1.0 ns margin (`runs/13-power.rst`).
- Sign-off takes `--record` and `--release` in separate runs, so run 31 ran `make signoff` twice on one checkout.

## Release 1.4, in progress

Release 1.4 is not made yet, and release 1.3 stays the one to take. Its release run, `make signoff` with `--record` and then `--release` for all three configurations on one fresh clone, has not been run. The checkout holds three changes.

**One flow for two outlines.** `flow/configs.tcl` holds the settings that differ between the base and the compact derivative, and every stage reads them through `flow/settings.tcl`. The base's databases are unchanged by this up to detailed placement (byte for byte run 31's in run 33).

**The flow's port timing as sign-off reads it.** The stages now read the SDC once their parasitics are in, so the port budgets count from the register that sign-off picks, and `flow/timing.tcl` times each mode at each corner in a session of its own. `make timing-agreement` compares it with sign-off. On run 31's database both gave the ready decision +0.1048 ns and the worst hold +0.0064 ns. Run 33 rebuilt the base from the floorplan with the reordered stages, and rev B on it:

| figure, slow corner unless stated | release 1.3 (run 31), base and rev B | run 33, base, flow's last report and sign-off's timing group | run 33, rev B, the same |
|---|---|---|---|
| worst setup | +0.105 and +0.107 ns | +0.0523 ns, the ready decision from `snap_valid`, in both | +0.182 ns |
| ready decision from `snap_valid` | +0.105 and +0.607 ns | +0.0523 ns | +0.619 ns |
| worst hold | +0.006 and +0.007 ns (shift, fast, `scan_in[4]`) | +0.0314 ns (shift, fast) in both | +0.031 ns |
| rev B ECO | 0 cells added, removed, moved or resized, 298 nets rerouted | | 0 cells added, removed, moved or resized, 274 nets rerouted |

Hold gained 25 ps because the ECO rounds now see the scan inputs at sign-off's slack and repair them to their margin. The base's ready decision lost 53 ps and is still its worst path. In both revisions the flow's last report and sign-off's timing group gave the same slacks to the picosecond, into the ready flops and on the worst hold path. Run 33 had sign-off's timing group only, so its other checks are for the release run.

**The compact derivative.** `ebtrack_compact` has the base's netlist, ports, pin order, clocks, modes, constraints and targets in a die of 1,813.92 x 1,402.38 um (2,543,805 um2, 22.8% less), with a core of 1,793.76 x 1,379.70 um at 64.9% starting utilization (`doc/plan.rst`, *Compact derivative*, and `runs/15-compact.rst`). The basis RAM does not fit between the north banks and stands under the north row, the pocket above it has no rows, the ready spares stand beside the ready logic, and the spare grid has a 120 um pitch. It is **not signed off**:

- The 388 um gap between the centre rows could not take the wires between the bands at the base's routing reserves (11,629 overflows in run 32). With Metal2 and Metal4 at 25% and 0% in reserve and the ties shared by eight loads, run 43 routed with no overflow, no DRC violation and no antenna violation.
- Its setup is missed. Run 43's routed extraction reads -1.581 ns (TNS -1,024 ns), and the first ECO round's repair left -1.280 ns on 879 endpoints, the worst of them into the accumulator file. In run 32 that loop's worst path spread over about 770 um of band S at the tree stage, against about 300 um in the base, since the narrow spine cannot hold the accumulator file beside the other engines.
- Five floorplans were tried (runs 32 to 43). Taking the rows out of the neck or moving the centre rows apart left too little room to legalize, and keeping global placement out of the neck improved placed timing by half a nanosecond but overflowed global routing by 6,402, and a placement region for the accumulator file stopped global placement (run 44). The setup miss stands in `signoff/pending` with its best figure. Run 43's ECO rounds were still routing at this commit, so the derivative has no final database, GDS, views, pin timing, loop report or power breakdown yet, and no sign-off run.
- The requirements fix the outline at 50% starting utilization, and the derivative's die-area goal sizes it for 65%, so that goal is listed in `signoff/pending` too (review finding DR35).

The review of the derivative's plan found ten faults, four of them serious (DR35 to DR38 in `doc/design_review.rst`), and DR36 to DR42 are open.

## Release 1.3

Release 1.3 is commit ef45466, the checkout of run 31, and both revisions are signed off there. It puts spare cells into the base and makes rev B from them, so that rev B can be taken as a respin of the metal and via masks alone if the channelizer owner approves it after the base's masks are made. `flow/spares.tcl` places 766 spares after global placement: a cluster of 192 by the ready registers, one of 70 by the read data bits that `ID` changes, and a group of seven cells at each of 72 nodes of a 170 um grid (`doc/plan.rst`, *Spare cells*). Rev B's cones are mapped onto the spare masters with a proof, and `flow/eco_revb.tcl` wires free spares into them and reroutes only the changed nets. Runs 28 and 30 passed sign-off in both revisions but failed own checks, which 8349642 and 56cf26e fix (`runs/14-spares.rst`). The commits after ef45466 add only run 31's records, recorded figures and documents. Release 1.2's placement ECO of rev B is replaced by the metal-only one, and 66e672c keeps it buildable. A chip takes the base's views from `build/ebtrack/views` and rev B's from `build/revb/views`, as `doc/integration.rst` describes.

## Release 1.2

Release 1.2 is commit 66e672c, the checkout of run 25, and both revisions were signed off there, with 37.9 mW on the workload in the base and 38.0 mW in rev B against 40 mW, setup +0.070 ns and hold +0.017 ns in both. Rev B was a placement ECO that added 112 cells and removed 25. The RTL, the testbench, the reference model and the constraints are release 1.1's. The clock tree's local stages are sized to their load and the data buffers with slack are stepped down, and the plan's clock tree and power sections describe both, with the power budget and its review. Its figures are in `runs/25-excerpts.txt`, and the commits after 66e672c up to 71a37c7 add only run 25's records, recorded figures and documents.

## Release 1.1

Release 1.1 is commit f40efc1, the checkout of run 23, and both revisions are signed off there. Rev B reads `ID` as 0xEB02, and the integration notes' pin timing comes from run 23's views by `make pin-timing`, which `make signoff` runs. The base is release 1.0's, unchanged: its RTL, constraints and flow scripts are the same, and its final database is byte for byte the same. The commits from f40efc1 to 91ae319 add only run 23's records, recorded figures and documents. A chip takes the base's views from `build/ebtrack/views` and rev B's from `build/revb/views`, as `doc/integration.rst` describes.

## Release 1.0

Release 1.0 is commit ae554e2, the checkout of run 20, and both revisions were signed off there (`SIGNOFF PASS ebtrack`, 30 checks, and `SIGNOFF PASS ebtrack_revb`, 31, with `--release`). The base's stages ran at b21b8bf, whose base inputs ae554e2 leaves unchanged. In release 1.0 `ID` read 0xEB01 in both revisions, and the integration notes' pin timing tables were from run 17's models. Its figures are in `runs/20-excerpts.txt` and `runs/10-closure.rst`.

## Building and testing

The test command is `bash .ci/run`. It installs `patch`, `make`, coreutils, Python 3 and Icarus Verilog from the distribution where they are missing (`apt-get`, run as root), checks that the other tools are installed, runs `signoff run signoff/ebtrack.toml --only lock,design,bench,coverage,mutants`, applies the rev B patch and runs the rev B bench (`make revb-rtl`, then `signoff run signoff/ebtrack_revb.toml --only lock,design,bench`), the flow through global placement and chain stitching with its own checks (`make ci-flow`), `signoff run --early` on the placed database (`make early`), shows that the floorplan check refuses a bad floorplan and spares off their plan (`make check-bad-case`), runs the same three steps for the compact derivative (`make CONFIG=ebtrack_compact ci-flow early check-bad-case`: its flow through chain stitching with the floorplan check, `signoff run signoff/ebtrack_compact.toml --early` on its placed database, and the floorplan check's refusal of a bad floorplan of the derivative), and runs the four-state reset simulation and its bad case (`make check-xstate check-xstate-bad`). CI took 12 minutes on 56bb6b4.

The flow is one Tcl script per stage under `flow/`, each saving a database in the configuration's build folder, `build/ebtrack/` for the base: `make synth floorplan scan pdn place spares stitch repair dpl`, then `make cts grt route eco final gds` (`eco` runs two rounds), and `make views` for the hand-off views (GDS, abstract LEF, netlist, a Liberty model and a SPEF for the slow, typical and fast corners, and the SDC of both modes). A stage reruns when the content of one of its sources changes. `CONFIG=ebtrack_compact` builds the compact derivative into `build/compact/` with the same scripts. Its outline, SRAM places, pin pitches, spare grid, placement density and legalization, routing reserves and tie sharing are settings of the configuration in `flow/configs.tcl`, which every stage reads through `flow/settings.tcl` (`tclsh flow/configs.tcl CONFIG NAME` prints one). The derivative takes the base's synthesized netlist. `flow/timing.tcl` is the flow's last timing report, each mode at each corner in a session of its own as sign-off reads them (`BUILD/timing.txt`), and `make timing-agreement` compares it with sign-off's per-endpoint slacks of the same layout, within 10 ps for the ready flops and the worst hold path. `flow/spares.tcl` puts the spare cells in after global placement, as `flow/spare_plan.tcl` lists them. Rev B is `make revb-eco`: the patch in `eco/` is applied to a copy of the RTL in `build/revb/`, synthesized, the changed registers' cones are mapped onto the spare masters with a proof (`scripts/revb_spare_map.py`), and `flow/eco_revb.tcl` wires free spares of the base's final database into them and routes the changed nets, writing the assignment to `build/revb/spare_assignment.txt`; `make views-revb` gives its views. `make loop-report` writes the accumulator loop's timing report (`LOOP_BUILD=build/revb` for rev B), `make pin-tables` the pin tables of the integration notes, `make pin-timing` their pin timing, arc check and OpenSTA tables from both revisions' views (`RUN_LABEL` names the run in the file), and `make power-breakdown` the workload power of both revisions by class and by unit from their sign-off reports. `make trial-fix` wires grid spares into 28 register inputs of the final database, one OpenROAD session a site, and reports what each detour to a node costs in setup slack against the plan's estimate.

`make signoff` builds the base, rev B and the compact derivative to GDS and their views, runs the project's own checks on all three (the four-state reset simulations once, since the derivative shares the base's RTL and netlist) (utilization and floorplan, insertion delay, TopMetal2, scan shift through every chain, four-state reset simulation, the views' arc check and the pin tables, each with its bad case, and for rev B the netlist proof that the change stays in the ready logic and the read data bits of `ID`, the proof of the spare mapping, and the layer-by-layer comparison of the two GDS files, which may differ only on Metal1 to Metal5 and their vias), and then `signoff run` on `signoff/ebtrack.toml`, `signoff/ebtrack_revb.toml` and `signoff/ebtrack_compact.toml`, each followed by the timing agreement and its bad case. Once all three are done, it writes the pin timing of their views into the integration notes, runs its two bad cases, and writes the power breakdown of each. `SIGNOFF_FLAGS` passes `--record` or `--release` to all three; the sign-off command takes them in separate runs. The SDC sets no slew limit on clock paths, so there is no own clock-slew script. `make image` redraws the layout picture (`CONFIG=ebtrack_compact` for the derivative's), and `make power-file` writes a configuration's feed points for sign-off from its power grid. Constraints by mode are in `constraints/`, the sign-off configurations in `signoff/`, and the runs in `runs/`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`) and `tclsh`, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module, GNU make, GNU patch, and the IHP SG13G2 kit with its OpenROAD platform (`$PDK_ROOT`, `$FLOW_HOME`).
