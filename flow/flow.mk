# ============================================================================
# flow.mk : implementation targets from synthesis to GDS
# ============================================================================

FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/uop_cache/base
FLOW_THREADS ?= 8

# Margins of the timing ECO on the routed block, which times extracted wires
# and so needs less than the flow's estimates (ps)
FLOW_ECO_SETUP_MARGIN_PS ?= 5
FLOW_ECO_HOLD_MARGIN_PS  ?= 5
# Rounds of the timing ECO on the routed database. Each round times the
# extracted wires, repairs, reroutes and times again; a round that finds
# every margin met, or that changes nothing, ends the loop (file done in the
# round folder). New nets are timed on estimates until they
# are routed, so a second round mends what the first one's clock leaves and
# hold buffers shifted (run 14: hold -13.3 ps after the first round, and
# met after the fourth).
FLOW_ECO_ROUNDS ?= 1 2 3 4
# Passes of the repair after the router checker (flow/drc_check.tcl). The
# routes of the ECO stages hold every other net as fixed wiring, and the
# router does not judge every rule between a fixed shape and its own wire;
# each pass checks the released wires and routes the nets of the markers
# again, a marker that outlives its repair with more nets around it
# (flow/drc_report.tcl), so that one found by four checks is left. A last
# check always runs and its report is the stage's record.
# The rerouted nets can move timing, so each repair is followed by a timing
# check on extracted wires, and a miss gets a timing round and a repair
# again, up to FLOW_DRC_CYCLES times. A miss after the last repair is left
# to the sign-off.
FLOW_DRC_PASSES ?= 1 2 3 4 5
FLOW_DRC_CYCLES ?= 1 2 3

# DFFHQx4 has no scan twin. The platform sets this list itself, so it is
# passed on the command line to take effect.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# FLOW_ROUTE_ITERATIONS caps the detailed router's passes for a first,
# dirty pass through sign-off. A release leaves it unset.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(FLOW_VERILOG),VERILOG_FILES="$(FLOW_VERILOG)") \
	$(if $(FLOW_ROUTE_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS))

FLOORPLAN_HOOKS = flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
CTS_HOOKS       = flow/cts_prepare.tcl flow/cts_balance.tcl flow/scan_reorder.tcl flow/cts_repair.tcl \
                  flow/legalize_wrap.tcl

# ----------------------------------------------------------------------------
# Inputs by content
# ----------------------------------------------------------------------------

# A checkout gives every file a new date. Each stage therefore depends on a
# stamp that holds the digest of its sources and is rewritten only when the
# digest changes, so a stage reruns when its inputs' content changes.
FLOW_STAMPS = $(FLOW_WORK)/stamps

define content_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(or $(FLOW_VERILOG),$(patsubst $(CURDIR)/%,%,$(FLOW_RTL))) constraints/func.sdc flow/config.mk flow/synth.tcl))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_HOOKS)))
$(eval $(call content_stamp,global_place,flow/pins.tcl flow/scan_stitch.tcl))
$(eval $(call content_stamp,place,flow/fence_release.tcl flow/supply_connect.tcl))
$(eval $(call content_stamp,cts,$(CTS_HOOKS)))
$(eval $(call content_stamp,grt,flow/grt_prepare.tcl flow/legalize_wrap.tcl))
$(eval $(call content_stamp,eco,flow/eco_macro_clock.tcl flow/eco_timing.tcl flow/eco_timing_common.tcl \
  flow/eco_timing_route.tcl flow/eco_timing_release.tcl flow/eco_timing_extract.tcl flow/eco/reroute.tcl))
$(eval $(call content_stamp,drc,flow/drc_check.tcl flow/drc_report.tcl flow/drc_route.tcl \
  flow/eco/reroute.tcl flow/eco_timing_common.tcl flow/eco_timing.tcl flow/eco_timing_extract.tcl \
  flow/eco_timing_route.tcl flow/eco_timing_release.tcl))
$(eval $(call content_stamp,final,flow/final_prepare.tcl))

