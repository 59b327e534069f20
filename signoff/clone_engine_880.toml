# ==============================================================================
# clone_engine_880.toml    Sign-off configuration of the 880 MHz revision
# ==============================================================================

# The locked limits hold clk_core at 1.176 ns, and an included file cannot
# override another, so this revision includes its own limits instead. They
# keep every bar of the locked file but the functional clk_core.
include  = ["signoff/clone_engine_880.limits.toml", "signoff/power_sources.toml"]
name     = "clone_engine_880"
design   = "design.json"
patience = 4

# The workload runs clk_core at this revision's period, so that power and
# IR drop are those of 880 MHz.
[power]
workload = "test=workload +period_ns=1.136"

# The logic is frozen, so synthesis is the base revision's.
[files]
synth = "build/flow/results/asap7/clone_engine/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/clone_engine/880/6_final.odb"
gds   = "build/flow/results/asap7/clone_engine/880/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_880.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_880.sdc"]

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
# Fixed and ignored port bits
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every burst starts on a 16-byte beat (Clone engine: ports and registers, section 2.4)"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "no burst is longer than four beats (Clone engine: ports and registers, section 2.4)"

[[allow]]
what   = "constant_output"
names  = ["axi_wstrb"]
reason = "every write beat has all 16 strobes set (Clone engine: ports and registers, section 2.4)"

[[allow]]
what   = "constant_output"
names  = ["clone_cpl_data[18]", "clone_cpl_data[19]"]
reason = "the completion status takes the values 0 to 3 only (Clone engine: ports and registers, section 4.5)"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "OKAY and EXOKAY are both success and SLVERR and DECERR both errors, so only bit 1 of a response is read (Clone engine: ports and registers, section 2.4)"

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

# ------------------------------------------------------------------------------
# Frozen since the base revision
# ------------------------------------------------------------------------------

# Timing ECO rounds only, from the base revision's final database. M8, V8 and
# M9 carry the power grid alone. Macro places and the supply shapes on M1 to
# M7 are held by scripts/check_frozen.tcl (make check-frozen).
[frozen]
start  = "build/flow/results/asap7/clone_engine/base/6_final.odb"
keep   = ["logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
