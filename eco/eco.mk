# ============================================================================
# eco.mk : kit update ECO of tile and array, views and checks
# ============================================================================

# Each ECO session runs on the updated copy from the frozen routed database,
# whose RTL, constraints and scripts stay as they are.
ECO_THREADS ?= 6
ECO_WORDS    = $(FLOW_WORDS) --word "updated $(KIT_UPDATE_DIR)" --word "eco threads $(ECO_THREADS)"
ECO_COMMON   = $(KIT_UPDATE_DIR)/manifest.json eco/eco.mk eco/eco_procs.tcl $(FLOW_COMMON)
ECO_KIT      = PLATFORM_DIR=$(KIT_UPDATE_DIR) FLOW_THREADS=$(ECO_THREADS)

TILE_ECO  := build/tile_eco
ARRAY_ECO := build/array_eco

TILE_ECO_ABSTRACT = $(TILE_ECO)/abstract/nbldpc_tile.lef \
	$(TILE_ECO)/abstract/nbldpc_tile_SS.lib \
	$(TILE_ECO)/abstract/nbldpc_tile_TT.lib \
	$(TILE_ECO)/abstract/nbldpc_tile_FF.lib

.PHONY: eco-tile eco-tile-views eco-array check-banned-eco slvt-share-eco check-eco-unchanged

eco-tile: $(TILE_ECO)/final/nbldpc_tile.gds $(TILE_ECO)/reports/timing.rpt
eco-tile-views: $(TILE_ECO_ABSTRACT)
eco-array: $(ARRAY_ECO)/final/nbldpc_array.gds $(ARRAY_ECO)/reports/timing.rpt

# GDS as the flow streams it, with the cells' LEF and layout of the copy.
# The stream reads LEF paths from the DEF's folder, so they are given in
# full; with the copy's relative paths every cell lost its LEF.
# $(call eco_stream,DEF,GDS,BLOCK_LEFS,BLOCK_GDS)
ECO_LEFS = $(abspath $(subst $(PLATFORM_DIR)/,$(KIT_UPDATE_DIR)/,$(PLATFORM_LEFS)))
ECO_GDS  = $(abspath $(subst $(PLATFORM_DIR)/,$(KIT_UPDATE_DIR)/,$(CELL_GDS)))

eco_stream = start=$$(date +%s) && \
	python3 flow/gds.py --def $(1) --lyt $(KIT_UPDATE_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ECO_LEFS) $(3)) $(addprefix --gds ,$(ECO_GDS) $(4)) \
	    --black-box 'fakeram.*' --out $(2) > $(basename $(2)).gds.log 2>&1 || \
	    { tail -20 $(basename $(2)).gds.log; exit 1; }; \
	echo "gds $(2): $$(( $$(date +%s) - start )) s" | tee $(basename $(2)).gds.time

# Timing of one state, mode and corner in a session of its own
# $(call eco_timing,LEVEL_DIR,STATE,MODE,TAG,DB,SPEF,SDC,SETTINGS)
eco_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
eco_timing = mkdir -p $(1)/reports/timing && \
	$(call pnr_stage,$(notdir $(1)),timing-$(2)-$(3)-$(4),eco/eco_timing.tcl,reports/timing/$(2)_$(3)_$(4), \
	    $(8) $(ECO_KIT) STATE=$(2) MODE=$(3) CORNERS=$(call eco_corner,$(4)) DB=$(strip $(5)) \
	    SPEF=$(strip $(6)) SDC=$(strip $(7)) \
	    OUT_FILE=$(1)/reports/timing/$(2)_$(3)_$(4).txt)

ECO_RUNS = func_SS shift_SS func_FF shift_FF

# Figures of every state, mode and corner in one table. The ECO session
# times both corners at once, which moves the port budgets' reference, so
# these sessions of one corner each decide: the rule fails where the ECO
# leaves a negative slack or a slew or load over its limit.
# $(call eco_table,LEVEL_DIR)
eco_table = { printf "%-8s %-6s %-4s %10s %12s %10s %11s %9s %8s\n" \
	    state mode tag setup_ws setup_tns hold_ws hold_tns slew_ps cap_ff; \
	  for run in $(foreach state,before after,$(addprefix $(state)_,$(ECO_RUNS))); do \
	    awk '{value[$$1] = $$2} END {printf "%-8s %-6s %-4s %10s %12s %10s %11s %9s %8s\n", \
	        value["state"], value["mode"], value["corner"], value["setup_ws_ps"], value["setup_tns_ps"], \
	        value["hold_ws_ps"], value["hold_tns_ps"], value["slew_ps"], value["cap_ff"]}' $(1)/reports/timing/$$run.txt; \
	  done; } > $(1)/reports/timing.rpt && cat $(1)/reports/timing.rpt && \
	for run in $(addprefix after_,$(ECO_RUNS)); do \
	    awk -v run=$$run '{value[$$1] = $$2} END {if (value["setup_ws_ps"] < 0 || value["hold_ws_ps"] < 0 || \
	        value["slew_failing"] > 0 || value["cap_failing"] > 0) {print "eco timing: " run " fails"; exit 1}}' \
	        $(1)/reports/timing/$$run.txt || exit 1; \
	done

