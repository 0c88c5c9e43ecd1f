# ============================================================================
# views.mk : hand-off views of the block
# ============================================================================

VIEWS_DB      ?= 6_final
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR     ?= $(CURDIR)/build/views/base
VIEWS_THREADS ?= 1

VIEWS_INPUT  = $(VIEWS_RESULTS)/$(VIEWS_DB).odb
VIEWS_TREE   = $(if $(filter 4_% 5_% 6_%,$(VIEWS_DB)),1,0)
VIEWS_ROUTED = $(if $(filter 5_2_% 5_3_% 5_route 6_%,$(VIEWS_DB)),1,0)

VIEWS_ORFS = VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_TREE=$(VIEWS_TREE) VIEWS_ROUTED=$(VIEWS_ROUTED) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(VIEWS_DIR)/work \
	NUM_CORES=$(VIEWS_THREADS)

VIEWS_CORNERS = slow fast
VIEWS_MODES   = func shift

VIEWS = $(addprefix $(VIEWS_DIR)/uop_cache, .gds .lef .v) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/uop_cache_$(corner).lib $(VIEWS_DIR)/uop_cache_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/uop_cache_$(mode).sdc)

VIEWS_SPEF_INPUT = $(if $(filter 1,$(VIEWS_ROUTED)),$(VIEWS_DIR)/uop_cache_%.spef)

.PHONY: views views-check views-source views-eco_a views-eco_ab views-all

# The views are written afresh on every call and never start the flow, so
# that a stale stage is not rebuilt under a release.
views-source:
	@test -f $(VIEWS_INPUT) || { echo "views: $(VIEWS_INPUT) does not exist. Run the flow to that stage or set VIEWS_DB." >&2; exit 1; }
	@mkdir -p $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/uop_cache.gds: views-source
	@test -f $(VIEWS_RESULTS)/$(VIEWS_DB).gds || { echo "views: $(VIEWS_DB) has no GDS. Only the final stage has one." >&2; exit 1; }
	cp $(VIEWS_RESULTS)/$(VIEWS_DB).gds $@

$(VIEWS_DIR)/uop_cache.lef $(VIEWS_DIR)/uop_cache.v &: \
		views-source flow/views/abstract.tcl
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/abstract.tcl RUN_LOG_NAME_STEM=views_abstract

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/uop_cache_slow.spef: views-source flow/views/extract.tcl
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=views_extract

# ASAP7 has one set of extraction rules, so both corners share one SPEF.
$(VIEWS_DIR)/uop_cache_fast.spef: $(VIEWS_DIR)/uop_cache_slow.spef
	cp $< $@

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With both corners loaded,
# the fast model takes the slow corner's clock-to-output delays.
$(VIEWS_DIR)/uop_cache_%.lib: views-source $(VIEWS_SPEF_INPUT) \
		flow/views/model.tcl flow/views/database.tcl constraints/func.sdc
	VIEWS_MODE=func $(VIEWS_ORFS) CORNERS=$* run \
	  RUN_SCRIPT=$(CURDIR)/flow/views/model.tcl RUN_LOG_NAME_STEM=views_model_$*

# Both corners are loaded, so that each port delay names a reference register
# near the mean clock arrival at either corner.
$(VIEWS_DIR)/uop_cache_%.sdc: views-source $(foreach corner,$(VIEWS_CORNERS),$(subst %,$(corner),$(VIEWS_SPEF_INPUT))) \
		flow/views/constraints.tcl flow/views/database.tcl constraints/%.sdc
	VIEWS_MODE=$* $(VIEWS_ORFS) CORNERS="$(VIEWS_CORNERS)" run \
	  RUN_SCRIPT=$(CURDIR)/flow/views/constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$*

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

define views-check-recipe
	status=0; \
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/check_layout.tcl RUN_LOG_NAME_STEM=views_check_layout || status=1; \
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views/check_netlist.tcl RUN_LOG_NAME_STEM=views_check_netlist || status=1; \
	exit $$status
endef

views: $(VIEWS)
	$(views-check-recipe)

views-check:
	$(views-check-recipe)

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

views-eco_a:
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(eco_a_RESULTS) VIEWS_DIR=$(CURDIR)/build/views/eco_a

views-eco_ab:
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(eco_ab_RESULTS) VIEWS_DIR=$(CURDIR)/build/views/eco_ab

views-all: views views-eco_a views-eco_ab
