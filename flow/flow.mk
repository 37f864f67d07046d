# ============================================================================
# flow.mk : layout stages of tile and array, floorplan to GDS
# ============================================================================

PNR_HOOKS    ?= tools/pnr_hooks.tcl
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | tail -1)

TILE_NETLIST  ?= build/tile/synth/nbldpc_tile.v
TILE_SDC      ?= constraints/tile_func.sdc
ARRAY_NETLIST ?= build/array/synth/nbldpc_array.v
ARRAY_SDC     ?= constraints/array_func.sdc

TILE_ABSTRACT = build/tile/abstract/nbldpc_tile.lef \
	build/tile/abstract/nbldpc_tile_SS.lib \
	build/tile/abstract/nbldpc_tile_TT.lib \
	build/tile/abstract/nbldpc_tile_FF.lib

FLOW_COMMON = flow/flow.mk flow/common/procs.tcl flow/common/platform.tcl flow/common/geometry.tcl \
	flow/scan.tcl flow/banned_cells.txt $(wildcard $(PNR_HOOKS))
FLOW_WORDS  = --word "$(PNR_VERSION)" --word "threads $(FLOW_THREADS)" --word "$(PLATFORM_DIR)"

.PHONY: tile-floorplan tile-place tile-abstract array-floorplan array-place \
	check-floorplan check-floorplan-array \
	tile-cts tile-route tile-eco tile-final tile-gds tile-views array-cts array-route array-final array-gds

tile-floorplan: build/tile/floorplan.odb
tile-place: build/tile/place.odb build/tile/place.png
tile-cts: build/tile/cts.odb
tile-route: build/tile/route.odb
tile-eco: build/tile/eco.odb
tile-final: build/tile/final.odb build/tile/final.png
tile-gds: build/tile/final/nbldpc_tile.gds
tile-views: $(TILE_ABSTRACT)
tile-abstract: tile-views
array-floorplan: build/array/floorplan.odb
array-place: build/array/place.odb build/array/place.png
array-cts: build/array/cts.odb
array-route: build/array/route.odb
array-final: build/array/final.odb build/array/final.png
array-gds: build/array/final/nbldpc_array.gds

# ============================================================================
# Stage runs
# ============================================================================

# Each stage runs in a session of its own from the previous stage's database
# and leaves its database, DEF, log and run time in build/LEVEL/.
# $(call pnr_stage,LEVEL,STAGE,SCRIPT,LOG,SETTINGS)
pnr_stage = mkdir -p build/$(1) && start=$$(date +%s) && \
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
	    BUILD_DIR=build/$(1) $(5) $(PNR) -exit $(3) > build/$(1)/$(4).log 2>&1 || \
	    { tail -30 build/$(1)/$(4).log; exit 1; }; \
	echo "$(1)-$(2): $$(( $$(date +%s) - start )) s" | tee build/$(1)/$(4).time

BACKEND_COMMON = flow/common/clock.tcl flow/common/tracks.tcl flow/common/ports.tcl

# $(call picture,DEF,PNG,BLOCK_LEFS,HIDDEN)
picture = env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE=$(2) BLOCK_LEFS="$(3)" PICTURE_HIDE="$(4)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl > $(basename $(2)).picture.log 2>&1 || \
	{ tail -20 $(basename $(2)).picture.log; exit 1; }

# GDS of a routed level with the platform's layer map, its cells kept as
# instances and its pins also on the drawn datatype
# $(call stream,DEF,GDS,BLOCK_LEFS,BLOCK_GDS)
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

stream = start=$$(date +%s) && \
	python3 flow/gds.py --def $(1) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(PLATFORM_LEFS) $(3)) $(addprefix --gds ,$(CELL_GDS) $(4)) \
	    --black-box 'fakeram.*' --out $(2) > $(basename $(2)).gds.log 2>&1 || \
	    { tail -20 $(basename $(2)).gds.log; exit 1; }; \
	echo "gds $(2): $$(( $$(date +%s) - start )) s" | tee $(basename $(2)).gds.time

# ============================================================================
# Tile
# ============================================================================

TILE_SETTINGS = NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC)

