# ============================================================================
# four_state.mk : four-state reset simulation target
# ============================================================================

.PHONY: four-state

four-state:
	bash scripts/four_state.sh
