# ============================================================================
# grade.mk : the 1.0 GHz speed grade of tile and array, updated kit
# ============================================================================

# The grade builds both levels again from the same RTL, outline, pins and
# macro places, with core_clk at 1.000 ns, on the updated kit copy. It has
# its own constraints (constraints/grade_1ghz/), its own build folders and,
# where a stage differs from release 1.0, its own script in flow/tile_1ghz/
# or flow/array_1ghz/. A stage without one runs release 1.0's script, which
# takes every setting from the environment. Release 1.0's databases are not
# touched.

GRADE_TILE  := build/tile_1ghz
GRADE_ARRAY := build/array_1ghz
GRADE_SDC   := constraints/grade_1ghz

GRADE_TILE_NETLIST  := $(GRADE_TILE)/synth/nbldpc_tile.v
GRADE_ARRAY_NETLIST := $(GRADE_ARRAY)/synth/nbldpc_array.v

GRADE_TILE_ABSTRACT = $(GRADE_TILE)/abstract/nbldpc_tile.lef \
	$(GRADE_TILE)/abstract/nbldpc_tile_SS.lib \
	$(GRADE_TILE)/abstract/nbldpc_tile_TT.lib \
	$(GRADE_TILE)/abstract/nbldpc_tile_FF.lib

# The grade's script of a stage, or release 1.0's where it has none
# $(call grade_script,LEVEL,STAGE)
grade_script = $(or $(wildcard flow/$(1)_1ghz/$(2).tcl),flow/$(1)/$(2).tcl)

