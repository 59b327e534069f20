# ==============================================================================
# config.mk    ORFS settings of the clone engine
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(PROJECT_DIR)/flow
export PROJECT_DIR

export DESIGN_NAME      = clone_engine
export DESIGN_NICKNAME  = clone_engine
export PLATFORM         = asap7
export FLOW_VARIANT     = base

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
                              'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                              $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/flow.sdc

# NUM_BANKS on the command line overrides the RTL's default, for the cell count.
ifneq ($(NUM_BANKS),)
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)
endif

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast

export SRAM_MACROS        = fakeram_256x128 fakeram7_128x64 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS    = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register file macros have no layout.
export GDS_ALLOW_EMPTY    = fake.*

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# The stock metrics take ten minutes a step at this size. Timing is read with
# the project's own reports instead.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =

# The three settings below keep each RTL flop under its own name, so that the
# sign-off rtl check finds a partner for it.
# FSM extraction would recode the state registers one-hot
export SYNTH_ARGS             = -noabc -nofsm
# Arrays become word registers before the memory passes widen their ports
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_read.tcl
# Bit-level opt would merge flops and tie them by their undefined start value
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/reserve.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/connect.tcl
export POST_RESIZE_TCL      = $(FLOW_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Sign-off read slews up to 0.392 ns on run E2 at pins that the ECO's repair
# had held under 0.32 ns with its new wires estimated. Every repair_design of
# the flow keeps a quarter of the limit in hand.
export SLEW_MARGIN         = 25

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# clock.tcl builds the whole clk_core tree, so the tree builder is given
# clk_reg alone. CTS_ARGS replaces the stock arguments, which are repeated.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export CTS_ARGS               = -clk_nets clk_reg -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/repair.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# With the fitted wire estimate the tree stage still reads 38 ps optimistic
# at the 95th percentile of run E's worst endpoints.
export SETUP_SLACK_MARGIN     = 40

# A direct scan link has about 12 ps of hold slack at the fast corner with no
# skew, so a larger margin puts a buffer on nearly every link.
export HOLD_SLACK_MARGIN      = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Repair after global routing is left to the ECO stage on the routed database.
# On the first routed run its hold pass was still at -10 ns of hold TNS after
# 35 minutes, which would have pushed detailed routing past the day.
export SKIP_INCREMENTAL_REPAIR = 1

# The router's two stock passes each route every net again and take an hour
# or more with twelve threads, so the stock schedule ends after the pass
# numbered 1 (12,505 violations left in run E, 10,663 in run F). The first
# ECO round's route then visits every worker and works around what is left.
# Stepping the router again inside this stage loses its violation markers
# (DRT-0002 in run F). Antenna repair after routing would start the stock
# passes again and is skipped.
export DETAILED_ROUTE_END_ITERATION  = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# The routed database is written before the router's check for unrouted
# nets, so that a run that ends there still leaves a database to read.
export POST_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/route_post.tcl

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# Clock pins over this slew at the slow corner, in ps, get a tree buffer
# beside them. Sign-off judges 60 ps at the typical corner, and wire-bound
# leaves read about the same there as at the slow one.
export ECO_CLOCK_SLEW_LIMIT = 50
export ECO_CLOCK_GROUP_UM   = 15

# Setup margin over the extracted timing. The ECO's new wires are estimated
# from global routing until they are extracted again.
export ECO_SETUP_MARGIN     = 10

# Hold margin of a repair round on its estimate of the new wires. Once routed
# and extracted, run F's round lost 7.6 ps of it and run G's 5.4 ps.
export ECO_HOLD_MARGIN      = 12

# The buffer put in front of an input that repair_timing leaves short of hold
export ECO_HOLD_BUFFER      = BUFx2_ASAP7_75t_R

# Rounds on the routed database, by kind. A repair round routes the nets that
# it changed, keeps every other wire, and then runs the router's passes
# around violations. A slew round does the same for slew and capacitance
# alone, and a vt round only swaps threshold flavors. The vt round goes last,
# so that no route follows its swaps, as in run E3. A second repair round
# stopped in run G on scan enable pins without access (DRT-1231), so the one
# repair round carries a hold margin that covers its own routing instead.
export ECO_ROUNDS           = repair vt
export ECO_ROUTE_PASSES     = 6
export ECO_CLOCK_REPAIR     = 1
export ECO_TIMING_REPAIR    = 1

# Threshold swaps. Cells of paths under the setup margin go to SLVT, and those
# on a path left under the hold margin at the fast corner go back. The base
# revision keeps the plan's 40 ps for the 880 MHz raise.
export ECO_VT_SETUP_MARGIN  = 40
export ECO_VT_HOLD_MARGIN   = 3
export ECO_VT_PASSES        = 6
export ECO_VT_SLEW_PS       = 250

# ------------------------------------------------------------------------------
# 880 MHz revision
# ------------------------------------------------------------------------------

# Rounds under the 880 MHz constraints, on the base revision's routed
# database. The clock tree is frozen, so no tree buffer is added. The last
# threshold round reads the recovered database in a session of its own and
# mends any path that the recovery round's own reading left under the margin.
export REV880_ROUNDS        = vt recover vt
export REV880_SETUP_MARGIN  = 5

# Power recovery after the threshold round. Cells with setup slack go one
# flavor slower per pass (SLVT to LVT, LVT to RVT), from the first threshold
# of slack over the margin down to the last. On release 1.0's database the
# round's session reads register paths exactly as sign-off does at SS, but
# paths from input ports 17.0 ps optimistic, since it takes their input
# delays from another reference register, so the margin is that error.
export REV880_RECOVER_SETUP_MARGIN = 17
export REV880_RECOVER_HOLD_MARGIN  = 3
export REV880_RECOVER_SLEW_PS      = 250
export REV880_RECOVER_THRESHOLDS   = 300 150 80 40 20 10
export REV880_RECOVER_KINDS        = logic register
