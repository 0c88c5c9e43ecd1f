# ============================================================================
# checks.mk : own checks of a placed or routed database
# ============================================================================

PYTHON      ?= python3
CHECK_DB    ?= $(FLOW_RESULTS)/6_final.odb
CHECK_OUT   ?= $(CURDIR)/build/checks
OPENROAD_RUN = openroad -threads 1 -no_init -no_splash -exit

# Ceiling on the utilization (cells, taps and macros over the core), in
# percent. The floorplan is sized for 45, and the clock tree, repair and the
# ECOs add to that.
CHECK_UTIL_MAX ?= 60

.PHONY: own-checks check-scan check-vt check-util check-clock

own-checks: check-scan check-vt check-util check-clock

# CHECK_NETLIST simulates another netlist against the database's chains.
check-scan:
	$(PYTHON) scripts/scan_shift.py --db $(CHECK_DB) --out $(CHECK_OUT)/scan \
	  $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST))

check-vt:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/vt_share.tcl

check-util:
	CHECK_DB=$(CHECK_DB) CHECK_UTIL_MAX=$(CHECK_UTIL_MAX) $(OPENROAD_RUN) scripts/utilization.tcl

# Insertion delay and skew, each corner in a session of its own. CHECK_TAG
# names the revision in the log names.
CLOCK_CORNERS ?= slow fast
CHECK_TAG     ?= base

.PHONY: check-clock
check-clock:
	$(foreach corner,$(CLOCK_CORNERS),CHECK_DB=$(CHECK_DB) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CHECK_TAG)_$(corner) CORNERS=$(corner) &&) true
