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
TILE_SYNTH      := $(BUILD_DIR)/gemv_tile

# The tile is built on the routed partition's views (final), or on the placed
# partition's abstract (abstract), which lets it be placed before the
# partition is routed. Each has a folder of its own.
PARTITION_VIEWS ?= final
ifeq ($(PARTITION_VIEWS),final)
TILE_BUILD      := $(BUILD_DIR)/gemv_tile
else ifeq ($(PARTITION_VIEWS),abstract)
TILE_BUILD      := $(BUILD_DIR)/gemv_tile_early
else
$(error PARTITION_VIEWS must be final or abstract)
endif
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
	$$(call stamp,$(3) $(FLOW_DIR)/$(2)/config.mk $(wildcard $(FLOW_DIR)/$(2)/synth_*.tcl),$(SYNTH_DONT_USE))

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
$(eval $(call synthesis,$(TILE_SYNTH),gemv_tile,$(TILE_RTL)))

# ============================================================================
# Partition
# ============================================================================

PARTITION_ENV = DESIGN=gemv_partition SETTINGS=$(FLOW_DIR)/gemv_partition/settings.tcl \
    SDC=$(PROJECT_DIR)/constraints/gemv_partition.sdc
PARTITION_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_64).lib

$(PARTITION_BUILD)/stamps/floorplan: $(PARTITION_BUILD)/synth/gemv_partition.v FORCE
	$(call stamp,$(PARTITION_BUILD)/synth/gemv_partition.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl \
	    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_partition/settings.tcl)

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_BUILD)/stamps/floorplan
	$(call openroad_stage,$(PARTITION_BUILD),floorplan,$(PARTITION_ENV) NETLIST=$(PARTITION_BUILD)/synth/gemv_partition.v \
	    MACRO_LEFS=$(PLATFORM_DIR)/lef/$(SRAM_64).lef OUTPUT=$@,floorplan)

$(PARTITION_BUILD)/stamps/power_grid: $(PARTITION_BUILD)/floorplan.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/floorplan.odb $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/gemv_partition/settings.tcl)

$(PARTITION_BUILD)/power_grid.odb: $(PARTITION_BUILD)/stamps/power_grid
	$(call openroad_stage,$(PARTITION_BUILD),power_grid,$(PARTITION_ENV) INPUT=$(PARTITION_BUILD)/floorplan.odb OUTPUT=$@,power_grid)

$(PARTITION_BUILD)/stamps/place: $(PARTITION_BUILD)/power_grid.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/power_grid.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_partition/settings.tcl $(PROJECT_DIR)/constraints/gemv_partition.sdc)