# ============================================================================
# Tile
# ============================================================================

TILE_ECO_SETTINGS = $(TILE_SETTINGS) $(ECO_KIT) FROZEN_DB=build/tile/final.odb OUT_DIR=$(TILE_ECO)/final

$(TILE_ECO)/eco.sha256: build/tile/final.odb $(KIT_UPDATE_DIR)/manifest.json FORCE
	@mkdir -p $(@D)
	@python3 scripts/stamp.py $@ build/tile/final.odb $(wildcard constraints/tile_*) $(ECO_COMMON) \
	    eco/tile_eco.tcl $(ECO_WORDS)

# Extraction before the change, repair, routing of the changed nets, fill,
# and the database, DEF, netlist and SPEF of the ECO
$(TILE_ECO)/final.odb: $(TILE_ECO)/eco.sha256
	$(call pnr_stage,tile_eco,eco,eco/tile_eco.tcl,eco,$(TILE_ECO_SETTINGS))

$(TILE_ECO)/final/nbldpc_tile.gds: $(TILE_ECO)/final.odb flow/gds.py
	$(call eco_stream,$(TILE_ECO)/final/nbldpc_tile.def,$@)

$(TILE_ECO)/reports/timing/before_%.txt: $(TILE_ECO)/final.odb eco/eco_timing.tcl
	$(call eco_timing,$(TILE_ECO),before,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)), \
	    build/tile/final.odb,$(TILE_ECO)/before.spef,constraints/tile_$(word 1,$(subst _, ,$*)).sdc,$(TILE_SETTINGS))

$(TILE_ECO)/reports/timing/after_%.txt: $(TILE_ECO)/final.odb eco/eco_timing.tcl
	$(call eco_timing,$(TILE_ECO),after,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)), \
	    $(TILE_ECO)/final.odb,$(TILE_ECO)/final/nbldpc_tile.spef,constraints/tile_$(word 1,$(subst _, ,$*)).sdc, \
	    $(TILE_SETTINGS))

$(TILE_ECO)/reports/timing.rpt: $(foreach state,before after,$(addprefix $(TILE_ECO)/reports/timing/$(state)_,$(addsuffix .txt,$(ECO_RUNS))))
	$(call eco_table,$(TILE_ECO))

# Views for the array ECO. The LEF is the frozen tile's, once a LEF written
# from the ECO database shows the same outline and pins. Each corner's
# timing view comes from a session of its own on the updated kit.
TILE_ECO_VIEW_SETTINGS = $(TILE_SETTINGS) $(ECO_KIT) SPEF=$(TILE_ECO)/final/nbldpc_tile.spef

$(TILE_ECO)/abstract/nbldpc_tile.lef: $(TILE_ECO)/final.odb build/tile/abstract/nbldpc_tile.lef scripts/lef_pins.py
	$(call pnr_stage,tile_eco,abstract-lef,flow/tile/abstract.tcl,abstract_lef, \
	    $(TILE_ECO_VIEW_SETTINGS) OUT_DIR=$(TILE_ECO)/abstract_check VIEW=lef CORNERS=slow)
	python3 scripts/lef_pins.py build/tile/abstract/nbldpc_tile.lef $(TILE_ECO)/abstract_check/nbldpc_tile.lef
	mkdir -p $(@D) && cp build/tile/abstract/nbldpc_tile.lef $@

$(TILE_ECO)/abstract/nbldpc_tile_%.lib: $(TILE_ECO)/final.odb
	$(call pnr_stage,tile_eco,abstract-$*,flow/tile/abstract.tcl,abstract_$*, \
	    $(TILE_ECO_VIEW_SETTINGS) OUT_DIR=$(TILE_ECO)/abstract VIEW=lib CORNERS=$(call eco_corner,$*))

