# ============================================================================
# handoff.mk
# Hand-off views of both levels, read back
# ============================================================================

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift capture bist

# The final databases are flow targets, so they are hashed by the stamps but
# never named as prerequisites, or make would rerun the flow's stages.
PARTITION_HANDOFF_FINAL := $(PARTITION_FINAL).odb $(PARTITION_FINAL).spef $(PARTITION_FINAL).gds
TILE_HANDOFF_FINAL      := $(TILE_FINAL).odb $(TILE_FINAL).spef $(TILE_FINAL).gds

# The tile's views are built and read on the partition's hand-off views
PARTITION_HANDOFF       := $(HANDOFF_DIR)/gemv_partition/gemv_partition
PARTITION_HANDOFF_VIEWS := $(PARTITION_HANDOFF).lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_HANDOFF)_$(corner).lib)

partition_handoff_libs = $(PARTITION_SRAM_LIB)
tile_handoff_libs      = $(TILE_SRAM_LIB) $(PARTITION_HANDOFF)_$(1).lib

# Environment of a read-back session: design, macro LEFs, Liberty function,
# mode, hand-off folder
handoff_check_mode = DESIGN=$(1) VIEWS=$(5)/$(1) CHECK=mode MODE=$(4) MACRO_LEFS="$(2)" \
    MACRO_LIBS="$(call $(3),slow)"

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# Arguments: design, final database without suffix, final files, SDC, macro
# LEFs, name of the function giving a corner's macro Liberty files, and
# views of other levels that this one is built on.

define handoff_level
$(HANDOFF_DIR)/stamps/$(1): $(7) FORCE
	@for file in $(3); do [ -f $$$$file ] || { echo "handoff: no $$$$file"; exit 1; }; done
	$$(call stamp,$(3) $(7) $(4) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/libraries.tcl)

# Liberty, one corner a session, with the abstract and the netlist from the
# slow one
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/stamps/$(1)
	$$(call openroad_stage,$(HANDOFF_DIR),handoff,DESIGN=$(1) SDC=$(4) INPUT=$(2).odb SPEF=$(2).spef \
	    CORNER=$$* MACRO_LIBS="$$(call $(6),$$*)" OUTPUT=$(HANDOFF_DIR)/$(1),$(1)_$$*)

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/$(1)_slow.lib

# Constraints, one mode a session
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/stamps/$(1)
	$$(call openroad_stage,$(HANDOFF_DIR),handoff,DESIGN=$(1) SDC=$(4) INPUT=$(2).odb SPEF=$(2).spef MODE=$$* \
	    MACRO_LIBS_SLOW="$$(call $(6),slow)" MACRO_LIBS_TYPICAL="$$(call $(6),typical)" \
	    MACRO_LIBS_FAST="$$(call $(6),fast)" OUTPUT=$(HANDOFF_DIR)/$(1),$(1)_$$*)

# Layout and parasitics as the flow wrote them. The kit's extraction rules
# hold one corner, so there is one SPEF.
$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/$(1)/$(1).%: $(HANDOFF_DIR)/stamps/$(1)
	@mkdir -p $$(dir $$@)
	cp $(2).$$* $$@.next
	@mv -f $$@.next $$@

$(1)_HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Read-back: the abstract and Liberty together, then the netlist with its
# parasitics under each mode's constraints
$(HANDOFF_DIR)/stamps/$(1)_check: $$($(1)_HANDOFF_VIEWS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(7) $(FLOW_DIR)/handoff_check.tcl)