build/tile/floorplan.sha256: $(TILE_NETLIST) FORCE
	@python3 scripts/stamp.py $@ $(TILE_NETLIST) $(wildcard constraints/tile_*) $(FLOW_COMMON) \
	    flow/tile/floorplan.tcl flow/tile/pdn.tcl $(FLOW_WORDS)

build/tile/floorplan.odb: build/tile/floorplan.sha256
	$(call pnr_stage,tile,floorplan,flow/tile/floorplan.tcl,floorplan,$(TILE_SETTINGS))

build/tile/place.sha256: build/tile/floorplan.odb FORCE
	@python3 scripts/stamp.py $@ build/tile/floorplan.odb $(wildcard constraints/tile_*) $(FLOW_COMMON) \
	    flow/tile/place.tcl $(FLOW_WORDS)

build/tile/place.odb: build/tile/place.sha256
	$(call pnr_stage,tile,place,flow/tile/place.tcl,place,$(TILE_SETTINGS))

build/tile/place.png: build/tile/place.odb flow/common/picture.tcl
	$(call picture,build/tile/place.def,$@)

build/tile/cts.sha256: build/tile/place.odb FORCE
	@python3 scripts/stamp.py $@ build/tile/place.odb $(wildcard constraints/tile_*) $(FLOW_COMMON) \
	    $(BACKEND_COMMON) flow/tile/cts.tcl $(FLOW_WORDS)

build/tile/cts.odb: build/tile/cts.sha256
	$(call pnr_stage,tile,cts,flow/tile/cts.tcl,cts,$(TILE_SETTINGS))

build/tile/route.sha256: build/tile/cts.odb FORCE
	@python3 scripts/stamp.py $@ build/tile/cts.odb $(wildcard constraints/tile_*) $(FLOW_COMMON) \
	    $(BACKEND_COMMON) flow/tile/route.tcl $(FLOW_WORDS)

build/tile/route.odb: build/tile/route.sha256
	$(call pnr_stage,tile,route,flow/tile/route.tcl,route,$(TILE_SETTINGS))

# Router markers left at cell pins, mended on the routed database
build/tile/eco.sha256: build/tile/route.odb FORCE
	@python3 scripts/stamp.py $@ build/tile/route.odb build/tile/route.drc.rpt $(wildcard constraints/tile_*) \
	    $(FLOW_COMMON) flow/tile/eco_fix.tcl $(FLOW_WORDS)

build/tile/eco.odb: build/tile/eco.sha256
	$(call pnr_stage,tile,eco,flow/tile/eco_fix.tcl,eco,$(TILE_SETTINGS))

# Fill, final database, DEF, netlist and SPEF in build/tile/final/
build/tile/final.sha256: build/tile/eco.odb FORCE
	@python3 scripts/stamp.py $@ build/tile/eco.odb $(wildcard constraints/tile_*) $(FLOW_COMMON) \
	    $(BACKEND_COMMON) flow/tile/finish.tcl $(FLOW_WORDS)

build/tile/final.odb: build/tile/final.sha256
	$(call pnr_stage,tile,final,flow/tile/finish.tcl,final,$(TILE_SETTINGS) OUT_DIR=build/tile/final)

build/tile/final.png: build/tile/final.odb flow/common/picture.tcl
	$(call picture,build/tile/final/nbldpc_tile.def,$@)

build/tile/final/nbldpc_tile.gds: build/tile/final.odb flow/gds.py
	$(call stream,build/tile/final/nbldpc_tile.def,$@)

# Views for the array from the routed tile: one session for the LEF and one
# for each corner's timing view, from the functional constraints without
# their input drivers
ABSTRACT_SETTINGS = $(TILE_SETTINGS) OUT_DIR=build/tile/abstract SPEF=build/tile/final/nbldpc_tile.spef

build/tile/abstract.sha256: build/tile/final.odb FORCE
	@python3 scripts/stamp.py $@ build/tile/final.odb build/tile/final/nbldpc_tile.spef \
	    $(wildcard constraints/tile_*) $(FLOW_COMMON) flow/tile/abstract.tcl $(FLOW_WORDS)

