# ============================================================================
# abstract.tcl : LEF abstract and netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_INPUT)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/uop_cache.lef

# Taps, fillers and decaps have no Liberty view and stay out of the netlist.
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/uop_cache.v