GRADE_COMMON = flow/grade.mk $(FLOW_COMMON) $(KIT_UPDATE_DIR)/manifest.json $(wildcard $(GRADE_SDC)/*) \
	flow/common/output_ports.tcl $(wildcard flow/tile_1ghz/*.tcl)
GRADE_WORDS  = $(FLOW_WORDS) --word "updated $(KIT_UPDATE_DIR)"

.PHONY: grade grade-tile grade-tile-place grade-tile-views grade-array grade-array-place \
	grade-tile-paths grade-array-paths check-banned-grade

grade: grade-tile grade-array
grade-tile: $(GRADE_TILE)/final/nbldpc_tile.gds $(GRADE_TILE)/final.png grade-tile-views
grade-tile-place: $(GRADE_TILE)/place.odb $(GRADE_TILE)/place.png
grade-tile-views: $(GRADE_TILE_ABSTRACT)
grade-array: $(GRADE_ARRAY)/final/nbldpc_array.gds $(GRADE_ARRAY)/final.png
grade-array-place: $(GRADE_ARRAY)/place.odb $(GRADE_ARRAY)/place.png

# ============================================================================
# Synthesis at the grade's clock
# ============================================================================

GRADE_SYNTH_INPUTS = designs/$(1).json $(shell python3 scripts/design_files.py designs/$(1).json 2>/dev/null) \
	tools/synth.tcl tools/tools.mk flow/grade.mk $(wildcard $(GRADE_SDC)/$(1)_*) $(wildcard constraints/$(1)_*) \
	flow/banned_cells.txt $(KIT_UPDATE_DIR)/manifest.json

$(GRADE_TILE)/synth/inputs.sha256: $(KIT_UPDATE_DIR)/manifest.json FORCE
	@mkdir -p $(@D)
	@python3 scripts/stamp.py $@ $(call GRADE_SYNTH_INPUTS,tile) --word "$(GATESYN_VERSION)"

$(GRADE_TILE_NETLIST): $(GRADE_TILE)/synth/inputs.sha256
	$(call synthesize,tile,nbldpc_tile,rst_n,,$(GRADE_SDC)/tile_func.sdc,$(KIT_UPDATE_DIR))

$(GRADE_ARRAY)/synth/inputs.sha256: $(KIT_UPDATE_DIR)/manifest.json FORCE
	@mkdir -p $(@D)
	@python3 scripts/stamp.py $@ $(call GRADE_SYNTH_INPUTS,array) --word "$(GATESYN_VERSION)"

$(GRADE_ARRAY_NETLIST): $(GRADE_ARRAY)/synth/inputs.sha256
	$(call synthesize,array,nbldpc_array,core_rst_n reg_rst_n,nbldpc_tile,$(GRADE_SDC)/array_func.sdc,$(KIT_UPDATE_DIR))

# ============================================================================
# Tile
# ============================================================================

GRADE_TILE_SETTINGS = NETLIST=$(GRADE_TILE_NETLIST) SDC=$(GRADE_SDC)/tile_func.sdc PLATFORM_DIR=$(KIT_UPDATE_DIR)

# $(call grade_tile_stage,STAGE,SCRIPT_STAGE,PREVIOUS,LOG,EXTRA)
define grade_tile_stage
$(GRADE_TILE)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@python3 scripts/stamp.py $$@ $(3) $(GRADE_COMMON) $(BACKEND_COMMON) flow/tile/pdn.tcl \
	    $(call grade_script,tile,$(2)) $(GRADE_WORDS)

$(GRADE_TILE)/$(1).odb: $(GRADE_TILE)/$(1).sha256
	$$(call pnr_stage,tile_1ghz,$(1),$(call grade_script,tile,$(2)),$(4),$(GRADE_TILE_SETTINGS) $(5))
endef

$(eval $(call grade_tile_stage,floorplan,floorplan,$(GRADE_TILE_NETLIST),floorplan,))
$(eval $(call grade_tile_stage,place,place,$(GRADE_TILE)/floorplan.odb,place,))
$(eval $(call grade_tile_stage,cts,cts,$(GRADE_TILE)/place.odb,cts,))
$(eval $(call grade_tile_stage,route,route,$(GRADE_TILE)/cts.odb,route,))
$(eval $(call grade_tile_stage,eco,eco_fix,$(GRADE_TILE)/route.odb,eco,))
$(eval $(call grade_tile_stage,final,finish,$(GRADE_TILE)/eco.odb,final,OUT_DIR=$(GRADE_TILE)/final))

$(GRADE_TILE)/place.png: $(GRADE_TILE)/place.odb flow/common/picture.tcl
	$(call picture,$(GRADE_TILE)/place.def,$@)

$(GRADE_TILE)/final.png: $(GRADE_TILE)/final.odb flow/common/picture.tcl
	$(call picture,$(GRADE_TILE)/final/nbldpc_tile.def,$@)

$(GRADE_TILE)/final/nbldpc_tile.gds: $(GRADE_TILE)/final.odb flow/gds.py
	$(call eco_stream,$(GRADE_TILE)/final/nbldpc_tile.def,$@)

# Views for the array, one session each, the timing views from the
# functional constraints without their input drivers
GRADE_VIEW_SETTINGS = $(GRADE_TILE_SETTINGS) OUT_DIR=$(GRADE_TILE)/abstract SPEF=$(GRADE_TILE)/final/nbldpc_tile.spef

$(GRADE_TILE)/abstract.sha256: $(GRADE_TILE)/final.odb FORCE
	@python3 scripts/stamp.py $@ $(GRADE_TILE)/final.odb $(GRADE_TILE)/final/nbldpc_tile.spef $(GRADE_COMMON) \
	    flow/tile/abstract.tcl $(GRADE_WORDS)

$(GRADE_TILE)/abstract/nbldpc_tile.lef: $(GRADE_TILE)/abstract.sha256
	$(call pnr_stage,tile_1ghz,abstract-lef,flow/tile/abstract.tcl,abstract_lef,$(GRADE_VIEW_SETTINGS) VIEW=lef CORNERS=slow)

$(GRADE_TILE)/abstract/nbldpc_tile_%.lib: $(GRADE_TILE)/abstract.sha256
	$(call pnr_stage,tile_1ghz,abstract-$*,flow/tile/abstract.tcl,abstract_$*, \
	    $(GRADE_VIEW_SETTINGS) VIEW=lib CORNERS=$(call eco_corner,$*))

# ============================================================================
# Array
# ============================================================================

GRADE_ARRAY_SETTINGS = NETLIST=$(GRADE_ARRAY_NETLIST) SDC=$(GRADE_SDC)/array_func.sdc PLATFORM_DIR=$(KIT_UPDATE_DIR) \
	BLOCK_LEFS=$(GRADE_TILE)/abstract/nbldpc_tile.lef \
	BLOCK_LIBS_SS=$(GRADE_TILE)/abstract/nbldpc_tile_SS.lib \
	BLOCK_LIBS_TT=$(GRADE_TILE)/abstract/nbldpc_tile_TT.lib \
	BLOCK_LIBS_FF=$(GRADE_TILE)/abstract/nbldpc_tile_FF.lib

# $(call grade_array_stage,STAGE,SCRIPT_STAGE,PREVIOUS,LOG,EXTRA)
define grade_array_stage
$(GRADE_ARRAY)/$(1).sha256: $(3) $(GRADE_TILE_ABSTRACT) FORCE
	@mkdir -p $$(@D)
	@python3 scripts/stamp.py $$@ $(3) $(GRADE_TILE_ABSTRACT) $(GRADE_COMMON) $(BACKEND_COMMON) $(ARRAY_COMMON) \
	    flow/array/pdn.tcl eco/eco_procs.tcl $(wildcard flow/array_1ghz/*.tcl) $(call grade_script,array,$(2)) \
	    $(GRADE_WORDS)

$(GRADE_ARRAY)/$(1).odb: $(GRADE_ARRAY)/$(1).sha256
	$$(call pnr_stage,array_1ghz,$(1),$(call grade_script,array,$(2)),$(4),$(GRADE_ARRAY_SETTINGS) $(5))
endef

$(eval $(call grade_array_stage,floorplan,floorplan,$(GRADE_ARRAY_NETLIST),floorplan,))
$(eval $(call grade_array_stage,place,place,$(GRADE_ARRAY)/floorplan.odb,place,))
$(eval $(call grade_array_stage,cts,cts,$(GRADE_ARRAY)/place.odb,cts,))
$(eval $(call grade_array_stage,route,route,$(GRADE_ARRAY)/cts.odb,route,))

# Timing ECO on the routed array: rounds of repair on the extracted wires,
# each in a session of its own, until setup is met or four rounds have run.
# A round that finds the array met writes eco.met and no database.
$(GRADE_ARRAY)/eco.sha256: $(GRADE_ARRAY)/route.odb $(GRADE_TILE_ABSTRACT) FORCE
	@python3 scripts/stamp.py $@ $(GRADE_ARRAY)/route.odb $(GRADE_TILE_ABSTRACT) $(GRADE_COMMON) $(ARRAY_COMMON) \
	    eco/eco_procs.tcl $(wildcard flow/array_1ghz/*.tcl) $(GRADE_WORDS)

$(GRADE_ARRAY)/eco.odb: $(GRADE_ARRAY)/eco.sha256
	rm -f $(GRADE_ARRAY)/reports/eco.met $(GRADE_ARRAY)/eco.odb $(GRADE_ARRAY)/eco_*.log
	from=route; for round in 1 2 3 4; do \
	    $(call pnr_stage,array_1ghz,eco-$$round,flow/array_1ghz/eco.tcl,eco_$$round, \
	        $(GRADE_ARRAY_SETTINGS) ROUND=$$round ECO_FROM=$$from) || exit 1; \
	    [ -f $(GRADE_ARRAY)/reports/eco.met ] && break; from=eco; \
	done; \
	if [ $$from = route ]; then cp $(GRADE_ARRAY)/route.odb $@; cp $(GRADE_ARRAY)/route.def $(GRADE_ARRAY)/eco.def; fi
$(eval $(call grade_array_stage,final,finish,$(GRADE_ARRAY)/eco.odb,final,OUT_DIR=$(GRADE_ARRAY)/final))

$(GRADE_ARRAY)/place.png: $(GRADE_ARRAY)/place.odb flow/common/picture.tcl
	$(call picture,$(GRADE_ARRAY)/place.def,$@,$(GRADE_TILE)/abstract/nbldpc_tile.lef,Nets/Power Nets/Ground)

$(GRADE_ARRAY)/final.png: $(GRADE_ARRAY)/final.odb flow/common/picture.tcl
	$(call picture,$(GRADE_ARRAY)/final/nbldpc_array.def,$@,$(GRADE_TILE)/abstract/nbldpc_tile.lef,Nets/Power Nets/Ground)

# The eight tiles come in from the grade tile's own GDS
$(GRADE_ARRAY)/final/nbldpc_array.gds: $(GRADE_ARRAY)/final.odb $(GRADE_TILE)/final/nbldpc_tile.gds flow/gds.py
	$(call eco_stream,$(GRADE_ARRAY)/final/nbldpc_array.def,$@,$(abspath $(GRADE_TILE)/abstract/nbldpc_tile.lef), \
	    $(GRADE_TILE)/final/nbldpc_tile.gds)

# ============================================================================
# Path classes
# ============================================================================

# The worst endpoints of a stage grouped by unit, for judging a change at
# placement or after the tree: make grade-array-paths STAGE=cts
STAGE ?= place

grade-tile-paths: $(GRADE_TILE)/$(STAGE).odb
	$(call pnr_stage,tile_1ghz,paths-$(STAGE),flow/common/paths.tcl,paths_$(STAGE), \
	    $(GRADE_TILE_SETTINGS) STAGE=$(STAGE) $(if $(filter final,$(STAGE)),SPEF=$(GRADE_TILE)/final/nbldpc_tile.spef))
	python3 scripts/path_classes.py $(GRADE_TILE)/$(STAGE).paths --below 20
	python3 scripts/path_classes.py $(GRADE_TILE)/$(STAGE).paths --check hold --below 5

grade-array-paths: $(GRADE_ARRAY)/$(STAGE).odb
	$(call pnr_stage,array_1ghz,paths-$(STAGE),flow/common/paths.tcl,paths_$(STAGE), \
	    $(GRADE_ARRAY_SETTINGS) STAGE=$(STAGE) $(if $(filter final,$(STAGE)),SPEF=$(GRADE_ARRAY)/final/nbldpc_array.spef))
	python3 scripts/path_classes.py $(GRADE_ARRAY)/$(STAGE).paths --below 20
	python3 scripts/path_classes.py $(GRADE_ARRAY)/$(STAGE).paths --check hold --below 5

# ============================================================================
# Checks
# ============================================================================

# No banned cell of the kit update in either routed netlist of the grade
check-banned-grade: $(GRADE_TILE)/final.odb $(GRADE_ARRAY)/final.odb
	python3 scripts/check_banned.py --list flow/banned_cells.txt $(GRADE_TILE)/final/nbldpc_tile.v \
	    $(GRADE_ARRAY)/final/nbldpc_array.v