build/tile/abstract/nbldpc_tile.lef: build/tile/abstract.sha256
	$(call pnr_stage,tile,abstract-lef,flow/tile/abstract.tcl,abstract_lef,$(ABSTRACT_SETTINGS) VIEW=lef CORNERS=slow)

build/tile/abstract/nbldpc_tile_SS.lib: build/tile/abstract.sha256
	$(call pnr_stage,tile,abstract-SS,flow/tile/abstract.tcl,abstract_SS,$(ABSTRACT_SETTINGS) VIEW=lib CORNERS=slow)

build/tile/abstract/nbldpc_tile_TT.lib: build/tile/abstract.sha256
	$(call pnr_stage,tile,abstract-TT,flow/tile/abstract.tcl,abstract_TT,$(ABSTRACT_SETTINGS) VIEW=lib CORNERS=typical)

build/tile/abstract/nbldpc_tile_FF.lib: build/tile/abstract.sha256
	$(call pnr_stage,tile,abstract-FF,flow/tile/abstract.tcl,abstract_FF,$(ABSTRACT_SETTINGS) VIEW=lib CORNERS=fast)

# ============================================================================
# Array
# ============================================================================

ARRAY_COMMON = flow/array/fences.tcl flow/common/tracks.tcl

ARRAY_SETTINGS = NETLIST=$(ARRAY_NETLIST) SDC=$(ARRAY_SDC) BLOCK_LEFS=build/tile/abstract/nbldpc_tile.lef \
	BLOCK_LIBS_SS=build/tile/abstract/nbldpc_tile_SS.lib BLOCK_LIBS_TT=build/tile/abstract/nbldpc_tile_TT.lib \
	BLOCK_LIBS_FF=build/tile/abstract/nbldpc_tile_FF.lib

build/array/floorplan.sha256: $(ARRAY_NETLIST) $(TILE_ABSTRACT) FORCE
	@python3 scripts/stamp.py $@ $(ARRAY_NETLIST) $(TILE_ABSTRACT) $(wildcard constraints/array_*) $(FLOW_COMMON) \
	    $(ARRAY_COMMON) flow/array/floorplan.tcl flow/array/pdn.tcl $(FLOW_WORDS)

build/array/floorplan.odb: build/array/floorplan.sha256
	$(call pnr_stage,array,floorplan,flow/array/floorplan.tcl,floorplan,$(ARRAY_SETTINGS))

build/array/place.sha256: build/array/floorplan.odb FORCE
	@python3 scripts/stamp.py $@ build/array/floorplan.odb $(TILE_ABSTRACT) $(wildcard constraints/array_*) \
	    $(FLOW_COMMON) $(ARRAY_COMMON) flow/array/place.tcl $(FLOW_WORDS)

build/array/place.odb: build/array/place.sha256
	$(call pnr_stage,array,place,flow/array/place.tcl,place,$(ARRAY_SETTINGS))

build/array/place.png: build/array/place.odb flow/common/picture.tcl
	$(call picture,build/array/place.def,$@,build/tile/abstract/nbldpc_tile.lef,Nets/Power Nets/Ground)

build/array/cts.sha256: build/array/place.odb FORCE
	@python3 scripts/stamp.py $@ build/array/place.odb $(TILE_ABSTRACT) $(wildcard constraints/array_*) \
	    $(FLOW_COMMON) $(BACKEND_COMMON) $(ARRAY_COMMON) flow/array/cts.tcl $(FLOW_WORDS)

build/array/cts.odb: build/array/cts.sha256
	$(call pnr_stage,array,cts,flow/array/cts.tcl,cts,$(ARRAY_SETTINGS))

build/array/route.sha256: build/array/cts.odb FORCE
	@python3 scripts/stamp.py $@ build/array/cts.odb $(TILE_ABSTRACT) $(wildcard constraints/array_*) \
	    $(FLOW_COMMON) $(BACKEND_COMMON) $(ARRAY_COMMON) flow/array/route.tcl $(FLOW_WORDS)