$(PARTITION_BUILD)/placed.odb: $(PARTITION_BUILD)/stamps/place
	$(call openroad_stage,$(PARTITION_BUILD),place,$(PARTITION_ENV) INPUT=$(PARTITION_BUILD)/power_grid.odb OUTPUT=$@ \
	    SCAN_CHAIN_FILE=$(PARTITION_BUILD)/scan_chains.txt \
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
# Clock tree, routing and final views (either level)
# ============================================================================
# Arguments: level folder, design, stage environment, timing environment,
# inputs of every stage, cell LEFs of the GDS, GDS files of the GDS, and the
# database that the finish stage takes (routed, or the last ECO round's).

define backend
$(1)/stamps/clock_tree: $(1)/placed.odb FORCE
	$$(call stamp,$(1)/placed.odb $(FLOW_DIR)/clock_tree.tcl $(5))

$(1)/clock_tree.odb: $(1)/stamps/clock_tree
	$$(call openroad_stage,$(1),clock_tree,$(4) INPUT=$(1)/placed.odb OUTPUT=$$@,clock_tree)

$(1)/stamps/global_route: $(1)/clock_tree.odb FORCE
	$$(call stamp,$(1)/clock_tree.odb $(FLOW_DIR)/global_route.tcl $(5))

$(1)/global_route.odb: $(1)/stamps/global_route
	$$(call openroad_stage,$(1),global_route,$(4) INPUT=$(1)/clock_tree.odb OUTPUT=$$@ \
	    REPORTS=$(1)/reports/global_route,global_route)
	@grep -A11 'Final congestion report' $(1)/logs/global_route.log > $(1)/reports/global_route/overflow.txt
	@grep '^Total' $(1)/reports/global_route/overflow.txt | tail -n 1

$(1)/stamps/detail_route: $(1)/global_route.odb FORCE
	$$(call stamp,$(1)/global_route.odb $(FLOW_DIR)/detail_route.tcl $(5))

$(1)/routed.odb: $(1)/stamps/detail_route
	$$(call openroad_stage,$(1),detail_route,$(3) INPUT=$(1)/global_route.odb OUTPUT=$$@ \
	    REPORTS=$(1)/reports/detail_route,detail_route)

$(1)/stamps/finish: $(1)/$(8).odb FORCE
	$$(call stamp,$(1)/$(8).odb $(FLOW_DIR)/finish.tcl $(5))

$(1)/final/$(2).odb: $(1)/stamps/finish
	$$(call openroad_stage,$(1),finish,$(3) INPUT=$(1)/$(8).odb FINAL=$(1)/final/$(2),finish)

$(1)/final/$(2).def $(1)/final/$(2).spef $(1)/final/$(2).v: $(1)/final/$(2).odb

# GDS: the DEF merged with the cells' GDS. The fakeram macros have no GDS and
# stay empty cells. The database is named as well, because the DEF's rule
# has no recipe of its own and make does not see it change.
$(1)/final/$(2).gds: $(1)/final/$(2).def $(1)/final/$(2).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(1)/final/klayout.lyt --lef-files $(6) --reference-dir $(1)/final > $(1)/logs/gds.log 2>&1
	@start=$$$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$$< \
	    -rd in_files="$(7)" -rd seal_file="" -rd out_file=$(1)/final/$(2)_merge.gds \
	    -rd tech_file=$(1)/final/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/gds.log 2>&1 || { tail -n 20 $(1)/logs/gds.log; exit 1; }; \
	echo "gds: $$$$(( $$$$(date +%s) - start )) s" | tee $(1)/logs/gds.time
	mv -f $(1)/final/$(2)_merge.gds $$@

$(1)/final/$(2).png: $(1)/final/$(2).odb
	INPUT=$$< OUTPUT=$$@ WIDTH=1600 ROUTES=1 $(OPENROAD) -python -exit $(FLOW_DIR)/image.py > $(1)/logs/image_final.log 2>&1

# The clock trunk alone, routed
$(1)/final/$(2)_trunk.png: $(1)/final/$(2).odb
	INPUT=$$< OUTPUT=$$@ WIDTH=1600 NETS='clock_trunk*' $(OPENROAD) -python -exit $(FLOW_DIR)/image.py > $(1)/logs/image_trunk.log 2>&1

# Stage reports: area, Vt mix, clock latencies, hold buffers and slack
$(1)/stamps/report_clock_tree: $(1)/clock_tree.odb FORCE
	$$(call stamp,$(1)/clock_tree.odb $(FLOW_DIR)/report.tcl $(5),CLOCK_TREE=1)

$(1)/reports/clock_tree/summary.txt: $(1)/stamps/report_clock_tree
	$$(call openroad_stage,$(1),report,$(4) INPUT=$(1)/clock_tree.odb REPORTS=$(1)/reports/clock_tree CLOCK_TREE=1,report_clock_tree)
	@cat $$@

$(1)/stamps/report_global_route: $(1)/global_route.odb FORCE
	$$(call stamp,$(1)/global_route.odb $(FLOW_DIR)/report.tcl $(5),PARASITICS=global_routing)

$(1)/reports/global_route/summary.txt: $(1)/stamps/report_global_route
	$$(call openroad_stage,$(1),report,$(4) INPUT=$(1)/global_route.odb REPORTS=$(1)/reports/global_route \
	    PARASITICS=global_routing,report_global_route)
	@cat $$@

$(1)/stamps/report_final: $(1)/final/$(2).odb FORCE
	$$(call stamp,$(1)/final/$(2).odb $(FLOW_DIR)/report.tcl $(5),PARASITICS=$(1)/final/$(2).spef)

$(1)/reports/final/summary.txt: $(1)/stamps/report_final
	$$(call openroad_stage,$(1),report,$(4) INPUT=$(1)/final/$(2).odb REPORTS=$(1)/reports/final \
	    PARASITICS=$(1)/final/$(2).spef,report_final)
	@cat $$@
endef

CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS  = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

PARTITION_CLOSURE = $(FLOW_DIR)/gemv_partition/closure.tcl
PARTITION_FINAL   = $(PARTITION_BUILD)/final/gemv_partition
PARTITION_TIMING  = $(PARTITION_ENV) CLOSURE=$(PARTITION_CLOSURE) \
    MACRO_LIBS_SLOW=$(PARTITION_SRAM_LIB) MACRO_LIBS_FAST=$(PARTITION_SRAM_LIB)
PARTITION_STAGE_INPUTS = $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_partition/settings.tcl $(PARTITION_CLOSURE) \
    $(PROJECT_DIR)/constraints/gemv_partition.sdc

$(eval $(call backend,$(PARTITION_BUILD),gemv_partition,$(PARTITION_ENV) CLOSURE=$(PARTITION_CLOSURE),$(PARTITION_TIMING),$(PARTITION_STAGE_INPUTS),$(CELL_LEFS) $(PLATFORM_DIR)/lef/$(SRAM_64).lef,$(CELL_GDS),routed))

# Timing views of the routed partition, one corner a session, on its
# extracted parasitics
$(PARTITION_BUILD)/stamps/views: $(PARTITION_FINAL).odb FORCE
	$(call stamp,$(PARTITION_FINAL).odb $(PARTITION_FINAL).spef $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/libraries.tcl \
	    $(PROJECT_DIR)/constraints/gemv_partition.sdc)

$(PARTITION_FINAL)_slow.lib: $(PARTITION_BUILD)/stamps/views
	$(call openroad_stage,$(PARTITION_BUILD),abstract,$(PARTITION_ENV) CORNER=slow INPUT=$(PARTITION_FINAL).odb \
	    SPEF=$(PARTITION_FINAL).spef MACRO_LIBS=$(PARTITION_SRAM_LIB) OUTPUT_LIB=$@ OUTPUT_LEF=$(PARTITION_FINAL).lef,views_slow)
	$(call openroad_stage,$(PARTITION_BUILD),abstract,$(PARTITION_ENV) CORNER=fast INPUT=$(PARTITION_FINAL).odb \
	    SPEF=$(PARTITION_FINAL).spef MACRO_LIBS=$(PARTITION_SRAM_LIB) OUTPUT_LIB=$(PARTITION_FINAL)_fast.lib OUTPUT_LEF=,views_fast)
	$(call openroad_stage,$(PARTITION_BUILD),abstract,$(PARTITION_ENV) CORNER=typical INPUT=$(PARTITION_FINAL).odb \
	    SPEF=$(PARTITION_FINAL).spef MACRO_LIBS=$(PARTITION_SRAM_LIB) OUTPUT_LIB=$(PARTITION_FINAL)_typical.lib OUTPUT_LEF=,views_typical)

# ============================================================================
# Tile
# ============================================================================

TILE_ENV = DESIGN=gemv_tile SETTINGS=$(FLOW_DIR)/gemv_tile/settings.tcl \
    SDC=$(PROJECT_DIR)/constraints/gemv_tile.sdc
TILE_SRAM_LIB  = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_256).lib
TILE_VIEWS     = $(PARTITION_BUILD)/$(PARTITION_VIEWS)/gemv_partition
TILE_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM_256).lef $(TILE_VIEWS).lef
TILE_LIBS      = MACRO_LIBS_SLOW="$(TILE_SRAM_LIB) $(TILE_VIEWS)_slow.lib" \
    MACRO_LIBS_FAST="$(TILE_SRAM_LIB) $(TILE_VIEWS)_fast.lib"
TILE_VIEW_FILES = $(TILE_VIEWS).lef $(TILE_VIEWS)_slow.lib $(TILE_VIEWS)_fast.lib

$(TILE_VIEWS)_fast.lib $(TILE_VIEWS).lef: $(TILE_VIEWS)_slow.lib

$(TILE_BUILD)/stamps/floorplan: $(TILE_SYNTH)/synth/gemv_tile.v $(TILE_VIEWS).lef FORCE
	$(call stamp,$(TILE_SYNTH)/synth/gemv_tile.v $(TILE_VIEWS).lef $(FLOW_DIR)/floorplan.tcl \
	    $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_tile/settings.tcl)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call openroad_stage,$(TILE_BUILD),floorplan,$(TILE_ENV) NETLIST=$(TILE_SYNTH)/synth/gemv_tile.v MACRO_LEFS="$(TILE_LEFS)" OUTPUT=$@,floorplan)

$(TILE_BUILD)/stamps/power_grid: $(TILE_BUILD)/floorplan.odb FORCE
	$(call stamp,$(TILE_BUILD)/floorplan.odb $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/gemv_tile/settings.tcl)

$(TILE_BUILD)/power_grid.odb: $(TILE_BUILD)/stamps/power_grid
	$(call openroad_stage,$(TILE_BUILD),power_grid,$(TILE_ENV) INPUT=$(TILE_BUILD)/floorplan.odb OUTPUT=$@,power_grid)

