# ============================================================================
# database.tcl : database, Liberty, parasitics and mode for views
# ============================================================================

source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(VIEWS_INPUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
if {$::env(VIEWS_ROUTED)} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEWS_DIR)/uop_cache_$corner.spef
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures once the tree is built.
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
if {$::env(VIEWS_TREE)} {
  set ::clock_tree_built 1
}
source $::env(UOP_ROOT)/constraints/$::env(VIEWS_MODE).sdc
if {$::env(VIEWS_TREE)} {
  set_propagated_clock [all_clocks]
}
