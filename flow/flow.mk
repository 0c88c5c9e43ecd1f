# ============================================================================
# flow.mk : implementation targets through placement
# ============================================================================

FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/uop_cache/base
FLOW_THREADS ?= 8

# DFFHQx4 has no scan twin. The platform sets this list itself, so it is
# passed on the command line to take effect.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)")

FLOORPLAN_HOOKS = flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan global_place place cts grt route final place-report ci-flow

synth:        $(FLOW_RESULTS)/1_synth.odb
floorplan:    $(FLOW_RESULTS)/2_floorplan.odb
global_place: $(FLOW_RESULTS)/3_3_place_gp.odb
place:        $(FLOW_RESULTS)/3_place.odb
cts:          $(FLOW_RESULTS)/4_cts.odb
grt:          $(FLOW_RESULTS)/5_1_grt.odb
route:        $(FLOW_RESULTS)/5_route.odb
final:        $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(or $(FLOW_VERILOG),$(FLOW_RTL)) constraints/func.sdc flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/pins.tcl flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/fence_adopt.tcl flow/supply_connect.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

CTS_HOOKS = flow/cts_prepare.tcl flow/cts_balance.tcl flow/scan_reorder.tcl flow/cts_repair.tcl \
            flow/legalize_wrap.tcl

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/grt_prepare.tcl
	$(ORFS) do-grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/final_prepare.tcl
	$(ORFS) do-finish
	$(ORFS) do-gds

place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_report.tcl RUN_LOG_NAME_STEM=3_path_report

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The floorplan rules are judged on the legalized placement, because global
# placement still leaves cells in halos and across fence edges.
CI_DB = $(FLOW_RESULTS)/3_place.odb

ci-flow: $(CI_DB)
	UOP_CHECK_DB=$(CI_DB) UOP_CHECK_MODE=func \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func
	UOP_CHECK_DB=$(CI_DB) UOP_CHECK_MODE=shift \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift
	signoff run signoff/uop_cache.toml --early $(CI_DB) --out build/signoff_early
	UOP_CHECK_DB=$(CI_DB) openroad -exit -no_init scripts/check_floorplan.tcl