# Repair after the router checker, on RESULTS/5_route.odb in place
# $(1) ORFS command of the revision, $(2) its results folder; the shell
# variable cycle numbers the repair in the log names
define drc_repair
	for pass in $(FLOW_DRC_PASSES) final; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/drc_check.tcl RUN_LOG_NAME_STEM=5_8_drc_check_$$cycle.$$pass UOP_DRC_PASS=$$cycle.$$pass \
	    || { rm -f $(2)/5_route.odb; exit 1; }; \
	  test "$$pass" = final && break; \
	  test -s $(2)/5_8_drc_nets.txt || break; \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/drc_route.tcl RUN_LOG_NAME_STEM=5_9_drc_route_$$cycle.$$pass UOP_DRC_PASS=$$cycle.$$pass \
	    || { rm -f $(2)/5_route.odb; exit 1; }; \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing_release.tcl RUN_LOG_NAME_STEM=5_9_drc_release_$$cycle.$$pass UOP_RELEASE_STEM=5_9_drc \
	    || { rm -f $(2)/5_route.odb; exit 1; }; \
	done
endef

.PHONY: FORCE
FORCE:

# A stopped stage keeps the databases that it had written.
.PRECIOUS: $(FLOW_RESULTS)/%.odb $(FLOW_RESULTS)/%.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan global_place place cts grt droute route final place-report ci-flow

synth:        $(FLOW_RESULTS)/1_synth.odb
floorplan:    $(FLOW_RESULTS)/2_floorplan.odb
global_place: $(FLOW_RESULTS)/3_3_place_gp.odb
place:        $(FLOW_RESULTS)/3_place.odb
cts:          $(FLOW_RESULTS)/4_cts.odb
grt:          $(FLOW_RESULTS)/5_1_grt.odb
droute:       $(FLOW_RESULTS)/5_2_route.odb
route:        $(FLOW_RESULTS)/5_route.ok
final:        $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-grt

# Detailed routing is a stage of its own, so that a change to the ECO steps
# after it starts again from the routed database and not from global route.
# A stopped route resumes from the router's last saved pass.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/droute.tcl RUN_LOG_NAME_STEM=5_2_route \
	  UOP_DRT_SNAPSHOTS=drt_snapshots

# The ECO steps rewrite 5_route.odb in place, so the recipe copies it again
# from the routed database first and can be repeated. Its result is kept as
# 5_7_timing.odb, from which the checker's repair starts. The rounds take
# hours, so the database after the macro clock ECO and after each round is
# saved under eco_rounds/, keyed to the routed database and the stage's
# scripts, and a recipe stopped between rounds resumes after the last
# saved one.
$(FLOW_RESULTS)/5_7_timing.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco.sha
	key=$$(cat $(FLOW_STAMPS)/eco.sha $(FLOW_RESULTS)/5_2_route.odb | sha1sum | cut -c1-16); \
	saved=$(FLOW_RESULTS)/eco_rounds/$$key; \
	last=$$(ls $$saved 2>/dev/null | sed -n 's/^round_\([0-9]*\)\.odb$$/\1/p' | sort -n | tail -1); \
	if [ -n "$$last" ] && [ -f $(FLOW_RESULTS)/5_route.sdc ]; then \
	  echo "timing ECO: resuming after round $$last from $$saved"; \
	  cp $$saved/round_$$last.odb $(FLOW_RESULTS)/5_route.odb; \
	else \
	  rm -rf $(FLOW_RESULTS)/eco_rounds; mkdir -p $$saved; last=0; \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_macro_clock.tcl RUN_LOG_NAME_STEM=5_4_eco || exit 1; \
	  cp $(FLOW_RESULTS)/5_route.odb $$saved/round_0.odb.new && mv $$saved/round_0.odb.new $$saved/round_0.odb || exit 1; \
	fi; \
	for round in $(FLOW_ECO_ROUNDS); do \
	  test $$round -le $$last && continue; \
	  test -f $$saved/done && break; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_timing_extract_$$round || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_timing_$$round \
	    UOP_ECO_SETUP_MARGIN_PS=$(FLOW_ECO_SETUP_MARGIN_PS) UOP_ECO_HOLD_MARGIN_PS=$(FLOW_ECO_HOLD_MARGIN_PS) || exit 1; \
	  if [ ! -f $(FLOW_RESULTS)/5_5_eco_timing.odb ]; then touch $$saved/done; break; fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing_route.tcl RUN_LOG_NAME_STEM=5_6_eco_timing_route_$$round || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing_release.tcl RUN_LOG_NAME_STEM=5_7_eco_timing_release_$$round || exit 1; \
	  cp $(FLOW_RESULTS)/5_route.odb $$saved/round_$$round.odb.new && mv $$saved/round_$$round.odb.new $$saved/round_$$round.odb || exit 1; \
	  rm -f $$saved/round_$$((round - 1)).odb; \
	done
	cp $(FLOW_RESULTS)/5_route.odb $@.new && mv $@.new $@

