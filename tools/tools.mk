# ============================================================================
# tools.mk : tool commands, synthesis, simulation and equivalence
# ============================================================================

# ============================================================================
# Commands
# ============================================================================

GATESYN  ?= gatesyn
PNR      ?= laypnr
OPENROAD ?= openroad
POPPY    ?= poppy
EQCHECK  ?= eqcheck

SYNTH_THREADS ?= 8
SIM_THREADS   ?= 4
EQ_THREADS    ?= 8
EQ_WALL_S     ?= 2400

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIBS  := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib
SS_LIBS      = $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))

# Installed tools, checked ahead of CI
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(PNR) $(POPPY) $(EQCHECK) $(OPENROAD); do \
	    command -v $$tool >/dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done; echo "check-tools: synthesis, layout, simulation and equivalence tools found"

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,LEVEL,TOP,RESETS,BLACKBOX[,SDC,PLATFORM])
# SDC defaults to the level's functional constraints and PLATFORM to the
# installed kit.
synthesize = python3 scripts/design_files.py designs/$(1).json > $(@D)/files.f && \
	$(GATESYN) tools/synth.tcl -top $(2) -files $(@D)/files.f -sdc $(or $(5),constraints/$(1)_func.sdc) \
	    -out $(@D) -threads $(SYNTH_THREADS) -resets "$(3)" $(if $(4),-blackbox $(4)) \
	    $(if $(6),-platform $(6)) > $(@D)/synth.log 2>&1 || \
	    { tail -40 $(@D)/synth.log; exit 1; }; \
	grep -A12 "^cells " $(@D)/synth.log

SYNTH_INPUTS = designs/$(1).json $(shell python3 scripts/design_files.py designs/$(1).json 2>/dev/null) \
	tools/synth.tcl tools/tools.mk $(wildcard constraints/$(1)_*) flow/banned_cells.txt

build/tile/synth/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ $(call SYNTH_INPUTS,tile) --word "$(GATESYN_VERSION)"

build/tile/synth/nbldpc_tile.v: build/tile/synth/inputs.sha256
	$(call synthesize,tile,nbldpc_tile,rst_n)

build/array/synth/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ $(call SYNTH_INPUTS,array) --word "$(GATESYN_VERSION)"

# The tile is a hardened block, so the array is built around it as a box.
build/array/synth/nbldpc_array.v: build/array/synth/inputs.sha256
	$(call synthesize,array,nbldpc_array,core_rst_n reg_rst_n,nbldpc_tile)

# ============================================================================
# Simulation
# ============================================================================

# Every run of a level's bench in the four-state simulator, with the period
# that sign-off adds to each run.
# $(call simulate,LEVEL)
simulate = python3 scripts/design_files.py designs/$(1).json > $(@D)/files.f && \
	python3 scripts/design_files.py designs/$(1).json --what models >> $(@D)/files.f && \
	python3 scripts/design_files.py designs/$(1).json --what bench >> $(@D)/files.f && \
	echo "-v $(KIT_CELL_MODELS)" >> $(@D)/files.f && \
	python3 scripts/design_files.py designs/$(1).json --what runs | while read -r run; do \
	    echo "run $$run"; \
	    $(POPPY) sim -f $(@D)/files.f --top $$(python3 scripts/design_files.py designs/$(1).json --what bench-top) \
	        --threads $(SIM_THREADS) $$run +period_ns=1.176 > $(@D)/run.log 2>&1; \
	    status=$$?; tail -3 $(@D)/run.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $(@D)/run.log)" != "BENCH PASS" ]; then exit 1; fi; \
	done

build/tile/sim/pass: FORCE
	@mkdir -p $(@D)
	$(call simulate,tile)

build/array/sim/pass: FORCE
	@mkdir -p $(@D)
	$(call simulate,array)

# Elaboration of each level in the simulator, as part of lint
# $(call elaborate,LEVEL,TOP)
elaborate = python3 scripts/design_files.py designs/$(1).json > $(@D)/files.f && \
	python3 scripts/design_files.py designs/$(1).json --what models >> $(@D)/files.f && \
	$(POPPY) sim --lint-only -f $(@D)/files.f -v $(KIT_CELL_MODELS) --top $(2) > $(@D)/lint.log 2>&1 || \
	    { tail -30 $(@D)/lint.log; exit 1; }

build/tile/lint/elaborated: FORCE
	@mkdir -p $(@D)
	$(call elaborate,tile,nbldpc_tile)

build/array/lint/elaborated: FORCE
	@mkdir -p $(@D)
	$(call elaborate,array,nbldpc_array)

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs in in/.
TILE_EQ_DIR := $(realpath build)/tile/eq

$(TILE_EQ_DIR)/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ $(TILE_PLACED_DEF) build/tile/synth/nbldpc_tile.v $(call SYNTH_INPUTS,tile) \
	    tools/def_netlist.tcl tools/drop_ports.py tools/eqcheck_job.tcl --word "$(EQCHECK_VERSION) $(EQ_WALL_S)"

$(TILE_EQ_DIR)/pass: $(TILE_EQ_DIR)/inputs.sha256
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	cd $(@D) && DEF=$(abspath $(TILE_PLACED_DEF)) NETLIST=in/placed.v LEF_DIR=$(KIT_LEF_DIR) \
	    $(PNR) -exit $(CURDIR)/tools/def_netlist.tcl > def_netlist.log 2>&1 || { tail -20 def_netlist.log; exit 1; }
	python3 tools/drop_ports.py --top nbldpc_tile --port scan_out $(@D)/in/placed.v $(@D)/in/net.v
	$(GATESYN) ref --top nbldpc_tile $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v \
	    $$(python3 scripts/design_files.py designs/tile.json) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp -r build/tile/synth/stages $(@D)/in/stages
	tclsh tools/eqcheck_job.tcl nbldpc_tile core_clk rst_n $(@D)/in/ref.findings $(EQ_THREADS) $(EQ_WALL_S) $(SS_LIBS) $(MACRO_LIBS) > $(@D)/job.yaml
	cd $(@D) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -3 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
	touch $@

.PHONY: FORCE
FORCE:
