# ============================================================================
# eco.mk
# Revision B as an ECO on the release 1.0 tile
# ============================================================================

ECO_DIR      := $(PROJECT_DIR)/eco
ECO_BUILD    := $(BUILD_DIR)/gemv_tile_revb
ECO_SOURCE   := $(ECO_BUILD)/source
ECO_PATCHES  := $(ECO_DIR)/revision_b_rtl.patch $(ECO_DIR)/revision_b_bench.patch
ECO_FINAL    := $(ECO_BUILD)/final/gemv_tile
ECO_VIEWS    := $(ECO_BUILD)/partition_views/gemv_partition
ECO_THREADS  ?= $(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Release 1.0's RTL and bench stay as they are. The patches are applied to a
# copy, which the revision B design file names file by file.

ECO_BASE_FILES := $(shell cd $(PROJECT_DIR) && find rtl tb -type f | sort)

$(ECO_BUILD)/stamps/source: FORCE
	$(call stamp,$(ECO_PATCHES) $(addprefix $(PROJECT_DIR)/,$(ECO_BASE_FILES)))

$(ECO_SOURCE)/patched: $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	@cd $(PROJECT_DIR) && cp -r --parents $(ECO_BASE_FILES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	@touch $@

ECO_RTL = $(call rtl_files,gemv_tile_revb)

# ----------------------------------------------------------------------------
# Synthesis of the patched tile
# ----------------------------------------------------------------------------
# The same settings as release 1.0, so that registers keep their names and
# the cones that the patch leaves alone come out alike.

$(eval $(call synthesis,$(ECO_BUILD),gemv_tile,$(ECO_RTL)))

$(ECO_BUILD)/stamps/synth: $(ECO_SOURCE)/patched

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/patched
eco-synth:  $(ECO_BUILD)/synth/gemv_tile.v

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# One stage: log name, environment, command. Logs and wall times go under
# the ECO's own logs folder.

ECO_SETTINGS := $(ECO_DIR)/settings.tcl

define eco_stage
	@mkdir -p $(dir $@) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@start=$$(date +%s); \
	env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_THREADS) ECO_SETTINGS=$(ECO_SETTINGS) $(2) \
	    $(3) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/logs/$(1).time
endef

# The release's final files are flow targets, so they are hashed by the
# stamps but never named as prerequisites, or make would rerun the flow.
ECO_RELEASE_TILE      := $(TILE_FINAL).odb $(TILE_FINAL).spef $(TILE_BUILD)/scan_chains.txt
ECO_RELEASE_PARTITION := $(PARTITION_FINAL).odb $(PARTITION_FINAL).spef $(PARTITION_FINAL).lef
ECO_MACRO_LEFS        := $(PLATFORM_DIR)/lef/$(SRAM_256).lef $(PARTITION_FINAL).lef
ECO_LIBS              := MACRO_LIBS_SLOW="$(TILE_SRAM_LIB) $(ECO_VIEWS)_slow.lib" \
    MACRO_LIBS_FAST="$(TILE_SRAM_LIB) $(ECO_VIEWS)_fast.lib"

release_files = @for file in $(1); do [ -f $$file ] || { echo "eco: no $$file, run make final-tile first"; exit 1; }; done

# Partition views, written by eco/partition_views.tcl from the release's
# partition database and parasitics, one corner a session. The release's own
# views (ECO_VIEWS_SOURCE = release) serve for a comparison.
ECO_VIEWS_SOURCE ?= corrected

$(ECO_BUILD)/stamps/views: FORCE
	$(call release_files,$(ECO_RELEASE_PARTITION) $(PARTITION_FINAL)_slow.lib $(PARTITION_FINAL)_fast.lib)
	$(call stamp,$(ECO_RELEASE_PARTITION) $(PARTITION_FINAL)_slow.lib $(PARTITION_FINAL)_fast.lib \
	    $(PARTITION_FINAL)_typical.lib $(ECO_DIR)/partition_views.tcl $(FLOW_DIR)/libraries.tcl \
	    $(PROJECT_DIR)/constraints/gemv_partition.sdc,$(ECO_VIEWS_SOURCE))

ifeq ($(ECO_VIEWS_SOURCE),corrected)
$(ECO_VIEWS)_%.lib: $(ECO_BUILD)/stamps/views
	$(call eco_stage,views_$*,$(PARTITION_ENV) CORNER=$* \
	    INPUT=$(PARTITION_FINAL).odb SPEF=$(PARTITION_FINAL).spef MACRO_LIBS=$(PARTITION_SRAM_LIB) \
	    OUTPUT_LIB=$@ REPORT=$(ECO_BUILD)/reports/views_$*.rpt,$(OPENROAD) -no_init -exit $(ECO_DIR)/partition_views.tcl)
else
$(ECO_VIEWS)_%.lib: $(ECO_BUILD)/stamps/views
	@mkdir -p $(dir $@)
	cp $(PARTITION_FINAL)_$*.lib $@
endif

ECO_VIEW_FILES := $(ECO_VIEWS)_slow.lib $(ECO_VIEWS)_fast.lib $(ECO_VIEWS)_typical.lib

# Cones of the changed endpoints in the patched netlist
$(ECO_BUILD)/stamps/cones: $(ECO_BUILD)/synth/gemv_tile.v FORCE
	$(call release_files,$(PARTITION_FINAL).lef)
	$(call stamp,$(ECO_BUILD)/synth/gemv_tile.v $(PARTITION_FINAL).lef $(ECO_DIR)/cones.tcl $(ECO_SETTINGS))

$(ECO_BUILD)/cones.txt: $(ECO_BUILD)/stamps/cones
	$(call eco_stage,cones,DESIGN=gemv_tile MACRO_LEFS="$(ECO_MACRO_LEFS)" NETLIST=$(ECO_BUILD)/synth/gemv_tile.v \
	    DESCRIPTION=$@,$(OPENROAD) -no_init -exit $(ECO_DIR)/cones.tcl)

# The cones in a copy of the release's final tile, placed and repaired
$(ECO_BUILD)/stamps/netlist: $(ECO_BUILD)/cones.txt $(ECO_VIEW_FILES) FORCE
	$(call release_files,$(ECO_RELEASE_TILE))
	$(call stamp,$(ECO_RELEASE_TILE) $(ECO_BUILD)/cones.txt $(ECO_VIEWS)_slow.lib $(ECO_VIEWS)_fast.lib \
	    $(ECO_DIR)/netlist.tcl $(ECO_SETTINGS) $(TILE_STAGE_INPUTS))

$(ECO_BUILD)/placed.odb: $(ECO_BUILD)/stamps/netlist
	$(call eco_stage,netlist,$(TILE_ENV) CLOSURE=$(TILE_CLOSURE) $(ECO_LIBS) INPUT=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef \
	    CONES=$(ECO_BUILD)/cones.txt CHAINS_IN=$(TILE_BUILD)/scan_chains.txt CHAINS_OUT=$(ECO_BUILD)/scan_chains.txt \
	    REPORTS=$(ECO_BUILD)/reports OUTPUT=$@,$(OPENROAD) -no_init -exit $(ECO_DIR)/netlist.tcl)
	@grep '^eco:' $(ECO_BUILD)/logs/netlist.log

$(ECO_BUILD)/placed.def $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/reports/nets_to_route.txt $(ECO_BUILD)/reports/new_cells.txt: $(ECO_BUILD)/placed.odb

# Route of the changed nets with every other wire held, in a session of
# its own, then the new wires spliced into the database and checked. The
# held wires are special wiring to that router, which then misses corner
# faults against them, so the nets of each fault found on a rerouted net are
# routed again in a further round, from the spliced database.
ECO_ROUTE_LEFS   := $(CELL_LEFS) $(ECO_MACRO_LEFS)
ECO_ROUTE_ROUNDS ?= 8

$(ECO_BUILD)/stamps/route: $(ECO_BUILD)/placed.odb FORCE
	$(call stamp,$(ECO_BUILD)/placed.odb $(ECO_BUILD)/placed.def $(ECO_BUILD)/reports/nets_to_route.txt \
	    $(ECO_BUILD)/reports/new_cells.txt $(ECO_DIR)/route_held.py $(ECO_DIR)/splice_wires.py $(ECO_DIR)/wire_records.py,\
	    $(ECO_ROUTE_ROUNDS))

define eco_round
	start=$$(date +%s); \
	env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_THREADS) ECO_SETTINGS=$(ECO_SETTINGS) $(2) \
	    $(3) > $(ECO_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/logs/$(1).time
endef

ECO_ROUND := $(ECO_BUILD)/route_round

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/stamps/route
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -rf $@ $(ECO_ROUND) $(ECO_BUILD)/reports/rerouted_nets.txt $(ECO_BUILD)/logs/route_*.log $(ECO_BUILD)/logs/splice_*.log
	@mkdir -p $(ECO_ROUND)
	@cp $(ECO_BUILD)/placed.odb $(ECO_ROUND)/spliced.odb
	@cp $(ECO_BUILD)/placed.def $(ECO_ROUND)/spliced.def
	@cp $(ECO_BUILD)/reports/nets_to_route.txt $(ECO_ROUND)/route_again.txt
	@for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	    new_cells=; [ $$round -eq 1 ] && new_cells=$(ECO_BUILD)/reports/new_cells.txt; \
	    $(call eco_round,route_$$round,FLOW_HOME=$(FLOW_HOME) DEF=$(ECO_ROUND)/spliced.def MACRO_LEFS="$(ECO_MACRO_LEFS)" \
	        NETS=$(ECO_ROUND)/route_again.txt NEW_CELLS=$$new_cells KEEP_OUT=$(ECO_ROUND)/keep_out.txt \
	        DRC_REPORT=$(ECO_BUILD)/reports/route_drc.rpt \
	        OUTPUT=$(ECO_ROUND)/wires.json,$(OPENROAD) -python -exit $(ECO_DIR)/route_held.py); \
	    [ $$status -eq 0 ] || { tail -n 20 $(ECO_BUILD)/logs/route_$$round.log; exit 1; }; \
	    $(call eco_round,splice_$$round,INPUT=$(ECO_ROUND)/spliced.odb WIRES=$(ECO_ROUND)/wires.json \
	        ANTENNA_REPORT=$(ECO_BUILD)/reports/antennas.rpt CHECK_REPORT=$(ECO_BUILD)/reports/route_check.rpt \
	        REROUTED=$(ECO_BUILD)/reports/rerouted_nets.txt ROUTE_AGAIN=$(ECO_ROUND)/route_again.txt \
	        KEEP_OUT=$(ECO_ROUND)/keep_out.txt \
	        NEXT_DEF=$(ECO_ROUND)/spliced.def OUTPUT=$(ECO_ROUND)/spliced_next.odb,\
	        $(OPENROAD) -python -exit $(ECO_DIR)/splice_wires.py); \
	    grep '^splice_wires: checker' $(ECO_BUILD)/logs/splice_$$round.log; \
	    [ $$status -eq 0 ] || [ $$status -eq 2 ] || { tail -n 20 $(ECO_BUILD)/logs/splice_$$round.log; exit 1; }; \
	    mv -f $(ECO_ROUND)/spliced_next.odb $(ECO_ROUND)/spliced.odb; \
	    [ $$status -eq 0 ] && { mv -f $(ECO_ROUND)/spliced.odb $@; exit 0; }; \
	done; \
	echo "eco: rerouted nets still in faults after $(ECO_ROUTE_ROUNDS) rounds"; exit 1

# Final database, DEF, netlist, parasitics and GDS
$(ECO_BUILD)/stamps/finish: $(ECO_BUILD)/routed.odb FORCE
	$(call stamp,$(ECO_BUILD)/routed.odb $(FLOW_DIR)/finish.tcl $(TILE_STAGE_INPUTS))

$(ECO_FINAL).odb: $(ECO_BUILD)/stamps/finish
	$(call eco_stage,finish,$(TILE_ENV) CLOSURE=$(TILE_CLOSURE) INPUT=$(ECO_BUILD)/routed.odb FINAL=$(ECO_FINAL),\
	    $(OPENROAD) -no_init -exit $(FLOW_DIR)/finish.tcl)

$(ECO_FINAL).def $(ECO_FINAL).spef $(ECO_FINAL).v: $(ECO_FINAL).odb

ECO_GDS_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/$(SRAM_256).lef $(PARTITION_FINAL).lef
ECO_GDS      := $(CELL_GDS) $(PARTITION_FINAL).gds

$(ECO_FINAL).gds: $(ECO_FINAL).def $(ECO_FINAL).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_BUILD)/final/klayout.lyt --lef-files $(ECO_GDS_LEFS) --reference-dir $(ECO_BUILD)/final \
	    > $(ECO_BUILD)/logs/gds.log 2>&1
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gemv_tile -rd in_def=$< \
	    -rd in_files="$(ECO_GDS)" -rd seal_file="" -rd out_file=$(ECO_FINAL)_merge.gds \
	    -rd tech_file=$(ECO_BUILD)/final/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/logs/gds.time
	mv -f $(ECO_FINAL)_merge.gds $@