# The repair works on 5_route.odb in place, so the stage is marked done by
# 5_route.ok, written last, and a recipe stopped inside the stage leaves no
# mark and runs again. The database and the checker's seen markers after
# each cycle are saved under drc_cycles/, keyed to the timing ECO's result
# and the stage's scripts, and a recipe stopped inside a cycle resumes
# after the last saved one.
$(FLOW_RESULTS)/5_route.ok: $(FLOW_RESULTS)/5_7_timing.odb $(FLOW_STAMPS)/drc.sha
	rm -f $@
	key=$$(cat $(FLOW_STAMPS)/drc.sha $(FLOW_RESULTS)/5_7_timing.odb | sha1sum | cut -c1-16); \
	saved=$(FLOW_RESULTS)/drc_cycles/$$key; \
	last=$$(ls $$saved 2>/dev/null | sed -n 's/^cycle_\([0-9]*\)\.odb$$/\1/p' | sort -n | tail -1); \
	if [ -n "$$last" ]; then \
	  echo "checker repair: resuming after cycle $$last from $$saved"; \
	  cp $$saved/cycle_$$last.odb $(FLOW_RESULTS)/5_route.odb || exit 1; \
	  cp $$saved/cycle_$$last.seen $(FLOW_RESULTS)/5_8_drc_seen.txt || exit 1; \
	else \
	  rm -rf $(FLOW_RESULTS)/drc_cycles; mkdir -p $$saved; last=0; \
	  cp $(FLOW_RESULTS)/5_7_timing.odb $(FLOW_RESULTS)/5_route.odb.new && mv $(FLOW_RESULTS)/5_route.odb.new $(FLOW_RESULTS)/5_route.odb || exit 1; \
	  rm -f $(FLOW_RESULTS)/5_8_drc_seen.txt; \
	fi; \
	for cycle in $(FLOW_DRC_CYCLES); do \
	  test $$cycle -le $$last && continue; \
	  $(call drc_repair,$(ORFS),$(FLOW_RESULTS)); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing_extract.tcl RUN_LOG_NAME_STEM=5_10_drc_timing_extract_$$cycle \
	    || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_10_drc_timing_$$cycle \
	    UOP_ECO_SETUP_MARGIN_PS=$(FLOW_ECO_SETUP_MARGIN_PS) UOP_ECO_HOLD_MARGIN_PS=$(FLOW_ECO_HOLD_MARGIN_PS) \
	    || exit 1; \
	  test -f $(FLOW_RESULTS)/5_5_eco_timing.odb || break; \
	  test $$cycle = $(lastword $(FLOW_DRC_CYCLES)) && break; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing_route.tcl RUN_LOG_NAME_STEM=5_10_drc_timing_route_$$cycle \
	    || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing_release.tcl RUN_LOG_NAME_STEM=5_10_drc_timing_release_$$cycle \
	    || exit 1; \
	  touch $(FLOW_RESULTS)/5_8_drc_seen.txt; \
	  cp $(FLOW_RESULTS)/5_8_drc_seen.txt $$saved/cycle_$$cycle.seen.new && mv $$saved/cycle_$$cycle.seen.new $$saved/cycle_$$cycle.seen || exit 1; \
	  cp $(FLOW_RESULTS)/5_route.odb $$saved/cycle_$$cycle.odb.new && mv $$saved/cycle_$$cycle.odb.new $$saved/cycle_$$cycle.odb || exit 1; \
	  rm -f $$saved/cycle_$$((cycle - 1)).odb; \
	done
	touch $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.ok $(FLOW_STAMPS)/final.sha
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
