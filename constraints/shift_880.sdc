# ==============================================================================
# shift_880.sdc    Scan shift mode constraints of the 880 MHz revision
# ==============================================================================

source /opt/signoff/sdc.tcl

set shift_period 10000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan mode at the shift clock. scan_en is not held by case analysis: it is
# timed from its input delay below into every scan flop's SE pin and every
# clock gate's test enable, so its change between shift and capture is
# checked, and each flop is timed on both its SI and its D path.

# ------------------------------------------------------------------------------
# Electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# clk_core interfaces
# ------------------------------------------------------------------------------

set core_edge   [at_mean_arrival clk_core]
set port_budget [expr {0.50 * $shift_period}]

# Clone requests, completions, AXI4 master and copy descriptors
set core_inputs  [get_ports -filter "direction == input"  {clone_req_* clone_cpl_* axi_* copy_*}]
set core_outputs [get_ports -filter "direction == output" {clone_req_* clone_cpl_* axi_* copy_*}]
set_input_delay  {*}$core_edge -max $port_budget $core_inputs
set_input_delay  {*}$core_edge -min 0            $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0            $core_outputs

# Scan enable and the fifteen core chains
set core_scan_inputs  [get_ports {scan_en
  scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]
  scan_in[8]  scan_in[9]  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2]  scan_out[3]  scan_out[4]  scan_out[5]  scan_out[6]  scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max $port_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0            $core_scan_inputs
set_output_delay {*}$core_edge -max $port_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0            $core_scan_outputs

# Core reset, asynchronous, bounded below
set_input_delay  {*}$core_edge -max $port_budget [get_ports rst_core_n]
set_input_delay  {*}$core_edge -min 0            [get_ports rst_core_n]

# ------------------------------------------------------------------------------
# clk_reg interfaces
# ------------------------------------------------------------------------------

set reg_edge [at_mean_arrival clk_reg]

# Register port and the register chain
set reg_inputs  [get_ports -filter "direction == input"  {reg_* scan_in[15]}]
set reg_outputs [get_ports -filter "direction == output" {reg_* scan_out[15]}]
set_input_delay  {*}$reg_edge -max $port_budget $reg_inputs
set_input_delay  {*}$reg_edge -min 0            $reg_inputs
set_output_delay {*}$reg_edge -max $port_budget $reg_outputs
set_output_delay {*}$reg_edge -min 0            $reg_outputs

# Register port reset, asynchronous, bounded below
set_input_delay  {*}$reg_edge -max $port_budget [get_ports rst_reg_n]
set_input_delay  {*}$reg_edge -min 0            [get_ports rst_reg_n]

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------

set crossing_bound 1136

# Register port crossing. Request and acknowledge are four-phase levels into
# two-flop synchronizers, and address, write data and read data are held stable
# until sampled after the synchronized level. The clocks have no phase relation,
# so every path between them keeps the functional bound of one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold relation exists between unrelated clocks.
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Each reset is an asynchronous pin into a synchronizer of its own clock. Its
# path is bounded to one period of that clock from the pin, so the input delay
# above counts against it. The input delay counts from the mean clock arrival
# at the registers once the tree is built, so the bound keeps the clock
# latency at the synchronizer as well.
set_max_delay $shift_period -from [get_ports rst_core_n]
set_max_delay $shift_period -from [get_ports rst_reg_n]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# scan_en reaches the scan flops of both clocks, the register chain's among
# them. Its own bound of one shift period from the pin, as for the resets,
# replaces the crossing bound on its paths into clk_reg, which would otherwise
# hold a pin that changes once per shift and capture to one core period.
set_max_delay $shift_period -from [get_ports scan_en]
