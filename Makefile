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
include flow/handoff.mk
include eco/eco.mk
include eco/handoff.mk

include scripts/checks.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from RTL to GDS, the sign-off command on each, then the own
# checks on the final databases and netlists. The partition's sign-off runs
# beside the tile's build, and the tile's beside the revision B ECO and its
# sign-off. Each step runs even when an earlier one fails, and the target
# fails if any did. Every run records its figures in runs/signoff.csv.

SIGNOFF_THREADS ?= 8
PARTITION_SIGNOFF_THREADS ?= 6
TILE_SIGNOFF_THREADS ?= 6
ECO_SIGNOFF_THREADS ?= 8
ECO_FLOW_THREADS ?= 4

REVB_CHECKS = TILE_DB=$(ECO_FINAL).odb TILE_CHAINS=$(ECO_BUILD)/scan_chains.txt \
    TILE_SIGNOFF=$(BUILD_DIR)/signoff/gemv_tile-revb CHECKS_BUILD=$(BUILD_DIR)/checks_revb \
    X_CHECK_DESIGN=$(PROJECT_DIR)/designs/gemv_tile_revb.json X_CHECK_TRST_HIGH=1

.PHONY: signoff
signoff:
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) final-partition views-partition
	@status=0; mkdir -p $(BUILD_DIR)/logs; \
	signoff run signoff/gemv_partition.toml --record -j $(PARTITION_SIGNOFF_THREADS) \
	    > $(BUILD_DIR)/logs/signoff_partition.log 2>&1 & partition=$$!; \
	$(MAKE) FLOW_THREADS=$(SIGNOFF_THREADS) final-tile || status=1; \
	wait $$partition || status=1; \
	cat $(BUILD_DIR)/logs/signoff_partition.log; \
	signoff run signoff/gemv_tile.toml --record -j $(TILE_SIGNOFF_THREADS) \
	    > $(BUILD_DIR)/logs/signoff_tile.log 2>&1 & tile=$$!; \
	{ $(MAKE) -j3 FLOW_THREADS=$(ECO_FLOW_THREADS) eco-views && \
	  $(MAKE) FLOW_THREADS=$(ECO_FLOW_THREADS) eco; } || status=1; \
	signoff run signoff/gemv_tile_revb.toml --record -j $(ECO_SIGNOFF_THREADS) \
	    > $(BUILD_DIR)/logs/signoff_tile_revb.log 2>&1 || status=1; \
	wait $$tile || status=1; \
	cat $(BUILD_DIR)/logs/signoff_tile.log $(BUILD_DIR)/logs/signoff_tile_revb.log; \
	$(MAKE) -k checks check-chains-partition check-chains-tile \
	    PARTITION_DB=$(PARTITION_FINAL).odb TILE_DB=$(TILE_FINAL).odb || status=1; \
	$(MAKE) -k checks check-chains-revb PARTITION_DB=$(PARTITION_FINAL).odb $(REVB_CHECKS) || status=1; \
	exit $$status
