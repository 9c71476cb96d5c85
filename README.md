# Alchiba-EBT eigenbeam tracker (`ebtrack`)

The multi-satellite eigenbeam tracker of the gateway beamformer chip. It takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix in two sets of four two-port SRAM banks, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights, and a register ring slice on the south edge gives software its controls. The block is hardened flat in IHP SG13G2 at 133 MHz with nine SRAMs. Two revisions ship: the base, and rev B, which lets the next snapshot in earlier. The base carries spare cells, and rev B is made from them by a metal-only ECO on the routed base, so a rev B respin changes only the masks from Metal1 to Metal5.

![Routed ebtrack, run 28](doc/images/ebtrack_routed.png)

The picture is the base's final database of run 28, with its spare cells: set 0 banks in the north row and upper centre row, set 1 in the lower centre row and the south row, the basis RAM at the north end of the spine, snapshot pins on the west edge and weight pins on the east edge, and the vertical TopMetal1 stripes of the block grid over the routed logic.

## Targets and results

Both revisions are **signed off** at release 1.2, and that is the release to take. Release 1.3, with spare cells in the base and rev B as a metal-only change on it, is built but not released: its run 28 passed sign-off in both revisions, but the project's floorplan check failed on two spare groups, which is fixed at 8349642, and the release run of that commit is still to be made (*Release 1.3, not yet released* below).

At release 1.2 both revisions are signed off, with the workload power under the specification's 40 mW in each. Run 25, the release run, is `make signoff` on a fresh clone of 66e672c with an empty `build/`: first with `SIGNOFF_FLAGS=--record`, then with `SIGNOFF_FLAGS=--release`, with no change of checkout in between. The `--release` pass ended `SIGNOFF PASS ebtrack` (30 checks passed) and `SIGNOFF PASS ebtrack_revb` (31 passed, the frozen check included), in modes `func` and `shift` at the slow, typical and fast corners, with the power goal met in both, and `make signoff` exited 0 in both passes. Every one of the project's own checks passed on both. `signoff/pending` is empty. `runs/25-excerpts.txt` holds the verdict lines and the own checks as printed, and `runs/signoff.csv` the figures of the `--record` pass.

Every figure below is from run 25. The RTL, the testbench and the constraints are release 1.1's. The flow now sizes each stage of the clock tree's local trees to its load and steps down the data buffers that have slack, which took the workload power from 44.9 to 37.9 mW. The records are `runs/10-closure.rst` (base), `runs/11-revb-eco.rst` and `runs/12-revb-id.rst` (rev B) and `runs/13-power.rst` (power).

