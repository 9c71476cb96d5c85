include = ["signoff/ebtrack_compact.limits.toml", "signoff/ebtrack_compact.power.toml"]
patience = 4
design = "design.json"

[files]
synth = "build/compact/synth.v"
odb = "build/compact/final.odb"
gds = "build/compact/final.gds"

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