build/array/route.odb: build/array/route.sha256
	$(call pnr_stage,array,route,flow/array/route.tcl,route,$(ARRAY_SETTINGS))

# Fill, final database, DEF, netlist and SPEF in build/array/final/
build/array/final.sha256: build/array/route.odb FORCE
	@python3 scripts/stamp.py $@ build/array/route.odb $(TILE_ABSTRACT) $(wildcard constraints/array_*) \
	    $(FLOW_COMMON) $(BACKEND_COMMON) flow/array/finish.tcl $(FLOW_WORDS)

build/array/final.odb: build/array/final.sha256
	$(call pnr_stage,array,final,flow/array/finish.tcl,final,$(ARRAY_SETTINGS) OUT_DIR=build/array/final)

build/array/final.png: build/array/final.odb flow/common/picture.tcl
	$(call picture,build/array/final/nbldpc_array.def,$@,build/tile/abstract/nbldpc_tile.lef,Nets/Power Nets/Ground)

# The eight tiles come in from the tile's own GDS. The stream reads LEF
# paths from the DEF's folder, so the tile's LEF is given in full; without
# its size the flipped tiles of the southern row would land below the die.
build/array/final/nbldpc_array.gds: build/array/final.odb build/tile/final/nbldpc_tile.gds flow/gds.py
	$(call stream,build/array/final/nbldpc_array.def,$@,$(abspath build/tile/abstract/nbldpc_tile.lef),build/tile/final/nbldpc_tile.gds)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan: build/tile/place.odb
	python3 scripts/check_floorplan.py tile build/tile/place.def

check-floorplan-array: build/array/place.odb
	python3 scripts/check_floorplan.py array build/array/place.def --lef build/tile/abstract/nbldpc_tile.lef

# ============================================================================
# Kit update
# ============================================================================

# The update is applied to a copy of the platform, never to the installed
# kit. The script refuses a folder that it has already updated, so the copy
# is made afresh each time.
KIT_UPDATE_DIR ?= build/kit/asap7

.PHONY: kit-update tile-place-updated

kit-update: $(KIT_UPDATE_DIR)/manifest.json

$(KIT_UPDATE_DIR)/manifest.json: eco/kit_update.py scripts/banned_cells.py flow/banned_cells.txt
	rm -rf $(KIT_UPDATE_DIR)
	python3 eco/kit_update.py --kit $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR)

# Tile placement on the updated copy, from the tile's own netlist, to size
# the frozen margin for the added wire capacitance. The copy stands in as
# the platform, so its setRC.tcl gives the placement estimates.
ECO_MARGIN_SETTINGS = $(TILE_SETTINGS) PLATFORM_DIR=$(KIT_UPDATE_DIR)
ECO_MARGIN_WORDS    = $(FLOW_WORDS) --word "updated $(KIT_UPDATE_DIR)"

tile-place-updated: build/eco_margin/place.odb

build/eco_margin/floorplan.sha256: $(TILE_NETLIST) $(KIT_UPDATE_DIR)/manifest.json FORCE
	@python3 scripts/stamp.py $@ $(TILE_NETLIST) $(KIT_UPDATE_DIR)/manifest.json $(wildcard constraints/tile_*) \
	    $(FLOW_COMMON) flow/tile/floorplan.tcl flow/tile/pdn.tcl $(ECO_MARGIN_WORDS)

build/eco_margin/floorplan.odb: build/eco_margin/floorplan.sha256
	$(call pnr_stage,eco_margin,floorplan,flow/tile/floorplan.tcl,floorplan,$(ECO_MARGIN_SETTINGS))

build/eco_margin/place.sha256: build/eco_margin/floorplan.odb FORCE
	@python3 scripts/stamp.py $@ build/eco_margin/floorplan.odb $(KIT_UPDATE_DIR)/manifest.json \
	    $(wildcard constraints/tile_*) $(FLOW_COMMON) flow/tile/place.tcl $(ECO_MARGIN_WORDS)

build/eco_margin/place.odb: build/eco_margin/place.sha256
	$(call pnr_stage,eco_margin,place,flow/tile/place.tcl,place,$(ECO_MARGIN_SETTINGS))
