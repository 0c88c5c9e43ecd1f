# ============================================================================
# extract.tcl : SPEF of the routed database
# ============================================================================

read_db $::env(VIEWS_INPUT)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  error "[file tail $::env(VIEWS_INPUT)] has no signal wires to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/uop_cache_slow.spef
