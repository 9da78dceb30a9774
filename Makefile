# ============================================================================
# Makefile
# Build of every level and revision
# ============================================================================

BUILD ?= build
REV   ?= base
LEVEL ?= ccsc_bank

.DEFAULT_GOAL := layout-all

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
-include model/model.mk
include tools/eqcheck.mk
include tools/checks.mk
include eco/change1.mk
include tools/change1_sim.mk
include tools/change1.mk
include flow/change1/patch.mk
include flow/change1/change1.mk
include tests/ci.mk
include signoff/signoff.mk
