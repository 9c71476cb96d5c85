# Alchiba-EBT eigenbeam tracker (`ebtrack`)

The multi-satellite eigenbeam tracker of the gateway beamformer chip. It takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix in two sets of four two-port SRAM banks, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights, and a register ring slice on the south edge gives software its controls. The block is hardened flat in IHP SG13G2 at 133 MHz with nine SRAMs.

![Placed ebtrack, run 5](doc/images/ebtrack_placed.png)

The picture is the placed database of run 5 (RTL 51afde2, flow e75289e): set 0 banks in the north row and upper centre row, set 1 in the lower centre row and the south row, the basis RAM at the north end of the spine, snapshot pins on the west edge and weight pins on the east edge, and the vertical TopMetal1 stripes of the block grid.

## Targets and results

The design is **not signed off**. It has been placed, given a clock tree and routed globally without overflow, but not routed in detail. Unless a row says otherwise, figures are from run 5 (RTL 51afde2, flow e75289e), at the slow corner with 5% OCV and the 225 ps uncertainty, ideal clocks and placement parasitics. Run 6 (flow 9472de4) is the clock tree on the same netlist. Function figures are from commit 193c23c.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup | 7.518 ns | +0.022 ns at placement (run 5), -0.344 ns after the tree (run 7) | open |
| trial placement within 5% of the period | -0.38 ns | +0.022 ns (run 5) | met |
| scatter accumulate loop in one cycle | 0 ns | +0.608 ns at placement | met at placement |
| snapshot input and ready, 4.9 ns budgets | 0 ns | +0.224 ns capture, +1.415 ns `snap_ready` | met at placement |
| weight outputs, 3.0 ns budget | 0 ns | +2.814 ns | met at placement |
| SRAM read capture | 0 ns | +0.768 ns | met at placement |
| hold, fast corner | 0 ns | -0.088 ns after the tree (run 7) | open |
| core insertion delay | 2.7 ns | 2.582 ns max, 2.315 ns mean (run 6) | met before routing |
| port registers near the mean arrival | 300 ps | -0.096 to +0.255 ns (run 6) | met before routing |
| throughput, `bench_block_cycles` | 8,448 cycles | 8,448 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26/30 and 14/20 | 11 of 11 runs, 100% lines, 97.5% branches, 28/30 and 18/20 | met (4 survivors listed in doc/verification.rst) |
| planned size | 33,000 cells (check at 1.5 x 66,000) | 46,077 logic cells, 93,499 with ABC buffers | within the size check, 40% over plan |
| outline | 50% starting utilization, width 1.3 x height | 2,044.32 x 1,572.48 um core, 50.0% at the floorplan | computed, not frozen |
| scan | 8 core chains of at most 800 flops, 1 ring chain | 7 chains of 785 and one of 781, ring chain 74 | met |
| global route | no overflow | 0 overflows with soft blockages at the centre row corners (run 7, flow 3ae54eb), antenna repair not finished | met at global route |
| static IR drop | 3% per rail | not run | open |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | held by `scripts/check_floorplan.tcl` on the placed database | met at placement |
| DRC, LVS, antennas, equivalence, crossings, power | SIGNOFF PASS | not run | open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`), the reference model, the full RTL with all nine SRAMs, the top-level testbench with mutants in CI, and the flow from synthesis through detailed placement with setup met at placement.

Open:

- Global routing is clear of overflow since run 7, but its antenna repair has not finished, so there is no routed database, GDS or sign-off run yet (`runs/06-congestion.rst`).
- After the tree, setup misses by 0.344 ns on a multiplier path strung with repair buffers and hold by 0.088 ns at the fast corner (run 7), `scan_en` is not buffered, and slew repair is not run.
- The clock tree uses the tree builder's H-tree for the band branches, not a trunk drawn up the spine.
- Four surviving mutants need better tests or reasons (`doc/verification.rst`).
- RTL freeze, gate-level simulation, the scan flush and four-state reset simulations, rev B and its ECO.

## Building and testing

The test command is `bash .ci/run`. It checks that the tools are installed, runs `signoff run signoff/ebtrack.toml --only lock,design,bench,mutants`, the flow through global placement and chain stitching with its own checks (`make ci-flow`), `signoff run --early` on the placed database (`make early`), and shows that the floorplan check refuses a bad floorplan (`make check-bad-case`).

The flow is one Tcl script per stage under `flow/`, each saving a database in `build/ebtrack/`, driven by `make synth floorplan scan pdn place stitch repair dpl`, then `make cts grt route final gds`. A stage reruns when the content of one of its sources changes. `make image` redraws the layout picture. Constraints by mode are in `constraints/`, the sign-off configuration in `signoff/`, and the runs in `runs/`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3, GNU make, and the IHP SG13G2 kit with its OpenROAD platform (`$PDK_ROOT`, `$FLOW_HOME`).
