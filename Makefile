# ===========================================================================
# Makefile : build, test and sign-off of the BVH refit unit
# ===========================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build

include tools/tools.mk
include $(wildcard mk/*.mk)

.PHONY: test lint signoff-function

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
RTL_LIB   := rtl/lib/refit_pkg.sv $(filter-out rtl/lib/refit_pkg.sv,$(sort $(wildcard rtl/lib/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP   := $(sort $(wildcard rtl/top/*.sv))
SIM_CELLS := $(sort $(wildcard tb/models/*.sv))

# the slice alone leaves package constants of the top unused
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module refit_slice $(RTL_LIB) $(RTL_SLICE) $(SIM_CELLS)
	verilator --lint-only -Wall --top-module bvh_refit $(RTL_LIB) $(RTL_SLICE) $(RTL_TOP) $(SIM_CELLS)

# ---------------------------------------------------------------------------
# Sign-off: function checks on the RTL
# ---------------------------------------------------------------------------
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/refit_slice.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-function-slice
	signoff run signoff/bvh_refit.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-function-top

# ---------------------------------------------------------------------------
# Whole sign-off of every level in both revisions, the project's own checks,
# then the hand-off views. The next stepping's ECO runs on the base's routed
# databases, and each whole sign-off runs alone for its memory.
# ---------------------------------------------------------------------------
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) signoff-slice-eco || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
test: lint latency latency-bad-limit replay-order replay-order-fault flow-ci signoff-function
