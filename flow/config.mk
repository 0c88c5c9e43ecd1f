# ============================================================================
# config.mk : OpenROAD-flow-scripts design settings
# ============================================================================

export UOP_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = uop_cache
export DESIGN_NICKNAME = uop_cache
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

UOP_RTL_LIST := $(shell python3 -c "import json; print(' '.join(json.load(open('$(UOP_ROOT)/design.json'))['files']))")

export VERILOG_FILES ?= $(addprefix $(UOP_ROOT)/,$(UOP_RTL_LIST))
export SDC_FILE       = $(UOP_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

UOP_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach macro,$(UOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(UOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The fakeram views are typical only and are read into both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The RTL carries immediate assertions with action blocks, which the slang
# frontend reads and the native Verilog frontend rejects.
export SYNTH_HDL_FRONTEND      = slang

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and the default Yosys ABC pass give slow logic at this
# size, so adders are left to ABC's delay script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# The stock script with memories mapped before the coarse pass and flops
# given an initial value, so that every flop keeps its RTL name for the
# sign-off comparison with the RTL.
export SYNTH_SCRIPT = $(UOP_ROOT)/flow/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline holds the utilization target over the cells, taps and macros
# that run 10 placed at RTL freeze (26,048 um2). The width follows the data
# row and the height that area.
#
# Run 08's detailed routing left most of its violations at both ends of the
# slice channels and in the north band under the rename pins. The channels and
# the north band are widened for them, and the refill columns for the hold
# delay of the refill inputs. Global placement counts every soft blockage as
# fixed area inside each fence, which raised the fences' density target to
# about 90% and packed the slices at the channel ends, so the mouths are
# kept shallow.
export UOP_UTILIZATION      = 45
export UOP_FREEZE_AREA_UM2  = 26048
export UOP_REFILL_COLUMN_UM = 20
export UOP_CHANNEL_UM       = 28
export UOP_NORTH_BAND_UM    = 10.8
export UOP_ROW_GAP_UM       = 10.8
export UOP_MOUTH_UM         = 2.7

export PRE_FLOORPLAN_TCL    = $(UOP_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(UOP_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(UOP_ROOT)/flow/macros.tcl
export PDN_TCL              = $(UOP_ROOT)/flow/pdn.tcl

export UOP_MACRO_HALO_UM = 2
export MACRO_ROWS_HALO_X = $(UOP_MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(UOP_MACRO_HALO_UM)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.55 the south band packed to 87% in places after repair, which the
# detailed router could not resolve (run 08), while the free area averaged
# 30%. The fences guide global placement and are removed before
# legalization.
export PLACE_DENSITY = 0.45
export PRE_IO_PLACEMENT_TCL  = $(UOP_ROOT)/flow/pins.tcl
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(UOP_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(UOP_ROOT)/flow/fence_release.tcl
export POST_DETAIL_PLACE_TCL = $(UOP_ROOT)/flow/supply_connect.tcl

# Repair puts repeaters of the refill run and of the macro nets over the
# macros. Legalization may carry them up to half a macro's height to a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

export UOP_SCAN_CHAINS    = 40
export UOP_SCAN_MAX_FLOPS = 400

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The flow clears SDC_FILE before this stage, and the repair hook reads the
# SDC again once the tree is built.
export UOP_SDC                = $(UOP_ROOT)/constraints/func.sdc
export PRE_CTS_TCL            = $(UOP_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(UOP_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS    = 1

# Leaf balancing (ps)
# Every leaf waits for the latest one. At the 99th percentile the west refill
# registers stayed 76 ps after the mean at FF, over the port limit (run 08).
export UOP_CLOCK_TARGET_PCT     = 100
export UOP_CLOCK_TOLERANCE_PS   = 10
export UOP_CLOCK_DELAY_STEP_PS  = 30
export UOP_CLOCK_BALANCE_PASSES = 5
export UOP_MACRO_CLOCK_LEAD_PS  = 40

# Repair margins (ps)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(UOP_ROOT)/flow/grt_prepare.tcl
export PRE_FINAL_REPORT_TCL = $(UOP_ROOT)/flow/final_prepare.tcl
