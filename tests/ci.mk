# ============================================================================
# ci.mk
# Target of the integration run
# ============================================================================
# The tools are checked first (tools/check_tools.sh), then the steps run
# side by side (tests/ci_steps.sh), with their logs in build/ci/.

.PHONY: ci

ci:
	bash tools/check_tools.sh
	bash tests/ci_steps.sh
