# ============================================================================
# Makefile : build, test and sign-off targets of uop_cache
# ============================================================================

SIGNOFF_CONFIG := signoff/uop_cache.toml
SIGNOFF_OUT    := build/signoff
# Extra flags of the sign-off run of the final database, such as --record
# for the run of record or --release for a release.
SIGNOFF_ARGS   ?=
PYTHON         ?= python3

.PHONY: all ci ci-signoff bench cases cases-check model picture picture-units script-tests signoff

all: ci

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include scripts/four_state.mk
include eco/eco.mk
include flow/eco.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/uop_model.py --write tests/cases

cases-check:
	$(PYTHON) model/uop_model.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# Reading of the router checker's report by the flow's repair
script-tests:
	openroad -threads 1 -no_init -no_splash -exit tests/drc_report_test.tcl

ci: cases-check script-tests four-state ci-signoff ci-flow

# ----------------------------------------------------------------------------
# Sign-off of the final database
# ----------------------------------------------------------------------------

# Every stage of the base and of both ECO revisions is rebuilt whose inputs
# changed, from synthesis to GDS. The own checks run first, and every
# revision is judged before the recipe fails on any verdict.
SIGNOFF_ECO_A  = -D work=$(ECO_WORK_ROOT)/eco_a/flow -D base=$(ECO_BASE_WORK)
SIGNOFF_ECO_AB = -D work=$(ECO_WORK_ROOT)/eco_ab/flow -D eco_a=$(ECO_WORK_ROOT)/eco_a/flow

signoff: final eco
	$(MAKE) --no-print-directory four-state own-checks
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(eco_a_RESULTS)/6_final.odb CHECK_OUT=$(CURDIR)/build/checks/eco_a CHECK_TAG=eco_a
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(eco_ab_RESULTS)/6_final.odb CHECK_OUT=$(CURDIR)/build/checks/eco_ab CHECK_TAG=eco_ab
	$(MAKE) --no-print-directory eco_a-checks eco_ab-checks
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/uop_cache || status=1; \
	signoff run signoff/uop_cache_eco_a.toml $(SIGNOFF_ECO_A) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/uop_cache_eco_a || status=1; \
	signoff run signoff/uop_cache_eco_ab.toml $(SIGNOFF_ECO_AB) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/uop_cache_eco_ab || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

picture: $(FLOW_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=$(CURDIR)/runs/layout.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# Placement by unit, with the macros named. PYTHON_EXE is a Python with the
# klayout module.
PICTURE_STAGE ?= 3_place

picture-units: $(FLOW_RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_DB=$< PICTURE_BOXES=$(FLOW_WORK)/unit_boxes.txt openroad -no_init -exit scripts/unit_picture.tcl
	$${PYTHON_EXE:-python3} scripts/unit_picture.py $(FLOW_WORK)/unit_boxes.txt $(CURDIR)/runs/placement_units.png