$(ECO_FINAL).png: $(ECO_FINAL).odb
	INPUT=$< OUTPUT=$@ WIDTH=1600 ROUTES=1 $(OPENROAD) -python -exit $(FLOW_DIR)/image.py > $(ECO_BUILD)/logs/image_final.log 2>&1

# Stage report on the final database
$(ECO_BUILD)/stamps/report_final: $(ECO_FINAL).odb FORCE
	$(call stamp,$(ECO_FINAL).odb $(FLOW_DIR)/report.tcl $(TILE_STAGE_INPUTS) $(ECO_VIEWS)_slow.lib $(ECO_VIEWS)_fast.lib,\
	    PARASITICS=$(ECO_FINAL).spef)

$(ECO_BUILD)/reports/final/summary.txt: $(ECO_BUILD)/stamps/report_final
	$(call eco_stage,report_final,$(TILE_ENV) CLOSURE=$(TILE_CLOSURE) $(ECO_LIBS) INPUT=$(ECO_FINAL).odb \
	    REPORTS=$(ECO_BUILD)/reports/final PARASITICS=$(ECO_FINAL).spef,$(OPENROAD) -no_init -exit $(FLOW_DIR)/report.tcl)
	@cat $@

.PHONY: eco eco-views eco-place eco-route
eco-views: $(ECO_VIEW_FILES)
eco-place: $(ECO_BUILD)/placed.odb
eco-route: $(ECO_BUILD)/routed.odb
eco:       $(ECO_VIEW_FILES) $(ECO_FINAL).gds $(ECO_BUILD)/reports/final/summary.txt $(ECO_FINAL).png

# Chains of the revision B database against its chain file
.PHONY: check-chains-revb
check-chains-revb:
	$(call release_files,$(ECO_FINAL).odb $(ECO_BUILD)/scan_chains.txt)
	$(call check_chains,gemv_tile,$(ECO_BUILD),final/gemv_tile)
