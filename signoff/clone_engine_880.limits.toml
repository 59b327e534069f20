# ==============================================================================
# clone_engine_880.limits.toml    Sign-off limits of the 880 MHz revision
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                    # twice the specification's estimate of about 50,000 instances

[limits]
ir_drop_pct = 3.0                 # static drop on each rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis, added to what each macro's Liberty states
[power.macro_mw]
fakeram_256x128    = 4.0
fakeram_256x64     = 2.5
fakeram7_128x64    = 2.5
fakeregfile_64x64  = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.136            # 880 MHz
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 5.0              # 200 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk_core", "clk_reg"]
modes          = ["shift"]
period_ns      = 10.0             # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets in functional mode
# ------------------------------------------------------------------------------

# Shares of the 1.136 ns period: 454, 568 and 511 ps
[[timing.port]]
name       = ["clone_req_*", "clone_cpl_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["axi_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["copy_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["reg_*"]
modes      = ["func"]
input_ns   = [0.0, 2.25]
output_ns  = [0.0, 2.25]

# ------------------------------------------------------------------------------
# Electrical environment, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["axi_*"]
load_ff = 10.0                    # wire to the first repeater toward the fabric router

# Scan ports in functional mode, and every port in shift mode
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ------------------------------------------------------------------------------
# Throughput, from the workload run of the testbench
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_extent_cycles"    # cycles per aligned 1 MiB extent, refcount lines resident
max    = 4.0

[[goal]]
figure = "bench_line_update_cycles"   # cycles per back-to-back update of one line
max    = 1.0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 52% utilization, 1.5:1
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"           # die 334.638 x 224.640 um = 75,173 um2
max    = 75200.0