$(HANDOFF_DIR)/reports/$(1)_check.txt: $(HANDOFF_DIR)/stamps/$(1)_check
	@mkdir -p $$(dir $$@)
	$$(call openroad_stage,$(HANDOFF_DIR),handoff_check,DESIGN=$(1) VIEWS=$(HANDOFF_DIR)/$(1) CHECK=abstract \
	    MACRO_LEFS="$(5)",$(1)_check_abstract)
	$$(call openroad_stage,$(HANDOFF_DIR),handoff_check,$$(call handoff_check_mode,$(1),$(5),$(6),func,$(HANDOFF_DIR)),$(1)_check_func)
	$$(call openroad_stage,$(HANDOFF_DIR),handoff_check,$$(call handoff_check_mode,$(1),$(5),$(6),shift,$(HANDOFF_DIR)),$(1)_check_shift)
	$$(call openroad_stage,$(HANDOFF_DIR),handoff_check,$$(call handoff_check_mode,$(1),$(5),$(6),capture,$(HANDOFF_DIR)),$(1)_check_capture)
	$$(call openroad_stage,$(HANDOFF_DIR),handoff_check,$$(call handoff_check_mode,$(1),$(5),$(6),bist,$(HANDOFF_DIR)),$(1)_check_bist)
	@grep -H '^\(PASS\|FAIL\)' $$(foreach check,abstract $(HANDOFF_MODES),$(HANDOFF_DIR)/logs/$(1)_check_$$(check).log) \
	    | sed 's|^$(HANDOFF_DIR)/logs/||; s|\.log:| |' > $$@.next
	@mv -f $$@.next $$@
	@cat $$@
endef

$(eval $(call handoff_level,gemv_partition,$(PARTITION_FINAL),$(PARTITION_HANDOFF_FINAL),$(PROJECT_DIR)/constraints/gemv_partition.sdc,$(PLATFORM_DIR)/lef/$(SRAM_64).lef,partition_handoff_libs,))
$(eval $(call handoff_level,gemv_tile,$(TILE_FINAL),$(TILE_HANDOFF_FINAL),$(PROJECT_DIR)/constraints/gemv_tile.sdc,$(PLATFORM_DIR)/lef/$(SRAM_256).lef $(PARTITION_HANDOFF).lef,tile_handoff_libs,$(PARTITION_HANDOFF_VIEWS)))

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The tile's chains traced through its database, and those of the
# partitions through the partition's own

$(HANDOFF_DIR)/stamps/scan_chains: FORCE
	@for file in $(TILE_FINAL).odb $(PARTITION_FINAL).odb; do [ -f $$file ] || { echo "scan-chains: no $$file"; exit 1; }; done
	$(call stamp,$(TILE_FINAL).odb $(PARTITION_FINAL).odb $(PROJECT_DIR)/scripts/scan_chains.tcl)

$(HANDOFF_DIR)/scan_chains.rst: $(HANDOFF_DIR)/stamps/scan_chains
	@mkdir -p $(HANDOFF_DIR)/logs
	env INPUT=$(TILE_FINAL).odb PARTITION_INPUT=$(PARTITION_FINAL).odb OUTPUT=$@.next \
	    $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/scan_chains.tcl > $(HANDOFF_DIR)/logs/scan_chains.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_DIR)/logs/scan_chains.log; rm -f $@.next; exit 1; }
	@mv -f $@.next $@

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/stamps/pin_map: FORCE
	@for file in $(TILE_FINAL).odb $(PARTITION_FINAL).odb; do [ -f $$file ] || { echo "pin-map: no $$file"; exit 1; }; done
	$(call stamp,$(TILE_FINAL).odb $(PARTITION_FINAL).odb $(PROJECT_DIR)/scripts/pin_map.tcl)

$(HANDOFF_DIR)/pin_map.rst: $(HANDOFF_DIR)/stamps/pin_map
	@mkdir -p $(HANDOFF_DIR)/logs
	env INPUTS="$(TILE_FINAL).odb $(PARTITION_FINAL).odb" OUTPUT=$@.next \
	    $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/pin_map.tcl > $(HANDOFF_DIR)/logs/pin_map.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_DIR)/logs/pin_map.log; rm -f $@.next; exit 1; }
	@mv -f $@.next $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff scan-chains pin-map

scan-chains: $(HANDOFF_DIR)/scan_chains.rst

pin-map: $(HANDOFF_DIR)/pin_map.rst

handoff: $(HANDOFF_DIR)/reports/gemv_partition_check.txt $(HANDOFF_DIR)/reports/gemv_tile_check.txt scan-chains pin-map
