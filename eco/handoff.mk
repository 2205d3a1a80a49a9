# ============================================================================
# handoff.mk
# Revision B hand-off views, read back
# ============================================================================

# The partition is release 1.0's, so its layout, abstract, netlist,
# parasitics and constraints are copied from the release's hand-off. Its
# Liberty views are the corrected ones of the ECO. The tile's views come
# from the ECO's final database on those views.

REVB_HANDOFF_DIR       := $(BUILD_DIR)/handoff_revb
REVB_PARTITION_HANDOFF := $(REVB_HANDOFF_DIR)/gemv_partition/gemv_partition
REVB_PARTITION_COPIES  := .gds .lef .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)
REVB_PARTITION_VIEWS   := $(REVB_PARTITION_HANDOFF).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(REVB_PARTITION_HANDOFF)_$(corner).lib)

revb_partition_handoff_libs = $(PARTITION_SRAM_LIB)
revb_tile_handoff_libs      = $(TILE_SRAM_LIB) $(REVB_PARTITION_HANDOFF)_$(1).lib

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

$(addprefix $(REVB_PARTITION_HANDOFF),$(REVB_PARTITION_COPIES)): $(REVB_PARTITION_HANDOFF)%: \
        $(HANDOFF_DIR)/reports/gemv_partition_check.txt
	@mkdir -p $(dir $@)
	cp $(PARTITION_HANDOFF)$* $@

$(foreach corner,$(HANDOFF_CORNERS),$(REVB_PARTITION_HANDOFF)_$(corner).lib): $(REVB_PARTITION_HANDOFF)_%.lib: $(ECO_VIEWS)_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

revb_partition_check_mode = $(call handoff_check_mode,gemv_partition,$(PLATFORM_DIR)/lef/$(SRAM_64).lef,\
    revb_partition_handoff_libs,$(1),$(REVB_HANDOFF_DIR))

REVB_PARTITION_FILES := $(addprefix $(REVB_PARTITION_HANDOFF),$(REVB_PARTITION_COPIES)) $(REVB_PARTITION_VIEWS)

$(REVB_HANDOFF_DIR)/stamps/gemv_partition_check: $(REVB_PARTITION_FILES) FORCE
	$(call stamp,$(REVB_PARTITION_FILES) $(FLOW_DIR)/handoff_check.tcl)

$(REVB_HANDOFF_DIR)/reports/gemv_partition_check.txt: $(REVB_HANDOFF_DIR)/stamps/gemv_partition_check
	@mkdir -p $(dir $@)
	$(call openroad_stage,$(REVB_HANDOFF_DIR),handoff_check,DESIGN=gemv_partition \
	    VIEWS=$(REVB_HANDOFF_DIR)/gemv_partition CHECK=abstract MACRO_LEFS="$(PLATFORM_DIR)/lef/$(SRAM_64).lef",gemv_partition_check_abstract)
	$(call openroad_stage,$(REVB_HANDOFF_DIR),handoff_check,$(call revb_partition_check_mode,func),gemv_partition_check_func)
	$(call openroad_stage,$(REVB_HANDOFF_DIR),handoff_check,$(call revb_partition_check_mode,shift),gemv_partition_check_shift)
	$(call openroad_stage,$(REVB_HANDOFF_DIR),handoff_check,$(call revb_partition_check_mode,capture),gemv_partition_check_capture)
	$(call openroad_stage,$(REVB_HANDOFF_DIR),handoff_check,$(call revb_partition_check_mode,bist),gemv_partition_check_bist)
	@grep -H '^\(PASS\|FAIL\)' $(foreach check,abstract $(HANDOFF_MODES),$(REVB_HANDOFF_DIR)/logs/gemv_partition_check_$(check).log) \
	    | sed 's|^$(REVB_HANDOFF_DIR)/logs/||; s|\.log:| |' > $@.next
	@mv -f $@.next $@
	@cat $@

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The release's rules for one level, with the hand-off folder set to
# revision B's while they are written

REVB_TILE_HANDOFF_FINAL := $(ECO_FINAL).odb $(ECO_FINAL).spef $(ECO_FINAL).gds
RELEASE_HANDOFF_DIR     := $(HANDOFF_DIR)
HANDOFF_DIR             := $(REVB_HANDOFF_DIR)

$(eval $(call handoff_level,gemv_tile,$(ECO_FINAL),$(REVB_TILE_HANDOFF_FINAL),$(PROJECT_DIR)/constraints/gemv_tile.sdc,$(PLATFORM_DIR)/lef/$(SRAM_256).lef $(REVB_PARTITION_HANDOFF).lef,revb_tile_handoff_libs,$(REVB_PARTITION_VIEWS)))

HANDOFF_DIR := $(RELEASE_HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Scan chains and pin map
# ----------------------------------------------------------------------------

$(REVB_HANDOFF_DIR)/stamps/scan_chains: FORCE
	@for file in $(ECO_FINAL).odb $(PARTITION_FINAL).odb; do [ -f $$file ] || { echo "scan-chains: no $$file"; exit 1; }; done
	$(call stamp,$(ECO_FINAL).odb $(PARTITION_FINAL).odb $(PROJECT_DIR)/scripts/scan_chains.tcl)

$(REVB_HANDOFF_DIR)/scan_chains.rst: $(REVB_HANDOFF_DIR)/stamps/scan_chains
	@mkdir -p $(REVB_HANDOFF_DIR)/logs
	env INPUT=$(ECO_FINAL).odb PARTITION_INPUT=$(PARTITION_FINAL).odb OUTPUT=$@.next \
	    $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/scan_chains.tcl > $(REVB_HANDOFF_DIR)/logs/scan_chains.log 2>&1 || \
	    { tail -n 20 $(REVB_HANDOFF_DIR)/logs/scan_chains.log; rm -f $@.next; exit 1; }
	@mv -f $@.next $@

$(REVB_HANDOFF_DIR)/stamps/pin_map: FORCE
	@for file in $(ECO_FINAL).odb $(PARTITION_FINAL).odb; do [ -f $$file ] || { echo "pin-map: no $$file"; exit 1; }; done
	$(call stamp,$(ECO_FINAL).odb $(PARTITION_FINAL).odb $(PROJECT_DIR)/scripts/pin_map.tcl)

$(REVB_HANDOFF_DIR)/pin_map.rst: $(REVB_HANDOFF_DIR)/stamps/pin_map
	@mkdir -p $(REVB_HANDOFF_DIR)/logs
	env INPUTS="$(ECO_FINAL).odb $(PARTITION_FINAL).odb" OUTPUT=$@.next \
	    $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/pin_map.tcl > $(REVB_HANDOFF_DIR)/logs/pin_map.log 2>&1 || \
	    { tail -n 20 $(REVB_HANDOFF_DIR)/logs/pin_map.log; rm -f $@.next; exit 1; }
	@mv -f $@.next $@

.PHONY: handoff-revb
handoff-revb: $(REVB_HANDOFF_DIR)/reports/gemv_partition_check.txt $(REVB_HANDOFF_DIR)/reports/gemv_tile_check.txt \
    $(REVB_HANDOFF_DIR)/scan_chains.rst $(REVB_HANDOFF_DIR)/pin_map.rst
