# ============================================================================
# checks.mk
# Targets for the project's own implementation checks
# ============================================================================

CHECKS_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD   ?= $(CHECKS_PROJECT)/build/checks
CHECK_THREADS  ?= 4
FLOW_HOME      ?= /opt/orfs/flow
OPENROAD       ?= openroad
STA            ?= sta

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each level's database, placed until a final one is named. Flat timing reads
# the final netlists and parasitics of both sign-off runs once they exist,
# and otherwise netlists written from the databases, without parasitics.

PARTITION_DB      ?= $(CHECKS_PROJECT)/build/gemv_partition/placed.odb
TILE_DB           ?= $(CHECKS_PROJECT)/build/gemv_tile/placed.odb
PARTITION_CHAINS  ?= $(CHECKS_PROJECT)/build/gemv_partition/scan_chains.txt
TILE_CHAINS       ?= $(CHECKS_PROJECT)/build/gemv_tile/scan_chains.txt
PARTITION_SIGNOFF ?= $(CHECKS_PROJECT)/build/signoff/gemv_partition
TILE_SIGNOFF      ?= $(CHECKS_PROJECT)/build/signoff/gemv_tile

ifneq ($(and $(wildcard $(PARTITION_SIGNOFF)/layout/final.v),$(wildcard $(TILE_SIGNOFF)/layout/final.v)),)
FLAT_INPUTS   := TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v PARTITION_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v \
    TILE_PARASITICS=$(TILE_SIGNOFF)/parasitics PARTITION_PARASITICS=$(PARTITION_SIGNOFF)/parasitics
else
FLAT_FROM_DATABASES := 1
FLAT_INPUTS   := TILE_NETLIST=$(CHECKS_BUILD)/gemv_tile.v PARTITION_NETLIST=$(CHECKS_BUILD)/gemv_partition.v
endif

# Netlist of a database, without taps, fill and decap, written again only
# when the database is newer. The databases are flow targets, so they are
# never prerequisites here, or make would rerun the flow's stages.
netlist_from_database = \
    { [ -f $(1) ] || { echo "FAIL no database $(1)"; false; }; } && \
    if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
        mkdir -p $(dir $(2)) && \
        echo 'read_db $(1)' > $(2).tcl && \
        echo 'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(2).next' >> $(2).tcl && \
        { $(OPENROAD) -no_init -exit $(2).tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; false; }; } && \
        mv -f $(2).next $(2); \
    fi

ifeq ($(FLAT_FROM_DATABASES),1)
write_flat_netlists = $(call netlist_from_database,$(PARTITION_DB),$(CHECKS_BUILD)/gemv_partition.v) && \
    $(call netlist_from_database,$(TILE_DB),$(CHECKS_BUILD)/gemv_tile.v)
else
write_flat_netlists = true
endif

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each level is checked even when the other fails. Use make -k checks to run
# every check past a failure.

.PHONY: checks check-vt-share check-hold-buffers check-clock-flat check-timing-flat check-x check-scan-shift

checks: check-vt-share check-hold-buffers check-clock-flat check-timing-flat check-x check-scan-shift

check-vt-share:
	@status=0; \
	for database in $(PARTITION_DB) $(TILE_DB); do \
	    env INPUT=$$database $(OPENROAD) -no_init -exit $(CHECKS_DIR)/check_vt_share.tcl || status=1; \
	done; \
	exit $$status

check-hold-buffers:
	@status=0; \
	for database in $(PARTITION_DB) $(TILE_DB); do \
	    env INPUT=$$database $(OPENROAD) -no_init -exit $(CHECKS_DIR)/check_hold_buffers.tcl || status=1; \
	done; \
	exit $$status

check-clock-flat:
	@$(write_flat_netlists)
	env $(FLAT_INPUTS) REPORTS=$(CHECKS_BUILD)/clock_flat THREADS=2 FLOW_HOME=$(FLOW_HOME) \
	    $(STA) -no_init -exit $(CHECKS_DIR)/check_clock_flat.tcl

check-timing-flat:
	@$(write_flat_netlists)
	env $(FLAT_INPUTS) REPORTS=$(CHECKS_BUILD)/timing_flat THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    IDEAL_CLOCKS=$(IDEAL_CLOCKS) $(STA) -no_init -exit $(CHECKS_DIR)/check_timing_flat.tcl

# On the final netlists of both sign-off runs once they exist, else on the
# synthesized ones, else on the RTL of X_CHECK_DESIGN. X_CHECK_TRST_HIGH=1
# adds a power-up with trst_n high throughout.
X_CHECK_DESIGN    ?= $(CHECKS_PROJECT)/designs/gemv_tile.json
X_CHECK_TRST_HIGH ?= 0
X_CHECK_INPUTS     = FLOW_HOME=$(FLOW_HOME) DESIGN=$(X_CHECK_DESIGN) \
    $(if $(FLAT_FROM_DATABASES),,TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v PARTITION_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v)

check-x:
	@status=0; \
	env WORK=$(CHECKS_BUILD)/x_check $(X_CHECK_INPUTS) $(CHECKS_DIR)/x_check.sh || status=1; \
	if [ "$(X_CHECK_TRST_HIGH)" = 1 ]; then \
	    env WORK=$(CHECKS_BUILD)/x_check_trst_high TRST_HIGH=1 $(X_CHECK_INPUTS) $(CHECKS_DIR)/x_check.sh || status=1; \
	fi; \
	exit $$status

# Shift through every chain of each level, the tile with the partitions'
# netlists inside
check-scan-shift:
	env WORK=$(CHECKS_BUILD)/scan_shift_partition FLOW_HOME=$(FLOW_HOME) \
	    $(CHECKS_DIR)/scan_shift.sh partition $(PARTITION_DB) $(PARTITION_CHAINS)
	env WORK=$(CHECKS_BUILD)/scan_shift_tile FLOW_HOME=$(FLOW_HOME) \
	    $(CHECKS_DIR)/scan_shift.sh tile $(TILE_DB) $(TILE_CHAINS) $(PARTITION_DB)
