# ============================================================================
# grt_prepare.tcl : global route stage settings
# ============================================================================

# Repair after global routing legalizes twice.
source $::env(UOP_ROOT)/flow/legalize_wrap.tcl
