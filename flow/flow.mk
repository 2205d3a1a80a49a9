# ============================================================================
# flow.mk
# Synthesis, floorplan, power grid and placement targets
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
BUILD_DIR    ?= $(PROJECT_DIR)/build
OPENROAD     ?= openroad
FLOW_THREADS ?= 4

# The platform overwrites DONT_USE_CELLS, so the list is given on make's
# command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PARTITION_BUILD := $(BUILD_DIR)/gemv_partition
TILE_BUILD      := $(BUILD_DIR)/gemv_tile
SRAM_64         := fakeram_256x64
SRAM_256        := fakeram7_256x256

rtl_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json))
PARTITION_RTL ?= $(call rtl_files,gemv_partition)
TILE_RTL      ?= $(call rtl_files,gemv_tile)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of its inputs' contents and of the settings given in
# its second argument. It is rewritten only when that hash changes, so a stage
# reruns on a change of content and never on a date alone.

define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1) | cut -c1-64; } | sha256sum | cut -c1-64 > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "stamp: $(@F) changed"; fi
endef

# Runs one OpenROAD stage (level folder, script, environment, log name) with
# its log and wall time under logs/.
define openroad_stage
	@mkdir -p $(dir $@) $(1)/logs
	@start=$$(date +%s); \
	env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) $(3) \
	    $(OPENROAD) -no_init -exit $(FLOW_DIR)/$(2).tcl > $(1)/logs/$(4).log 2>&1 || \
	    { tail -n 20 $(1)/logs/$(4).log; exit 1; }; \
	echo "$(4): $$(( $$(date +%s) - start )) s" | tee $(1)/logs/$(4).time
endef

.PHONY: FORCE
FORCE:

# The slang front end writes a blackboxed partition's genvars as parameters
# of its instances, which OpenROAD's netlist reader rejects. They carry no
# meaning for a hardened block and are dropped.
define STRIP_BLACKBOX_PARAMETERS
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bgemv_partition #\(.*?\)\s*(\w+) \(", r"gemv_partition \1 (", text, flags=re.S)
open(sys.argv[2], "w").write(text)
endef
export STRIP_BLACKBOX_PARAMETERS

# ============================================================================
# Synthesis (ORFS, synthesis only)
# ============================================================================

define synthesis
$(1)/stamps/synth: FORCE
	$$(call stamp,$(3) $(FLOW_DIR)/$(2)/config.mk,$(SYNTH_DONT_USE))

$(1)/synth/$(2).v: $(1)/stamps/synth
	@mkdir -p $(1)/logs $(1)/synth
	rm -rf $(1)/orfs
	@start=$$$$(date +%s); \
	MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(2)/config.mk WORK_HOME=$(1)/orfs \
	    NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(3)" do-yosys-canonicalize do-yosys \
	    > $(1)/logs/synth.log 2>&1 || { tail -n 30 $(1)/logs/synth.log; exit 1; }; \
	echo "synth: $$$$(( $$$$(date +%s) - start )) s" | tee $(1)/logs/synth.time
	python3 -c "$$$$STRIP_BLACKBOX_PARAMETERS" $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@
	cp $(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(1)/synth/synth_stat.txt
endef

$(eval $(call synthesis,$(PARTITION_BUILD),gemv_partition,$(PARTITION_RTL)))
$(eval $(call synthesis,$(TILE_BUILD),gemv_tile,$(TILE_RTL)))

# ============================================================================
# Partition
# ============================================================================

PARTITION_ENV = DESIGN=gemv_partition SETTINGS=$(FLOW_DIR)/gemv_partition/settings.tcl \
    SDC=$(PROJECT_DIR)/constraints/gemv_partition.sdc
PARTITION_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_64).lib

$(PARTITION_BUILD)/stamps/floorplan: $(PARTITION_BUILD)/synth/gemv_partition.v FORCE
	$(call stamp,$(PARTITION_BUILD)/synth/gemv_partition.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_partition/settings.tcl)

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_BUILD)/stamps/floorplan
	$(call openroad_stage,$(PARTITION_BUILD),floorplan,$(PARTITION_ENV) NETLIST=$(PARTITION_BUILD)/synth/gemv_partition.v \
	    MACRO_LEFS=$(PLATFORM_DIR)/lef/$(SRAM_64).lef OUTPUT=$@,floorplan)

$(PARTITION_BUILD)/stamps/power_grid: $(PARTITION_BUILD)/floorplan.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/floorplan.odb $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/gemv_partition/settings.tcl)

