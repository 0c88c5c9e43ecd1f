# ============================================================================
# constraints.tcl : SDC of one mode as read on the database
# ============================================================================

source [file join [file dirname [info script]] database.tcl]

write_sdc -no_timestamp $::env(VIEWS_DIR)/uop_cache_$::env(VIEWS_MODE).sdc