| target | limit | base | rev B | state |
|---|---|---|---|---|
| core clock, setup at the slow corner | 7.518 ns | +0.070 ns (func); +1.229 ns at typical | +0.070 ns; +1.261 ns at typical | met |
| hold, every mode and corner | 0 ns | +0.017 ns worst (shift, fast) | +0.017 ns | met |
| recovery and removal | 0 ns | met | met | met |
| scan shift, both clocks at 40 ns | 0 ns | +4.128 ns of setup in mode `shift` | +3.752 ns | met |
| power on the workload, typical corner | 40 mW | 37.9 mW, 7.7 mW of it in the clock network | 38.0 mW | met |
| throughput, `bench_block_cycles` | 8,448 cycles | 8,448 | 8,448 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 12 of 12 runs, 100% lines, 97.5% branches, 29/30 and 20/20 | 12 of 12 runs with `+rev=b`, `ID` read as 0xEB02, 100% lines, 97.6% branches, 29/30 and 20/20 | met |
| gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | 24 of 24, `ID` read as 0xEB02 | met |
| equivalence | final netlist equal to the synthesized one, RTL equal | passed | passed against the rev B RTL and netlist | met |
| core insertion delay (own check, extracted) | 2.7 ns | 2.138 to 2.634 ns, mean 2.437 ns | 2.138 to 2.634 ns, mean 2.437 ns | met |
| port registers near the mean arrival | 300 ps | -0.248 to +0.062 ns (own check); sign-off port skew passed | the same | met |
| clock pin slew at typical | 150 ps | 144.0 ps worst | 144.0 ps | met |
| slew, capacitance and fanout | Liberty and SDC limits | none over at any corner or mode | none over | met |
| planned size | 46,077 logic cells (the plan's corrected size), ceiling 66,000 | 46,072 logic cells, 93,499 with ABC buffers | 45,008 logic cells, 91,407 with ABC buffers | met |
| outline, frozen | die area 3,289,900 to 3,296,500 um2 | die 2,064.48 x 1,595.16 um (3,293,176 um2), core 2,044.32 x 1,572.48 um | the same (frozen) | met |
| scan | 8 core chains of at most 800 flops, 1 ring chain | 7 of 785, one of 781, ring chain of 74, all shifted through | chain 7 at 789 flops, all shifted through | met |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | the same | met |
| TopMetal2 | no shape, TM2.bR | no shape (own check on the GDS) | no shape | met |
| antennas, DRC and LVS | clean, no waiver | no antenna violation, DRC and LVS passed with the kit's decks | the same | met |
| static IR drop | 3% per rail | 0.053% (0.64 mV) | 0.053% (0.64 mV) | met |

The ECO's own figures, from sign-off's frozen check on rev B against the base's final database, with release 1.1's rev B beside them:

| figure | limit | release 1.1 (run 23) | release 1.2 (run 25) |
|---|---|---|---|
| cells added | 150 | 113 | 112 |
| existing cells moved | 400 | 0 | 0 |
| cells removed | | 25 | 25 (the old next-state cones of the ready flops and of `ack_data[0]` and `ack_data[1]`) |
| nets rerouted | | 276 | 269 |
| ports, pins, pin order, outline, clock tree | unchanged | unchanged | unchanged |
| ready decision from `snap_valid` and `snap_sos`, own extraction at slow | | +0.866 and +0.715 ns (base +0.266 and +0.320 ns) | +0.932 and +0.741 ns (base +0.382 and +0.444 ns) |
| equivalence | against the rev B RTL and netlist | passed | passed |

The rev B change reaches exactly these registers, and the netlist proof (`make revb-diff`) allows only them and shows that each of them changes: the two ready flops `u_snap_in.ready` and `snap_ready`, the read data bits `ack_data[0]` and `ack_data[1]` that `ID` changes from 0xEB01 to 0xEB02, and the eight new release flags `u_snap_in.u_ready.slot_free[0]` to `[7]`.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst` with the ring register map and `ID` for each revision), the integration notes with both revisions, the generated pin tables and the pin timing generated from the release run's views (`doc/integration.rst`, `doc/pin_timing_generated.rst`), the design review table (`doc/design_review.rst`), the reference model, the RTL with all nine SRAMs, frozen at 51afde2, and the top-level testbench with its SRAM port model, coverage and mutants in CI. The flow runs from synthesis to GDS and the hand-off views for both revisions, with scan stitched by placement, a clock trunk up the spine with each local tree stage sized to its load, a power grid fed from TopMetal1, SRAM read capture registers placed at their pins, a buffer on every net that an SRAM row separates from its driver, data buffers with slack stepped down after the tree, repair at global route, two ECO rounds on extracted parasitics, spare cells placed after global placement, and rev B as a metal-only ECO on the routed base that takes its cells from the spares. `make power-breakdown` splits each revision's sign-off power by class and by unit.

Open, and known weaknesses:

- Release 1.3 is not released. Its run 28 failed the floorplan check on two spare groups, fixed at 8349642, whose release run (`make signoff` with `--record`, then `--release`) is still to be made.
- The spare mapping knows nothing of arrival times. In run 26 rev B's path into the ready flops, through the next values of `assembling_parity` and `lane_parity` and six strength-1 spares, missed setup by 0.057 ns. Cloning spare gates on it made it worse (-0.229 ns), and it now meets because the base's ready leaves are padded by 0.14 ns.
- The ready cluster takes half the sites around the ready logic, and the base's ready decision fell from +0.382 to +0.150 ns on our extraction (run 28). A cluster beside the ready logic rather than around it was not tried.
- The grid's pitch rests on the plan's estimate of the delay a detour adds, not on trial fixes far from a node, and a fix on a path with under 0.5 ns of slack may find no spare near enough.
- The `ebt_normalize` read-enable mutant survives sign-off's mutant run (29 of 30 caught), since no port or SRAM pin shows its extra reads. An RTL assertion catches it in the bench (`doc/verification.rst`).
- The set select `acc_set` still reaches every bank port and the product read mux in one cycle. It meets timing, and a registered copy at each bank would give it margin.
- Run 14's 0.8 ns loss inside the global-route stage, between its repair and its last report, was never explained.
- On the base RTL the rev B bench shows the `ID` mismatch only in its `ring` run, since the other eleven stop at their first ready error before their final `ID` read. The four-state reset simulation does not check `ID`.
- Rev B reuses address decodes of the register block, so its shift setup is +3.812 ns against the base's +4.125 ns.
- Rev B awaits the channelizer owner's approval of the overlapped handshake, so both revisions ship.
- The clock pins see up to 144.0 ps of slew at the typical corner, 6 ps under sign-off's limit, since the leaves are now sized to 0.20 ns of slew at the slow corner (review finding DR12 in `doc/design_review.rst`). The smaller leaves also cost setup and hold margin: +0.070 ns and +0.017 ns, against +0.139 ns and +0.034 ns in release 1.1.
- The workload power comes from an activity run without cell delays, so glitch power is left out, as sign-off notes.
- OpenROAD's own power recovery (`repair_timing -recover_power`) cost 0.36 to 0.43 ns of setup at global route, and stepping buffers down at global route stopped the repair there with `EST-0104`, so the step-down runs at the tree stage with a 1.0 ns margin (`runs/13-power.rst`).
- Sign-off takes `--record` and `--release` in separate runs, so run 25 ran `make signoff` twice on one checkout.

## Release 1.3, not yet released

Release 1.3 puts spare cells into the base and makes rev B from them, so that rev B can be taken as a respin of the metal and via masks alone if the channelizer owner approves it after the base's masks are made. The RTL (51afde2), the testbench, the reference model, the limits and the rev B patch are release 1.2's. `flow/spares.tcl` places 766 spares after global placement: a cluster by the ready registers, one by the read data bits that `ID` changes, and a group of seven cells at each node of a 170 um grid (`doc/plan.rst`, *Spare cells*). Rev B's cones are mapped onto the spare masters with a proof, and `flow/eco_revb.tcl` wires free spares into them and reroutes only the changed nets. The record is `runs/14-spares.rst`.

Run 28 is `make signoff` on a fresh clone of 40ad33c with an empty `build/`, with `SIGNOFF_FLAGS=--record` and then `--release`. Sign-off passed in both revisions in both passes (with `--release`, `SIGNOFF PASS ebtrack`, 30 checks, and `SIGNOFF PASS ebtrack_revb`, 31 checks, the frozen check with `base_layers` included), and every own check passed but one, so `make signoff` exited non-zero. The floorplan check failed on two grid groups, which stood 31.3 um from their nodes against the plan's 30 um, where the SRAM rows end beside the basis RAM and no row lies nearer. Commit 8349642 drops a node without rows across its square, in the flow and the check alike, which leaves 72 nodes and 766 spares (780 in run 28). Its release run is open. Run 28's figures against release 1.2's:

| figure | limit | release 1.2 (run 25), base and rev B | run 28, base | run 28, rev B |
|---|---|---|---|---|
| setup at slow, sign-off | 0 ns | +0.070 and +0.070 ns | +0.072 ns | +0.124 ns |
| hold, worst mode and corner | 0 ns | +0.017 and +0.017 ns | +0.043 ns | +0.043 ns |
| clock pin slew at typical | 150 ps | 144.0 ps | 144.7 ps | 144.7 ps |
| ready decision from `snap_valid` and `snap_sos`, own extraction | | +0.382 and +0.444 ns; rev B +0.932 and +0.741 ns | +0.150 and +0.253 ns | +0.685 and +0.588 ns |
| power on the workload, typical | 40 mW | 37.9 and 38.0 mW | 38.7 mW, 8.1 mW in the clock network | 38.7 mW |
| static IR drop | 3% | 0.053% | 0.059% (0.71 mV) | 0.060% (0.71 mV) |
| insertion, own check | 2.7 ns | 2.138 to 2.634 ns | 2.182 to 2.661 ns | 2.182 to 2.661 ns |
| port registers around the mean, own check | 300 ps | -0.248 to +0.062 ns | -0.247 to +0.110 ns | -0.247 to +0.109 ns |
| scan chains | 8 of at most 800, and the ring chain | 7 of 785 and one of 781; rev B's chain 7 at 789 | 7 of 791 and one of 790, ring chain of 74, all shifted through | the same chains |
| cell area | | 1,032,109 um2 | 1,044,282 um2 | 1,044,282 um2 |

The spares cost 0.8 mW of workload power, about 0.4 mW of it in the clock network that reaches the spare flops, and 12,200 um2 of cell area. Setup and hold margins did not shrink. The base's ready decision lost 0.23 ns, since the ready cluster takes half the sites around the ready logic and its wires came out about twice as long. The ready leaves' pad of 0.14 ns, which rev B needed, made up part of it.

Rev B's ECO, from sign-off's frozen check against the base's final database, beside release 1.2's placement ECO:

| figure | limit | release 1.2 (run 25) | run 28 |
|---|---|---|---|
| cells added | 150 | 112 | 0 |
| cells removed | | 25 | 0 |
| existing cells moved | 400 | 0 | 0 |
| cells resized | | 0 | 0 |
| filler cells changed | | taken out around the new cells | none (`base_layers` held) |
| nets rerouted | | 269 | 300 |
| spares used | | none | 136 gates, 3 buffers and 8 flops |
| masks that a respin changes | | all base layers | Metal1 to Metal5 and Via1 to Via4 (`make revb-mask-diff`); TopVia1, TopMetal1, TopVia2 and TopMetal2 held by the frozen check |
| ports, pins, pin order, outline, clock tree | unchanged | unchanged | unchanged |
| equivalence | against the rev B RTL and netlist | passed | passed |

## Release 1.2

Release 1.2 is commit 66e672c, the checkout of run 25, and both revisions are signed off there, with 37.9 mW on the workload in the base and 38.0 mW in rev B against 40 mW. The RTL, the testbench, the reference model and the constraints are release 1.1's. The clock tree's local stages are sized to their load and the data buffers with slack are stepped down, and the plan's clock tree and power sections describe both, with the power budget and its review. The commits after 66e672c add only run 25's records, recorded figures and documents. A chip takes the base's views from `build/ebtrack/views` and rev B's from `build/revb/views`, as `doc/integration.rst` describes.

## Release 1.1

Release 1.1 is commit f40efc1, the checkout of run 23, and both revisions are signed off there. Rev B reads `ID` as 0xEB02, and the integration notes' pin timing comes from run 23's views by `make pin-timing`, which `make signoff` runs. The base is release 1.0's, unchanged: its RTL, constraints and flow scripts are the same, and its final database is byte for byte the same. The commits from f40efc1 to 91ae319 add only run 23's records, recorded figures and documents. A chip takes the base's views from `build/ebtrack/views` and rev B's from `build/revb/views`, as `doc/integration.rst` describes.

## Release 1.0

Release 1.0 is commit ae554e2, the checkout of run 20, and both revisions were signed off there (`SIGNOFF PASS ebtrack`, 30 checks, and `SIGNOFF PASS ebtrack_revb`, 31, with `--release`). The base's stages ran at b21b8bf, whose base inputs ae554e2 leaves unchanged. In release 1.0 `ID` read 0xEB01 in both revisions, and the integration notes' pin timing tables were from run 17's models. Its figures are in `runs/20-excerpts.txt` and `runs/10-closure.rst`.

## Building and testing

The test command is `bash .ci/run`. It installs `patch`, `make`, coreutils, Python 3 and Icarus Verilog from the distribution where they are missing (`apt-get`, run as root), checks that the other tools are installed, runs `signoff run signoff/ebtrack.toml --only lock,design,bench,coverage,mutants`, applies the rev B patch and runs the rev B bench (`make revb-rtl`, then `signoff run signoff/ebtrack_revb.toml --only lock,design,bench`), the flow through global placement and chain stitching with its own checks (`make ci-flow`), `signoff run --early` on the placed database (`make early`), shows that the floorplan check refuses a bad floorplan and spares off their plan (`make check-bad-case`), and runs the four-state reset simulation and its bad case (`make check-xstate check-xstate-bad`).

The flow is one Tcl script per stage under `flow/`, each saving a database in `build/ebtrack/`: `make synth floorplan scan pdn place spares stitch repair dpl`, then `make cts grt route eco final gds` (`eco` runs two rounds), and `make views` for the hand-off views (GDS, abstract LEF, netlist, a Liberty model and a SPEF for the slow, typical and fast corners, and the SDC of both modes). A stage reruns when the content of one of its sources changes. `flow/spares.tcl` puts the spare cells in after global placement, as `flow/spare_plan.tcl` lists them. Rev B is `make revb-eco`: the patch in `eco/` is applied to a copy of the RTL in `build/revb/`, synthesized, the changed registers' cones are mapped onto the spare masters with a proof (`scripts/revb_spare_map.py`), and `flow/eco_revb.tcl` wires free spares of the base's final database into them and routes the changed nets, writing the assignment to `build/revb/spare_assignment.txt`; `make views-revb` gives its views. `make loop-report` writes the accumulator loop's timing report (`LOOP_BUILD=build/revb` for rev B), `make pin-tables` the pin tables of the integration notes, `make pin-timing` their pin timing, arc check and OpenSTA tables from both revisions' views (`RUN_LABEL` names the run in the file), and `make power-breakdown` the workload power of both revisions by class and by unit from their sign-off reports.

`make signoff` builds both revisions to GDS and their views, runs the project's own checks on both (utilization and floorplan, insertion delay, TopMetal2, scan shift through every chain, four-state reset simulation, the views' arc check and the pin tables, each with its bad case, and for rev B the netlist proof that the change stays in the ready logic and the read data bits of `ID`, the proof of the spare mapping, and the layer-by-layer comparison of the two GDS files, which may differ only on Metal1 to Metal5 and their vias), and then `signoff run` on `signoff/ebtrack.toml` and `signoff/ebtrack_revb.toml`. Once both sides are done, it writes the pin timing of both revisions' views into the integration notes, runs its two bad cases, and writes the power breakdown of both revisions. `SIGNOFF_FLAGS` passes `--record` or `--release` to both; the sign-off command takes them in separate runs. The SDC sets no slew limit on clock paths, so there is no own clock-slew script. `make image` redraws the layout picture. Constraints by mode are in `constraints/`, the sign-off configurations in `signoff/`, and the runs in `runs/`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`) and `tclsh`, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module, GNU make, GNU patch, and the IHP SG13G2 kit with its OpenROAD platform (`$PDK_ROOT`, `$FLOW_HOME`).