$(PARTITION_BUILD)/power_grid.odb: $(PARTITION_BUILD)/stamps/power_grid
	$(call openroad_stage,$(PARTITION_BUILD),power_grid,$(PARTITION_ENV) INPUT=$(PARTITION_BUILD)/floorplan.odb OUTPUT=$@,power_grid)

$(PARTITION_BUILD)/stamps/place: $(PARTITION_BUILD)/power_grid.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/power_grid.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/libraries.tcl \
	    $(FLOW_DIR)/gemv_partition/settings.tcl $(PROJECT_DIR)/constraints/gemv_partition.sdc)

$(PARTITION_BUILD)/placed.odb: $(PARTITION_BUILD)/stamps/place
	$(call openroad_stage,$(PARTITION_BUILD),place,$(PARTITION_ENV) INPUT=$(PARTITION_BUILD)/power_grid.odb OUTPUT=$@ \
	    MACRO_LIBS_SLOW=$(PARTITION_SRAM_LIB) MACRO_LIBS_FAST=$(PARTITION_SRAM_LIB),place)

$(PARTITION_BUILD)/stamps/report: $(PARTITION_BUILD)/placed.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/placed.odb $(FLOW_DIR)/report.tcl $(FLOW_DIR)/gemv_partition/settings.tcl \
	    $(PROJECT_DIR)/constraints/gemv_partition.sdc)

$(PARTITION_BUILD)/reports/summary.txt: $(PARTITION_BUILD)/stamps/report
	$(call openroad_stage,$(PARTITION_BUILD),report,$(PARTITION_ENV) INPUT=$(PARTITION_BUILD)/placed.odb REPORTS=$(PARTITION_BUILD)/reports \
	    MACRO_LIBS_SLOW=$(PARTITION_SRAM_LIB) MACRO_LIBS_FAST=$(PARTITION_SRAM_LIB),report)
	@cat $@

# Abstract for the tile: LEF from the slow session, one Liberty a corner
$(PARTITION_BUILD)/stamps/abstract: $(PARTITION_BUILD)/placed.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/placed.odb $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/libraries.tcl \
	    $(PROJECT_DIR)/constraints/gemv_partition.sdc)

$(PARTITION_BUILD)/abstract/gemv_partition_slow.lib: $(PARTITION_BUILD)/stamps/abstract
	$(call openroad_stage,$(PARTITION_BUILD),abstract,$(PARTITION_ENV) CORNER=slow INPUT=$(PARTITION_BUILD)/placed.odb \
	    MACRO_LIBS=$(PARTITION_SRAM_LIB) OUTPUT_LIB=$@ OUTPUT_LEF=$(PARTITION_BUILD)/abstract/gemv_partition.lef,abstract_slow)
	$(call openroad_stage,$(PARTITION_BUILD),abstract,$(PARTITION_ENV) CORNER=fast INPUT=$(PARTITION_BUILD)/placed.odb \
	    MACRO_LIBS=$(PARTITION_SRAM_LIB) OUTPUT_LIB=$(PARTITION_BUILD)/abstract/gemv_partition_fast.lib OUTPUT_LEF=,abstract_fast)
	$(call openroad_stage,$(PARTITION_BUILD),abstract,$(PARTITION_ENV) CORNER=typical INPUT=$(PARTITION_BUILD)/placed.odb \
	    MACRO_LIBS=$(PARTITION_SRAM_LIB) OUTPUT_LIB=$(PARTITION_BUILD)/abstract/gemv_partition_typical.lib OUTPUT_LEF=,abstract_typical)

$(PARTITION_BUILD)/abstract/gemv_partition.lef: $(PARTITION_BUILD)/abstract/gemv_partition_slow.lib

# ============================================================================
# Tile
# ============================================================================

TILE_ENV = DESIGN=gemv_tile SETTINGS=$(FLOW_DIR)/gemv_tile/settings.tcl \
    SDC=$(PROJECT_DIR)/constraints/gemv_tile.sdc
TILE_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_256).lib
TILE_LEFS     = $(PLATFORM_DIR)/lef/$(SRAM_256).lef $(PARTITION_BUILD)/abstract/gemv_partition.lef
TILE_LIBS     = MACRO_LIBS_SLOW="$(TILE_SRAM_LIB) $(PARTITION_BUILD)/abstract/gemv_partition_slow.lib" \
    MACRO_LIBS_FAST="$(TILE_SRAM_LIB) $(PARTITION_BUILD)/abstract/gemv_partition_fast.lib"