$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/power_grid.odb $(TILE_VIEW_FILES) FORCE
	$(call stamp,$(TILE_BUILD)/power_grid.odb $(TILE_VIEWS)_slow.lib \
	    $(TILE_VIEWS)_fast.lib $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_tile/settings.tcl $(PROJECT_DIR)/constraints/gemv_tile.sdc)

$(TILE_BUILD)/placed.odb: $(TILE_BUILD)/stamps/place
	$(call openroad_stage,$(TILE_BUILD),place,$(TILE_ENV) INPUT=$(TILE_BUILD)/power_grid.odb OUTPUT=$@ $(TILE_LIBS) \
	    SCAN_CHAIN_FILE=$(TILE_BUILD)/scan_chains.txt SCAN_PARTITION_CHAINS=$(PARTITION_BUILD)/scan_chains.txt,place)

$(TILE_BUILD)/stamps/report: $(TILE_BUILD)/placed.odb FORCE
	$(call stamp,$(TILE_BUILD)/placed.odb $(TILE_VIEWS)_slow.lib \
	    $(TILE_VIEWS)_fast.lib $(FLOW_DIR)/report.tcl $(FLOW_DIR)/gemv_tile/settings.tcl \
	    $(PROJECT_DIR)/constraints/gemv_tile.sdc)

$(TILE_BUILD)/reports/summary.txt: $(TILE_BUILD)/stamps/report
	$(call openroad_stage,$(TILE_BUILD),report,$(TILE_ENV) INPUT=$(TILE_BUILD)/placed.odb REPORTS=$(TILE_BUILD)/reports $(TILE_LIBS),report)
	@cat $@

# ----------------------------------------------------------------------------
# Tile: clock trunk and tree, routing and final views
# ----------------------------------------------------------------------------

TILE_CLOSURE = $(FLOW_DIR)/gemv_tile/closure.tcl
TILE_FINAL   = $(TILE_BUILD)/final/gemv_tile
TILE_TIMING  = $(TILE_ENV) CLOSURE=$(TILE_CLOSURE) $(TILE_LIBS)
TILE_STAGE_INPUTS = $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/gemv_tile/settings.tcl $(TILE_CLOSURE) \
    $(FLOW_DIR)/clock_trunk.tcl $(PROJECT_DIR)/constraints/gemv_tile.sdc $(TILE_VIEWS)_slow.lib $(TILE_VIEWS)_fast.lib

