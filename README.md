# Alchiba-EBT eigenbeam tracker (`ebtrack`)

The multi-satellite eigenbeam tracker of the gateway beamformer chip. It takes snapshots of a 32-element subarray from the channelizer, keeps an exponentially weighted covariance matrix in two sets of four two-port SRAM banks, and finds the four strongest eigenbeams once per block of 16 snapshots by deflated power iteration. The beams leave on the east edge as 2x12-bit weights, and a register ring slice on the south edge gives software its controls. The block is hardened flat in IHP SG13G2 at 133 MHz with nine SRAMs.

![Placed ebtrack, run 4](doc/images/ebtrack_placed.png)

The picture is the placed database of run 4 (flow commit e75289e): set 0 banks in the north row and upper centre row, set 1 in the lower centre row and the south row, the basis RAM at the north end of the spine, snapshot pins on the west edge and weight pins on the east edge.

## Targets and results

The design is **not signed off**. It has been taken through detailed placement only. Figures are from run 4 (RTL 55f0929, flow e75289e) unless a row says otherwise, at the slow corner with 5% OCV and the 225 ps uncertainty, ideal clocks, placement parasitics.

| target | limit | measured | state |
|---|---|---|---|
| core clock | 7.518 ns setup | worst slack +0.022 ns, TNS 0 at placement (run 5, RTL 51afde2) | met at placement |
| trial placement within 5% of the period | -0.38 ns | +0.022 ns (run 5) | met |
| scatter accumulate loop in one cycle | 0 ns | +0.298 ns | met at placement |
| snapshot input and ready, 4.9 ns budgets | 0 ns | +0.367 ns capture, +1.460 ns `snap_ready` | met at placement |
| weight outputs, 3.0 ns budget | 0 ns | +2.622 ns | met at placement |
| ring ports, 16 ns budgets | 0 ns | not reported yet | open |
| hold, fast corner, OCV | 0 ns | not run (no clock tree) | open |
| core insertion delay | 2.7 ns | not run (no clock tree) | open |
| throughput, `bench_block_cycles` | 8,448 cycles | not measured yet (bench not passing on the RTL) | open |
| planned size | 33,000 cells (limit 66,000, check at 1.5x) | 45,564 logic cells, 92,522 with ABC buffers | within the size check, 38% over plan |
| outline | 50% starting utilization, width 1.3 x height | 2,044.32 x 1,572.48 um core, 50.0% at the floorplan | computed, not frozen |
| scan | 8 core chains of at most 800 flops, 1 ring chain | 7 chains of 785 and one of 781, ring chain 74 (run 5) | met |
| static IR drop | 3% per rail | not run | open |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | | checked by `scripts/check_floorplan.tcl` on the placed database | met |
| DRC, LVS, antennas, equivalence, crossings, power | SIGNOFF PASS | not run | open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`), the reference model, the full RTL with all nine SRAMs, and the flow from synthesis through detailed placement with a placed database inside the trial target.

Open:

- The top-level testbench does not yet build and pass on the RTL, so function, coverage and mutants are not judged. The bench's misses are listed in `tb/pending`.
- Clock tree, routing, GDS and every sign-off check after placement, rev B and its ECO.

## Building and testing

The test command is `bash .ci/run`. It checks that the tools are installed, runs `signoff run signoff/ebtrack.toml --only lock,design,bench`, the flow through global placement and chain stitching with its own checks (`make ci-flow`), `signoff run --early` on the placed database (`make early`), and shows that the floorplan check refuses a bad floorplan (`make check-bad-case`).

The flow is one Tcl script per stage under `flow/`, each saving a database in `build/ebtrack/`, driven by `make synth floorplan scan pdn place stitch repair dpl`. `make image` redraws the layout picture. Constraints by mode are in `constraints/`, the sign-off configuration in `signoff/`, and the runs in `runs/`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3, GNU make, and the IHP SG13G2 kit with its OpenROAD platform (`$PDK_ROOT`, `$FLOW_HOME`).