$(TILE_BUILD)/stamps/floorplan: $(TILE_BUILD)/synth/gemv_tile.v $(PARTITION_BUILD)/abstract/gemv_partition.lef FORCE
	$(call stamp,$(TILE_BUILD)/synth/gemv_tile.v $(PARTITION_BUILD)/abstract/gemv_partition.lef $(FLOW_DIR)/floorplan.tcl \
	    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_tile/settings.tcl)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call openroad_stage,$(TILE_BUILD),floorplan,$(TILE_ENV) NETLIST=$(TILE_BUILD)/synth/gemv_tile.v MACRO_LEFS="$(TILE_LEFS)" OUTPUT=$@,floorplan)

$(TILE_BUILD)/stamps/power_grid: $(TILE_BUILD)/floorplan.odb FORCE
	$(call stamp,$(TILE_BUILD)/floorplan.odb $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/gemv_tile/settings.tcl)

$(TILE_BUILD)/power_grid.odb: $(TILE_BUILD)/stamps/power_grid
	$(call openroad_stage,$(TILE_BUILD),power_grid,$(TILE_ENV) INPUT=$(TILE_BUILD)/floorplan.odb OUTPUT=$@,power_grid)

$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/power_grid.odb $(PARTITION_BUILD)/abstract/gemv_partition_slow.lib FORCE
	$(call stamp,$(TILE_BUILD)/power_grid.odb $(PARTITION_BUILD)/abstract/gemv_partition_slow.lib \
	    $(PARTITION_BUILD)/abstract/gemv_partition_fast.lib $(FLOW_DIR)/place.tcl \
	    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_tile/settings.tcl $(PROJECT_DIR)/constraints/gemv_tile.sdc)

$(TILE_BUILD)/placed.odb: $(TILE_BUILD)/stamps/place
	$(call openroad_stage,$(TILE_BUILD),place,$(TILE_ENV) INPUT=$(TILE_BUILD)/power_grid.odb OUTPUT=$@ $(TILE_LIBS),place)

$(TILE_BUILD)/stamps/report: $(TILE_BUILD)/placed.odb FORCE
	$(call stamp,$(TILE_BUILD)/placed.odb $(PARTITION_BUILD)/abstract/gemv_partition_slow.lib \
	    $(PARTITION_BUILD)/abstract/gemv_partition_fast.lib $(FLOW_DIR)/report.tcl $(FLOW_DIR)/gemv_tile/settings.tcl \
	    $(PROJECT_DIR)/constraints/gemv_tile.sdc)

$(TILE_BUILD)/reports/summary.txt: $(TILE_BUILD)/stamps/report
	$(call openroad_stage,$(TILE_BUILD),report,$(TILE_ENV) INPUT=$(TILE_BUILD)/placed.odb REPORTS=$(TILE_BUILD)/reports $(TILE_LIBS),report)
	@cat $@

# ============================================================================
# Pictures and checks
# ============================================================================

%/placed.png: %/placed.odb
	INPUT=$< OUTPUT=$@ WIDTH=1600 $(OPENROAD) -python -exit $(FLOW_DIR)/image.py > $(dir $@)logs/image.log 2>&1

define check_level
	env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) INPUT=$(BUILD_DIR)/$(1)/placed.odb \
	    SETTINGS=$(FLOW_DIR)/$(1)/settings.tcl CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	    $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-partition floorplan-partition place-partition abstract-partition
.PHONY: synth-tile floorplan-tile place-tile images check-floorplan

synth-partition:     $(PARTITION_BUILD)/synth/gemv_partition.v
floorplan-partition: $(PARTITION_BUILD)/power_grid.odb
place-partition:     $(PARTITION_BUILD)/placed.odb $(PARTITION_BUILD)/reports/summary.txt $(PARTITION_BUILD)/placed.png
abstract-partition:  $(PARTITION_BUILD)/abstract/gemv_partition_slow.lib

synth-tile:          $(TILE_BUILD)/synth/gemv_tile.v
floorplan-tile:      $(TILE_BUILD)/power_grid.odb
place-tile:          $(TILE_BUILD)/placed.odb $(TILE_BUILD)/reports/summary.txt $(TILE_BUILD)/placed.png

images: $(PARTITION_BUILD)/placed.png $(TILE_BUILD)/placed.png

check-floorplan: $(PARTITION_BUILD)/placed.odb $(TILE_BUILD)/placed.odb
	$(call check_level,gemv_partition)
	$(call check_level,gemv_tile)