$(eval $(call backend,$(TILE_BUILD),gemv_tile,$(TILE_ENV) CLOSURE=$(TILE_CLOSURE),$(TILE_TIMING),$(TILE_STAGE_INPUTS),$(CELL_LEFS) $(PLATFORM_DIR)/lef/$(SRAM_256).lef $(TILE_VIEWS).lef,$(CELL_GDS) $(PARTITION_FINAL).gds,eco_second))

# ECO on the routed tile: parasitics extracted in a session of their own,
# then clock balance, slew and hold repair on them and a detailed route of
# what changed
$(TILE_BUILD)/stamps/extract: $(TILE_BUILD)/routed.odb FORCE
	$(call stamp,$(TILE_BUILD)/routed.odb $(FLOW_DIR)/extract.tcl)

$(TILE_BUILD)/routed.spef: $(TILE_BUILD)/stamps/extract
	$(call openroad_stage,$(TILE_BUILD),extract,INPUT=$(TILE_BUILD)/routed.odb OUTPUT=$@,extract)

$(TILE_BUILD)/stamps/eco: $(TILE_BUILD)/routed.spef FORCE
	$(call stamp,$(TILE_BUILD)/routed.odb $(TILE_BUILD)/routed.spef $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_recovery.tcl $(TILE_STAGE_INPUTS))

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/stamps/eco
	$(call openroad_stage,$(TILE_BUILD),eco,$(TILE_TIMING) INPUT=$(TILE_BUILD)/routed.odb SPEF=$(TILE_BUILD)/routed.spef \
	    OUTPUT=$@ REPORTS=$(TILE_BUILD)/reports/eco,eco)

# A second round on the first round's own wires, which its repair never saw
$(TILE_BUILD)/stamps/extract_second: $(TILE_BUILD)/eco.odb FORCE
	$(call stamp,$(TILE_BUILD)/eco.odb $(FLOW_DIR)/extract.tcl)

$(TILE_BUILD)/eco.spef: $(TILE_BUILD)/stamps/extract_second
	$(call openroad_stage,$(TILE_BUILD),extract,INPUT=$(TILE_BUILD)/eco.odb OUTPUT=$@,extract_second)

$(TILE_BUILD)/stamps/eco_second: $(TILE_BUILD)/eco.spef FORCE
	$(call stamp,$(TILE_BUILD)/eco.odb $(TILE_BUILD)/eco.spef $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_recovery.tcl $(TILE_STAGE_INPUTS))

$(TILE_BUILD)/eco_second.odb: $(TILE_BUILD)/stamps/eco_second
	$(call openroad_stage,$(TILE_BUILD),eco,$(TILE_TIMING) INPUT=$(TILE_BUILD)/eco.odb SPEF=$(TILE_BUILD)/eco.spef \
	    OUTPUT=$@ REPORTS=$(TILE_BUILD)/reports/eco_second ECO_ROUND=second,eco_second)

$(TILE_FINAL).gds: $(PARTITION_FINAL).gds

# ============================================================================
# Pictures and checks
# ============================================================================

%/placed.png: %/placed.odb
	INPUT=$< OUTPUT=$@ WIDTH=1600 $(OPENROAD) -python -exit $(FLOW_DIR)/image.py > $(dir $@)logs/image.log 2>&1

define check_level
	env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) INPUT=$(2)/placed.odb \
	    SETTINGS=$(FLOW_DIR)/$(1)/settings.tcl CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	    $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
endef

# Scan chains traced through a level's database against its chain file, with
# the partition's chain file for the chains that pass through the partitions
define check_chains
	env INPUT=$(2)/$(3).odb SCAN_CHAIN_FILE=$(2)/scan_chains.txt SCAN_PARTITION_CHAINS=$(PARTITION_BUILD)/scan_chains.txt \
	    $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/check_chains.tcl
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-partition floorplan-partition place-partition abstract-partition
.PHONY: clock-tree-partition route-partition final-partition views-partition check-chains-partition
.PHONY: synth-tile floorplan-tile place-tile clock-tree-tile route-tile final-tile check-chains-tile
.PHONY: images check-floorplan

