# Alchiba-EBT eigenbeam tracker (`ebtrack`)

The multi-satellite eigenbeam tracker of the gateway beamformer chip. It takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix in two sets of four two-port SRAM banks, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights, and a register ring slice on the south edge gives software its controls. The block is hardened flat in IHP SG13G2 at 133 MHz with nine SRAMs.

![Routed ebtrack, run 17](doc/images/ebtrack_routed.png)

The picture is the final database of run 17 (RTL 51afde2, flow d6892c4): set 0 banks in the north row and upper centre row, set 1 in the lower centre row and the south row, the basis RAM at the north end of the spine, snapshot pins on the west edge and weight pins on the east edge, and the vertical TopMetal1 stripes of the block grid over the routed logic.

## Targets and results

The design is **not signed off**. Run 17 is routed, streamed to GDS and has been through a full `signoff run` in modes `func` and `shift` at the slow, typical and fast corners. Setup, hold, recovery, clock pin slew, DRC, LVS, antennas, IR drop, equivalence and the gate-level runs pass. The electrical limits (slew on two long nets, and capacitance on six SRAM read-data pins) and the project's own insertion-delay check are still open, and each stands in `signoff/pending` with its figure. Unless a row says otherwise, figures are from that sign-off run of run 17 (RTL 51afde2, flow d6892c4, the netlist synthesized from 51afde2, whose later assertions do not change it). `runs/signoff.csv` holds its recorded figures, and `runs/17-excerpts.txt` the verdict lines and the project's own checks.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at the slow corner | 7.518 ns | +0.012 ns (func); +1.12 ns at typical | met |
| hold, every mode and corner | 0 ns | +0.035 ns worst | met |
| recovery and removal | 0 ns | met | met |
| scan shift, both clocks at 40 ns | 0 ns | +4.25 ns of setup in mode `shift` | met |
| throughput, `bench_block_cycles` | 8,448 cycles | 8,448 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 11 of 11 runs, 100% lines, 97.5% branches, 28/30 and 18/20 | met (the 4 survivors now fail RTL assertions in the bench, see doc/verification.rst) |
| gate-level simulation, synthesized and final netlists | all runs pass | 22 of 22 | met |
| equivalence | synthesized and final netlists equal, RTL equal | both passed with scan held off, the RTL check resting 264 of 21,629 points on 20,000 random cycles | met |
| core insertion delay (own check, extracted) | 2.7 ns | 2.224 to 2.816 ns, 90 registers over | open |
| port registers near the mean arrival | 300 ps | -0.248 to +0.159 ns (own check); sign-off port skew passed | met |
| clock pin slew at typical | 150 ps | 86.6 ps worst | met |
| slew, capacitance and fanout | Liberty and SDC limits | 4 pins over slew at the slow corner (two nets), 6 SRAM read-data pins over their 64 fF limit at the slow corner and 1 at typical | open |
| planned size | 33,000 cells (check at 1.5 x 66,000) | 46,077 logic cells, 93,499 with ABC buffers | within the size check, 40% over plan |
| outline, frozen | 50% starting utilization, width 1.3 x height | core 2,044.32 x 1,572.48 um, die 2,064.48 x 1,595.16 um (3,293,176 um2), 50.0% at the floorplan | met |
| scan | 8 core chains of at most 800 flops, 1 ring chain | 7 of 785, one of 781, ring chain of 74, all shifted through by the own simulation | met |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | met |
| TopMetal2 | no shape, TM2.bR | no shape (own check on the GDS) | met |
| antennas | none | none | met |
| DRC and LVS | clean, no waiver | 0 DRC markers with the kit's deck, LVS passed with the SRAMs as the kit's black boxes | met |
| static IR drop | 3% per rail | 0.058% (0.70 mV), fed only at the 297 VDD and 270 VSS points of the assumed TopMetal2 straps | met |
| power on the workload | reported | 45.7 mW at typical, 13.4 mW of it in the clock | reported |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the integration notes (`doc/integration.rst`), the design review table (`doc/design_review.rst`), the reference model, the full RTL with all nine SRAMs, the top-level testbench with coverage and mutants in CI, the four-state reset simulation in CI, RTL freeze (commit 51afde2, declared in the plan), and a flow from synthesis to GDS with scan stitched by placement, a clock trunk up the spine, a power grid fed from TopMetal1, repair at global route, two ECO rounds on extracted parasitics, fill and hand-off views. Setup now closes at the slow corner (runs 15 and 17). The flow times each corner with sign-off's capacitance factors, repairs with buffers of strength 4 and up, splits clock gates whose registers straddle the centre SRAM row, and resizes in the ECO every driver still over its limits on extracted parasitics (`runs/09-parasitics-and-repair.rst`).

Open:

- 4 pins over the slew limit at the slow corner, on two nets that detour round the SRAM rows. Both are driven by `sg13g2_o21ai_1`, which the kit has in one size only, and the ECO's electrical repair does not buffer them.
- 6 SRAM read-data pins over the macro's own 64 fF limit at the slow corner and 1 at typical (worst 74.07 fF), where the capture register stands too far from the pin.
- Core insertion delay is over 2.7 ns at 90 registers once routed, the worst 2.816 ns on `bank_prod_data` capture registers strung along a bank's pin edge. The latest register was 2.666 ns at placement.
- The set select `acc_set` still reaches every bank port and the product read mux in one cycle. It now meets timing, but a registered copy at each bank would give it margin.
- Decay of a covariance entry into the dead band is not tested.
- Rev B and its ECO.

## Building and testing

The test command is `bash .ci/run`. It checks that the tools are installed, runs `signoff run signoff/ebtrack.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and chain stitching with its own checks (`make ci-flow`), `signoff run --early` on the placed database (`make early`), shows that the floorplan check refuses a bad floorplan (`make check-bad-case`), and runs the four-state reset simulation and its bad case (`make check-xstate check-xstate-bad`).

The flow is one Tcl script per stage under `flow/`, each saving a database in `build/ebtrack/`: `make synth floorplan scan pdn place stitch repair dpl`, then `make cts grt route eco final gds` (`eco` runs two rounds), and `make views` for the hand-off views (GDS, LEF, netlist, SPEF, SDC and a Liberty model for each corner). A stage reruns when the content of one of its sources changes. `make signoff` builds everything to GDS and the views, runs the project's own checks (utilization and floorplan, insertion delay, TopMetal2, scan shift simulation, four-state simulation, each with its bad case) and then the full `signoff run`. The SDC sets no slew limit on clock paths, so there is no own clock-slew script. `make image` redraws the layout picture. Constraints by mode are in `constraints/`, the sign-off configuration in `signoff/`, and the runs in `runs/`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with the `klayout` module, GNU make, and the IHP SG13G2 kit with its OpenROAD platform (`$PDK_ROOT`, `$FLOW_HOME`).
