# Alchiba-EBT eigenbeam tracker (`ebtrack`)

The multi-satellite eigenbeam tracker of the gateway beamformer chip. It takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix in two sets of four two-port SRAM banks, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights, and a register ring slice on the south edge gives software its controls. The block is hardened flat in IHP SG13G2 at 133 MHz with nine SRAMs.

![Routed ebtrack, run 13](doc/images/ebtrack_routed.png)

The picture is the final database of run 13 (RTL 51afde2, flow ee6c73f): set 0 banks in the north row and upper centre row, set 1 in the lower centre row and the south row, the basis RAM at the north end of the spine, snapshot pins on the west edge and weight pins on the east edge, and the vertical TopMetal1 stripes of the block grid over the routed logic.

## Targets and results

The design is **not signed off**. Run 13 is routed, streamed to GDS and has been through a full `signoff run` in modes `func` and `shift` at the slow, typical and fast corners. It ended SIGNOFF FAIL on setup, clock pin slew and electrical limits, the only failing checks. Each is now listed with its figure in `signoff/pending`, and a rerun of those three groups with the list reads OPEN for each. Unless a row says otherwise, figures are from that sign-off run of run 13 (RTL 51afde2, flow ee6c73f), `runs/signoff.csv` holds its recorded figures, and `runs/13-excerpts.txt` the verdict lines and the project's own checks.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at the slow corner | 7.518 ns | -1.391 ns, 1,653 endpoints (func); +1.07 ns at typical | open |
| hold, every mode and corner | 0 ns | +0.035 ns worst | met |
| scan shift, both clocks at 40 ns | 0 ns | met in mode `shift` | met |
| throughput, `bench_block_cycles` | 8,448 cycles | 8,448 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 11 of 11 runs, 100% lines, 97.5% branches, 28/30 and 18/20 | met (4 survivors listed in doc/verification.rst) |
| gate-level simulation, synthesized and final netlists | all runs pass | 22 of 22 | met |
| equivalence | synthesized and final netlists equal, RTL equal | both passed with scan held off, the RTL check resting 264 of 21,629 points on 20,000 random cycles | met |
| core insertion delay (own check, extracted) | 2.7 ns | 2.188 to 3.318 ns, 98 registers over | open |
| port registers near the mean arrival | 300 ps | -0.227 to +0.021 ns (own check); sign-off port skew passed | met |
| clock pin slew at typical | 150 ps | 304 ps on one pin | open |
| slew, capacitance and fanout | Liberty and SDC limits | 29 pins over slew, 66 over capacitance at the slow corner | open |
| planned size | 33,000 cells (check at 1.5 x 66,000) | 46,077 logic cells, 93,499 with ABC buffers | within the size check, 40% over plan |
| outline, frozen | 50% starting utilization, width 1.3 x height | core 2,044.32 x 1,572.48 um, die 2,064.48 x 1,595.16 um (3,293,176 um2), 50.0% at the floorplan | met |
| scan | 8 core chains of at most 800 flops, 1 ring chain | 7 of 785, one of 781, ring chain of 74, all shifted through by the own simulation | met |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | met |
| TopMetal2 | no shape, TM2.bR | no shape (own check on the GDS) | met |
| antennas | none | none | met |
| DRC and LVS | clean, no waiver | 0 DRC markers with the kit's deck, LVS passed with the SRAMs as the kit's black boxes | met |
| static IR drop | 3% per rail | 0.071% (0.85 mV), fed only at the 297 VDD and 270 VSS points of the assumed TopMetal2 straps | met |
| power on the workload | reported | 41.8 mW at typical, 12.7 mW of it in the clock | reported |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the integration notes (`doc/integration.rst`), the design review table (`doc/design_review.rst`), the reference model, the full RTL with all nine SRAMs, the top-level testbench with coverage and mutants in CI, the four-state reset simulation in CI, RTL freeze (commit 51afde2, declared in the plan), and a flow from synthesis to GDS with scan stitched by placement, a clock trunk up the spine, a power grid fed from TopMetal1, repair at global route, an ECO stage, fill and hand-off views.

Open:

- Setup misses by 1.391 ns at the slow corner. The worst paths run into the product engine's `shared_product` and from the set select `acc_set`, which reaches every bank port and the product read mux in one cycle without a register at the bank. A registered copy of the set select at each bank is the RTL change that run 12's report calls for (`runs/08-first-route.rst`).
- The covariance lane's issue-gated clock tree lies across the centre SRAM row. It puts 98 registers over the 2.7 ns insertion limit and one clock pin over 150 ps of slew.
- 29 pins over the slew limit and 66 over the capacitance limit, on nets that detour round the SRAM rows after the last repair, and on `scan_out` gates that stand far from their ports.
- The ECO stage fixes hold on the routed layout but costs setup. In run 13 its hold buffers and rerouted nets took setup TNS from -10.8 to -26.9 ns on our extraction, and its setup repair cannot buffer on extracted parasitics. Without that repair it ended worse, at -94.0 ns.
- Four surviving mutants need better tests or reasons (`doc/verification.rst`). Decay of a covariance entry into the dead band is not tested.
- Rev B and its ECO.

## Building and testing

The test command is `bash .ci/run`. It checks that the tools are installed, runs `signoff run signoff/ebtrack.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and chain stitching with its own checks (`make ci-flow`), `signoff run --early` on the placed database (`make early`), shows that the floorplan check refuses a bad floorplan (`make check-bad-case`), and runs the four-state reset simulation and its bad case (`make check-xstate check-xstate-bad`).

The flow is one Tcl script per stage under `flow/`, each saving a database in `build/ebtrack/`: `make synth floorplan scan pdn place stitch repair dpl`, then `make cts grt route eco final gds`, and `make views` for the hand-off views (GDS, LEF, netlist, SPEF, SDC and a Liberty model for each corner). A stage reruns when the content of one of its sources changes. `make signoff` builds everything to GDS and the views, runs the project's own checks (utilization and floorplan, insertion delay, TopMetal2, scan shift simulation, four-state simulation, each with its bad case) and then the full `signoff run`. The SDC sets no slew limit on clock paths, so there is no own clock-slew script. `make image` redraws the layout picture. Constraints by mode are in `constraints/`, the sign-off configuration in `signoff/`, and the runs in `runs/`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module, GNU make, and the IHP SG13G2 kit with its OpenROAD platform (`$PDK_ROOT`, `$FLOW_HOME`).
