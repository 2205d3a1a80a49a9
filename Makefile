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
