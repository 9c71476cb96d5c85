include = ["signoff/ebtrack_revb.limits.toml", "signoff/ebtrack.power.toml"]
patience = 4
design = "eco/ebtrack_revb.json"

# Equivalence is proved against the rev B netlist, and the layout is the ECO on the base's routed database.
[files]
synth = "build/revb/synth.v"
odb = "build/revb/final.odb"
gds = "build/revb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebtrack_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebtrack_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and both resets are held inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is released through ebt_reset_sync in its own domain"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls, held constant in each mode"

[[crossing]]
scheme = "synchroniser"
from = ["req_toggle"]
reason = "the ring slice's request toggle, synchronized by ebt_sync in the register block"

[[crossing]]
scheme = "synchroniser"
from = ["ack_toggle"]
reason = "the register block's acknowledge toggle, synchronized by ebt_sync in the ring slice"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_address", "req_data"]
reason = "the ring slice holds the request still from before its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["ack_data", "ack_error"]
reason = "the register block loads the answer before it toggles the acknowledge, and holds it until the next request"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ebt_sram_2p_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The ECO is a metal-only change: the base's cells and fill stay as they are, and only wires and vias up to
# Metal5 change. The release flags are spare flops that the ready leaves already clock, so the tree and its
# sinks are the base's.
[frozen]
start = "build/ebtrack/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "rev B is made from the base's spare cells, so a respin changes only the metal and via masks from Metal1 to Metal5"

# ECO size
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