# ============================================================================
# Array
# ============================================================================

ARRAY_ECO_SETTINGS = NETLIST=$(ARRAY_NETLIST) SDC=$(ARRAY_SDC) $(ECO_KIT) \
	BLOCK_LEFS=$(TILE_ECO)/abstract/nbldpc_tile.lef \
	BLOCK_LIBS_SS=$(TILE_ECO)/abstract/nbldpc_tile_SS.lib \
	BLOCK_LIBS_TT=$(TILE_ECO)/abstract/nbldpc_tile_TT.lib \
	BLOCK_LIBS_FF=$(TILE_ECO)/abstract/nbldpc_tile_FF.lib

$(ARRAY_ECO)/eco.sha256: build/array/final.odb $(TILE_ECO_ABSTRACT) $(KIT_UPDATE_DIR)/manifest.json FORCE
	@mkdir -p $(@D)
	@python3 scripts/stamp.py $@ build/array/final.odb $(TILE_ECO_ABSTRACT) $(wildcard constraints/array_*) \
	    $(ECO_COMMON) flow/array/fences.tcl eco/array_eco.tcl $(ECO_WORDS)

$(ARRAY_ECO)/final.odb: $(ARRAY_ECO)/eco.sha256
	$(call pnr_stage,array_eco,eco,eco/array_eco.tcl,eco, \
	    $(ARRAY_ECO_SETTINGS) FROZEN_DB=build/array/final.odb OUT_DIR=$(ARRAY_ECO)/final)

# The eight tiles come in from the tile ECO's own GDS
$(ARRAY_ECO)/final/nbldpc_array.gds: $(ARRAY_ECO)/final.odb $(TILE_ECO)/final/nbldpc_tile.gds flow/gds.py
	$(call eco_stream,$(ARRAY_ECO)/final/nbldpc_array.def,$@,$(abspath $(TILE_ECO)/abstract/nbldpc_tile.lef), \
	    $(TILE_ECO)/final/nbldpc_tile.gds)

# The frozen array before the change is timed with the tile ECO's views
$(ARRAY_ECO)/reports/timing/before_%.txt: $(ARRAY_ECO)/final.odb eco/eco_timing.tcl
	$(call eco_timing,$(ARRAY_ECO),before,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)), \
	    build/array/final.odb,$(ARRAY_ECO)/before.spef,constraints/array_$(word 1,$(subst _, ,$*)).sdc, \
	    $(ARRAY_ECO_SETTINGS))

$(ARRAY_ECO)/reports/timing/after_%.txt: $(ARRAY_ECO)/final.odb eco/eco_timing.tcl
	$(call eco_timing,$(ARRAY_ECO),after,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)), \
	    $(ARRAY_ECO)/final.odb,$(ARRAY_ECO)/final/nbldpc_array.spef,constraints/array_$(word 1,$(subst _, ,$*)).sdc, \
	    $(ARRAY_ECO_SETTINGS))

$(ARRAY_ECO)/reports/timing.rpt: $(foreach state,before after,$(addprefix $(ARRAY_ECO)/reports/timing/$(state)_,$(addsuffix .txt,$(ECO_RUNS))))
	$(call eco_table,$(ARRAY_ECO))

# ============================================================================
# Checks
# ============================================================================

ECO_NETLISTS = $(TILE_ECO)/final/nbldpc_tile.v $(ARRAY_ECO)/final/nbldpc_array.v

# The specification's ECO target: no banned cell in either ECO netlist
check-banned-eco: $(TILE_ECO)/final.odb $(ARRAY_ECO)/final.odb
	python3 scripts/check_banned.py --list flow/banned_cells.txt $(ECO_NETLISTS)

slvt-share-eco: $(TILE_ECO)/final.odb $(ARRAY_ECO)/final.odb
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) $(ECO_NETLISTS)

# While the ECO changes no cell, its DEF is the frozen DEF byte for byte,
# and sign-off's frozen check, which refuses a start equal to the final
# layout, cannot run. This comparison of each ECO DEF and netlist with the
# frozen ones stands in for it then, and fails on any difference.
check-eco-unchanged: $(TILE_ECO)/final.odb $(ARRAY_ECO)/final.odb
	python3 scripts/eco_unchanged.py build/tile/final/nbldpc_tile $(TILE_ECO)/final/nbldpc_tile
	python3 scripts/eco_unchanged.py build/array/final/nbldpc_array $(ARRAY_ECO)/final/nbldpc_array