synth-partition:     $(PARTITION_BUILD)/synth/gemv_partition.v
floorplan-partition: $(PARTITION_BUILD)/power_grid.odb
place-partition:     $(PARTITION_BUILD)/placed.odb $(PARTITION_BUILD)/reports/summary.txt $(PARTITION_BUILD)/placed.png
abstract-partition:  $(PARTITION_BUILD)/abstract/gemv_partition_slow.lib

clock-tree-partition: $(PARTITION_BUILD)/clock_tree.odb $(PARTITION_BUILD)/reports/clock_tree/summary.txt
route-partition:     $(PARTITION_BUILD)/routed.odb $(PARTITION_BUILD)/reports/global_route/summary.txt
final-partition:     $(PARTITION_FINAL).gds $(PARTITION_BUILD)/reports/final/summary.txt $(PARTITION_FINAL).png
views-partition:     $(PARTITION_FINAL)_slow.lib

synth-tile:          $(TILE_SYNTH)/synth/gemv_tile.v
floorplan-tile:      $(TILE_BUILD)/power_grid.odb
place-tile:          $(TILE_BUILD)/placed.odb $(TILE_BUILD)/reports/summary.txt $(TILE_BUILD)/placed.png
clock-tree-tile:     $(TILE_BUILD)/clock_tree.odb $(TILE_BUILD)/reports/clock_tree/summary.txt
route-tile:          $(TILE_BUILD)/routed.odb $(TILE_BUILD)/reports/global_route/summary.txt
final-tile:          $(TILE_FINAL).gds $(TILE_BUILD)/reports/final/summary.txt $(TILE_FINAL).png

images: $(PARTITION_BUILD)/placed.png $(TILE_BUILD)/placed.png

# Chains of the final database once it exists, else of the placed one
check-chains-partition: $(PARTITION_BUILD)/placed.odb
	$(call check_chains,gemv_partition,$(PARTITION_BUILD),placed)
	@if [ -f $(PARTITION_FINAL).odb ]; then $(call check_chains,gemv_partition,$(PARTITION_BUILD),final/gemv_partition); fi

check-chains-tile: $(TILE_BUILD)/placed.odb
	$(call check_chains,gemv_tile,$(TILE_BUILD),placed)
	@if [ -f $(TILE_FINAL).odb ]; then $(call check_chains,gemv_tile,$(TILE_BUILD),final/gemv_tile); fi

check-floorplan: $(PARTITION_BUILD)/placed.odb $(TILE_BUILD)/placed.odb
	$(call check_level,gemv_partition,$(PARTITION_BUILD))
	$(call check_level,gemv_tile,$(TILE_BUILD))
	$(call check_chains,gemv_partition,$(PARTITION_BUILD),placed)
	$(call check_chains,gemv_tile,$(TILE_BUILD),placed)

# Maps of the tile's static drop from its last sign-off run, with the worst
# point marked, into doc/images
TILE_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/gemv_tile

.PHONY: ir-maps
ir-maps:
	for net in VDD VSS; do \
	    python3 $(FLOW_DIR)/ir_map.py $(TILE_SIGNOFF_DIR)/ir/$$net.voltage.csv $(TILE_SIGNOFF_DIR)/layout/final.def 0.7 \
	        $(PROJECT_DIR)/doc/images/gemv_tile_ir_$$(echo $$net | tr A-Z a-z).png || exit 1; \
	done

# Bump feed points for the tile's IR analysis, written into the sign-off
# configuration from the tile's power grid
.PHONY: bumps
bumps: $(TILE_BUILD)/power_grid.odb
	INPUT=$< SETTINGS=$(FLOW_DIR)/gemv_tile/settings.tcl OUTPUT=$(PROJECT_DIR)/signoff/gemv_tile_bumps.toml $(OPENROAD) -no_init -exit $(FLOW_DIR)/bump_sources.tcl
