# ==============================================================================
# clone_engine.toml    Sign-off configuration of the clone engine
# ==============================================================================

include = ["signoff/clone_engine.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/clone_engine/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/clone_engine/base/6_final.odb"
gds   = "build/flow/results/asap7/clone_engine/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout database"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.xfer_req", "u_register_file.xfer_ack"]
reason = "four-phase request and acknowledge levels of the register port, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.xfer_addr", "u_register_port.xfer_wdata", "u_register_port.xfer_write"]
reason = "held from before the request rises until the acknowledge is seen, and sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.xfer_rdata"]
reason = "held while the acknowledge is high, and sampled after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.meta", "u_axi_reset_sync.meta", "u_axi_reset_sync.rst_out_n"]
reason = "asynchronous core reset; the core logic releases and asserts through two flops, the AXI gates assert at once"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.meta"]
reason = "asynchronous register-port reset, through two flops in clk_reg"
