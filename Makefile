# ============================================================================
# Makefile
# Tilapia-GEMV build, test and hand-off targets
# ============================================================================

SHELL   := bash
PYTHON  ?= python3
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all test cases check-cases bench

all: place-tile

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

test:
	scripts/run_tests.sh

cases:
	$(PYTHON) model/gemv_model.py --write tests/cases

check-cases:
	$(PYTHON) model/gemv_model.py --check tests/cases

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

include flow/flow.mk

include scripts/checks.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from RTL to GDS, the sign-off command on each, then the own
# checks on the final databases and netlists. Each step runs even when an
# earlier one fails, and the target fails if any did.

SIGNOFF_THREADS ?= 8

.PHONY: signoff
signoff:
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) final-partition views-partition
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) final-tile
	@status=0; \
	signoff run signoff/gemv_partition.toml -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/gemv_tile.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) -k checks check-chains-partition check-chains-tile \
	    PARTITION_DB=$(PARTITION_FINAL).odb TILE_DB=$(TILE_FINAL).odb || status=1; \
	exit $$status
