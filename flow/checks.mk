# ============================================================================
# checks.mk : own sign-off checks, hand-off views and full sign-off
# ============================================================================

include tools/checks.mk

# Specification targets that the sign-off command does not measure
SKEW_LIMIT_PS  := 100
SLVT_LIMIT_PCT := 35

# ============================================================================
# Database sets
# ============================================================================

# The frozen databases on the installed kit, with SET=eco the ECO
# databases on the updated kit copy, or with SET=1ghz the 1.0 GHz grade on
# the updated kit copy. Each set has its own results folders. The ECO keeps
# the frozen placement; the grade has its own.
SET ?= frozen

ifeq ($(SET),eco)
TILE_BUILD     := build/tile_eco
ARRAY_BUILD    := build/array_eco
CHECKS_DIR     := build/checks_eco
CHECK_PLATFORM := $(KIT_UPDATE_DIR)
PLACE_BUILDS   := build/tile build/array
else ifeq ($(SET),1ghz)
TILE_BUILD     := build/tile_1ghz
ARRAY_BUILD    := build/array_1ghz
CHECKS_DIR     := build/checks_1ghz
CHECK_PLATFORM := $(KIT_UPDATE_DIR)
PLACE_BUILDS   := build/tile_1ghz build/array_1ghz
else
TILE_BUILD     := build/tile
ARRAY_BUILD    := build/array
CHECKS_DIR     := build/checks
CHECK_PLATFORM := $(PLATFORM_DIR)
PLACE_BUILDS   := build/tile build/array
endif

# Constraints of a level and mode in the set: the grade's own where it has
# them (mode func), release 1.0's otherwise
# $(call set_sdc,LEVEL,MODE)
set_sdc = $(if $(filter 1ghz,$(SET)),$(or $(wildcard constraints/grade_1ghz/$(1)_$(2).sdc),constraints/$(1)_$(2).sdc),constraints/$(1)_$(2).sdc)
SET_CONSTRAINTS = $(wildcard constraints/array_*) $(if $(filter 1ghz,$(SET)),$(wildcard constraints/grade_1ghz/*))

HANDOFF_DIR := build/handoff/$(SET)
TILE_DB     := $(TILE_BUILD)/final.odb
ARRAY_DB    := $(ARRAY_BUILD)/final.odb
TILE_FINAL  := $(TILE_BUILD)/final/nbldpc_tile
ARRAY_FINAL := $(ARRAY_BUILD)/final/nbldpc_array
TILE_VIEWS  := $(TILE_BUILD)/abstract

# The array's sessions take the tile's views of the same set
CHECK_ARRAY_SETTINGS = NETLIST=$(ARRAY_NETLIST) SDC=$(ARRAY_SDC) BLOCK_LEFS=$(TILE_VIEWS)/nbldpc_tile.lef \
	BLOCK_LIBS_SS=$(TILE_VIEWS)/nbldpc_tile_SS.lib BLOCK_LIBS_TT=$(TILE_VIEWS)/nbldpc_tile_TT.lib \
	BLOCK_LIBS_FF=$(TILE_VIEWS)/nbldpc_tile_FF.lib

.PHONY: scan-shift scan-shift-tile scan-shift-array four-state four-state-tile four-state-array reset-reach \
	flat-timing targets handoff handoff-tile handoff-array signoff

# ============================================================================
# Scan shift through every chain
# ============================================================================

# The tile's own chains, and the array's chains through the eight tiles,
# each traced in the final netlists and shifted at the scan clock
SCAN_TILE_NETLISTS  ?= $(TILE_FINAL).v
SCAN_ARRAY_NETLISTS ?= $(ARRAY_FINAL).v $(TILE_FINAL).v

# $(call scan_shift,LEVEL,TOP,NETLISTS,CLOCKS)
scan_shift = rm -rf $(CHECKS_DIR)/scan/$(1) && mkdir -p $(CHECKS_DIR)/scan/$(1) && \
	python3 scripts/scan_shift.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --clock ,$(4)) \
	    --out $(CHECKS_DIR)/scan/$(1) > $(CHECKS_DIR)/scan/$(1)/chains.txt; status=$$?; \
	cut -c1-100 $(CHECKS_DIR)/scan/$(1)/chains.txt; [ $$status -eq 0 ] || exit 1; \
	$(call scan_sim,$(CHECKS_DIR)/scan/$(1)); status=$$?; \
	grep -E "^(chain|SCAN|ERROR)" $(CHECKS_DIR)/scan/$(1)/sim.log; \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS$$" $(CHECKS_DIR)/scan/$(1)/sim.log

scan-shift: scan-shift-tile scan-shift-array

scan-shift-tile: $(TILE_DB)
	$(call scan_shift,tile,nbldpc_tile,$(SCAN_TILE_NETLISTS),core_clk)

scan-shift-array: $(TILE_DB) $(ARRAY_DB)
	$(call scan_shift,array,nbldpc_array,$(SCAN_ARRAY_NETLISTS),core_clk reg_clk)

# ============================================================================
# Four-state run after reset
# ============================================================================

# $(call four_state,LEVEL,BENCH)
four_state = mkdir -p $(CHECKS_DIR)/four_state/$(1) && \
	{ python3 scripts/design_files.py designs/$(1).json; \
	  python3 scripts/design_files.py designs/$(1).json --what models; \
	  echo tb/bench_pkg.sv; echo tb/case_set.sv; echo tests/four_state/$(2).sv; } \
	    > $(CHECKS_DIR)/four_state/$(1)/files.f && \
	$(call four_state_sim,$(CHECKS_DIR)/four_state/$(1)/files.f,$(2),$(CHECKS_DIR)/four_state/$(1)/sim.log); \
	status=$$?; grep -E "^cycle|records|FOUR-STATE|ERROR" $(CHECKS_DIR)/four_state/$(1)/sim.log; \
	[ $$status -eq 0 ] && grep -q "^FOUR-STATE PASS$$" $(CHECKS_DIR)/four_state/$(1)/sim.log

four-state: four-state-tile four-state-array

four-state-tile:
	$(call four_state,tile,tile_four_state_tb)

four-state-array:
	$(call four_state,array,array_four_state_tb)

# ============================================================================
# Reset reach
# ============================================================================

# Registers that an asynchronously asserted reset output reaches through
# logic without clearing them, in the array's own logic with the tile as a
# box, and in the tile with the array's reset-gated strobes as resets.
RESET_REACH := $(CHECKS_DIR)/reset_reach
REACH_COPY  := $(RESET_REACH)/rtl
REACH_READ  := proc; flatten; opt_clean; opt_dff -nodffe; opt_clean
REACH_ARRAY = rtl/tile/nbldpc_pkg.sv $(filter-out rtl/tile/%,$(shell python3 scripts/design_files.py designs/array.json))
REACH_TILE  = $(shell python3 scripts/design_files.py designs/tile.json)

reset-reach:
	@mkdir -p $(RESET_REACH)
	python3 scripts/reset_reach.py inputs $(REACH_COPY) rtl/tile/nbldpc_tile.sv \
	    $(sort $(REACH_ARRAY) $(REACH_TILE))
	yosys -q -l $(RESET_REACH)/array.log -p "read_slang $(REACH_COPY)/clock_gate_cell.v $(REACH_COPY)/tile_box.sv \
	    $(addprefix $(REACH_COPY)/,$(REACH_ARRAY)) --top nbldpc_array; $(REACH_READ); \
	    write_json $(RESET_REACH)/array.json"
	yosys -q -l $(RESET_REACH)/tile.log -p "read_slang $(REACH_COPY)/clock_gate_cell.v \
	    $(addprefix $(REACH_COPY)/,$(REACH_TILE)) \
	    $(shell python3 scripts/design_files.py designs/tile.json --what models) --top nbldpc_tile; $(REACH_READ); \
	    write_json $(RESET_REACH)/tile.json"
	status=0; \
	python3 scripts/reset_reach.py $(RESET_REACH)/array.json nbldpc_array core_rst_sync_n=0 \
	    --blocks $(RESET_REACH)/tile_resets.txt || status=1; \
	for reset in handshake_rst_sync_n reg_rst_sync_n; do \
	    python3 scripts/reset_reach.py $(RESET_REACH)/array.json nbldpc_array $$reset=0 || status=1; done; \
	python3 scripts/reset_reach.py $(RESET_REACH)/tile.json nbldpc_tile $$(cat $(RESET_REACH)/tile_resets.txt) \
	    --outputs || status=1; \
	exit $$status

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

# One session for each mode and corner, with setup judged at SS and TT and
# hold at FF. Each writes its figures and verdict in FLAT_DIR/MODE_TAG.txt.
# The TT run of mode func gives the clock insertion at the typical corner.
FLAT_DIR    := $(CHECKS_DIR)/flat_timing
FLAT_MODES  := func shift
FLAT_RUNS   := $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_SS.txt $(FLAT_DIR)/$(mode)_FF.txt) \
	$(FLAT_DIR)/func_TT.txt
FLAT_INPUTS  = $(TILE_FINAL).v $(TILE_FINAL).spef $(ARRAY_FINAL).v $(ARRAY_FINAL).spef

$(FLAT_DIR)/inputs.sha256: $(TILE_DB) $(ARRAY_DB) FORCE
	@python3 scripts/stamp.py $@ $(FLAT_INPUTS) $(SET_CONSTRAINTS) scripts/flat_timing.tcl \
	    flow/common/platform.tcl flow/common/procs.tcl --word "$(PNR_VERSION)" --word "skew $(SKEW_LIMIT_PS)" \
	    --word "$(CHECK_PLATFORM)"

flat_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

$(FLAT_DIR)/%.txt: $(FLAT_DIR)/inputs.sha256
	$(call layout_session,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log, \
	    PLATFORM_DIR=$(CHECK_PLATFORM) MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(call flat_corner,$(word 2,$(subst _, ,$*))) \
	    SDC=$(call set_sdc,array,$(word 1,$(subst _, ,$*))) OUT_DIR=$(FLAT_DIR) \
	    FLAT_TOP=nbldpc_array FLAT_NETLISTS="$(TILE_FINAL).v $(ARRAY_FINAL).v" FLAT_SPEF=$(ARRAY_FINAL).spef \
	    BLOCK_SPEFS=nbldpc_tile=$(TILE_FINAL).spef SKEW_CLOCK=core_clk SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)) || \
	    { tail -20 $(FLAT_DIR)/$*.log; exit 1; }

flat-timing: $(FLAT_RUNS)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	    grep -E "^((setup|hold)_(ws|tns)_ps|boundary_ws_ps|register_skew_ps|sram_skew_ps|verdict|failure) " $$run | \
	        sed "s|^|$$(basename $$run .txt)  |"; \
	    grep -q "^verdict *PASS" $$run || failed=1; \
	done; \
	exit $$failed

# ============================================================================
# Targets outside the sign-off command
# ============================================================================

# Utilization and floorplan figures are those of the set's placement (the
# frozen one for the ECO, which keeps it)
TARGETS_COMMAND = python3 scripts/targets.py --tile-def $(word 1,$(PLACE_BUILDS))/place.def \
	--array-def $(word 2,$(PLACE_BUILDS))/place.def \
	--tile-lef $(TILE_VIEWS)/nbldpc_tile.lef --netlist tile $(TILE_FINAL).v --netlist array $(ARRAY_FINAL).v \
	--slvt-limit $(SLVT_LIMIT_PCT) --flat-timing $(FLAT_DIR) --flat-runs $(notdir $(FLAT_RUNS)) \
	--skew-limit $(SKEW_LIMIT_PS) --out $(CHECKS_DIR)/targets.txt

targets: $(addsuffix /place.odb,$(PLACE_BUILDS)) $(TILE_VIEWS)/nbldpc_tile.lef $(TILE_DB) $(ARRAY_DB) \
		$(FLAT_RUNS)
	$(TARGETS_COMMAND)

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, netlist, one SPEF, LEF, Liberty for each corner and the constraints
# of each mode. The kit has one set of extraction rules, so one SPEF serves
# every corner. Each Liberty view is written in a session with its corner
# alone, from constraints without input drivers.
# $(call handoff_view,LEVEL,TOP,VIEW,CORNER,MODE,SETTINGS,BUILD)
handoff_view = $(call layout_session,scripts/handoff_views.tcl,$(CHECKS_DIR)/handoff/$(1)_$(3)_$(4)_$(5).log, \
	$(6) PLATFORM_DIR=$(CHECK_PLATFORM) TOP=$(2) OUT_DIR=$(HANDOFF_DIR)/$(1) DB=$(7)/final.odb \
	SPEF=$(7)/final/$(2).spef SDC=$(call set_sdc,$(1),$(5)) MODE=$(5) VIEW=$(3) CORNERS=$(4)) || \
	{ tail -20 $(CHECKS_DIR)/handoff/$(1)_$(3)_$(4)_$(5).log; exit 1; }

# $(call handoff,LEVEL,TOP,SETTINGS,BUILD)
handoff = rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) $(CHECKS_DIR)/handoff && \
	cp $(4)/final/$(2).gds $(4)/final/$(2).v $(4)/final/$(2).spef $(HANDOFF_DIR)/$(1)/ && \
	$(call handoff_view,$(1),$(2),lef,slow,func,$(3),$(4)) && \
	for corner in slow typical fast; do $(call handoff_view,$(1),$(2),lib,$${corner},func,$(3),$(4)); done && \
	for mode in func shift; do $(call handoff_view,$(1),$(2),sdc,slow,$${mode},$(3),$(4)); done && \
	cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS && ls -l

handoff: handoff-tile handoff-array

handoff-tile: $(TILE_FINAL).gds
	$(call handoff,tile,nbldpc_tile,$(TILE_SETTINGS),$(TILE_BUILD))

handoff-array: $(ARRAY_FINAL).gds
	$(call handoff,array,nbldpc_array,$(CHECK_ARRAY_SETTINGS),$(ARRAY_BUILD))

# ============================================================================
# Sign-off of every level
# ============================================================================

# Every level from its RTL through GDS, frozen and ECO, then the sign-off
# command on each configuration and the own checks of both sets. Each step
# runs even after an earlier one has failed, so that one run lists all that
# is open, and the steps that failed are collected in SIGNOFF_FAILED. Too
# long for CI.
SIGNOFF_FAILED := build/signoff.failed
SIGNOFF_LOGS   := build/signoff_logs

# A whole run of one configuration. OPEN exits 0 like PASS, so the verdict
# line is read, and anything but SIGNOFF PASS is listed as failed.
# $(call signoff_level,NAME)
# A run that stops without a verdict line (a crash, or the kernel's
# out-of-memory killer) is listed with its exit status.
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(or $(2),$(SIGNOFF_CORES)) --out build/signoff/$(1) \
	    > $(SIGNOFF_LOGS)/signoff_$(1).log 2>&1; status=$$?; tail -3 $(SIGNOFF_LOGS)/signoff_$(1).log; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/signoff_$(1).log || \
	    if grep -q "^SIGNOFF" $(SIGNOFF_LOGS)/signoff_$(1).log; then \
	        echo "$(1) sign-off: $$(grep "^SIGNOFF" $(SIGNOFF_LOGS)/signoff_$(1).log | tail -1)" >> $(SIGNOFF_FAILED); \
	    else echo "$(1) sign-off: stopped with exit status $$status and no verdict line" >> $(SIGNOFF_FAILED); fi

# Own checks of one set, logged apart
# $(call own_checks,SET)
own_checks = { $(MAKE) SET=$(1) scan-shift || echo "$(1) scan shift" >> $(SIGNOFF_FAILED); \
	$(MAKE) SET=$(1) flat-timing || echo "$(1) flat timing" >> $(SIGNOFF_FAILED); \
	$(MAKE) SET=$(1) targets || echo "$(1) targets" >> $(SIGNOFF_FAILED); \
	$(MAKE) SET=$(1) handoff || echo "$(1) hand-off views" >> $(SIGNOFF_FAILED); } \
	> $(SIGNOFF_LOGS)/own_$(1).log 2>&1

# The sets to sign off: any of frozen, eco and 1ghz. The ECO builds on the
# frozen databases, so either of those two sets builds both.
SIGNOFF_SETS ?= frozen eco 1ghz
signoff_has = $(filter $(1),$(SIGNOFF_SETS))

SIGNOFF_TILE_PAIR = $(if $(call signoff_has,frozen),tile) $(if $(call signoff_has,eco),tile_eco)
SIGNOFF_ARRAY_PAIR = $(if $(call signoff_has,frozen),array) $(if $(call signoff_has,eco),array_eco)

# The tiles of every set run first, since each array run reads its tile's
# power from the tile's report. The frozen and the ECO tile run side by
# side, and the grade's tile beside them only from SIGNOFF_PAIR_GB of memory:
# on 47 GB the three tile runs and a CI run beside them took all the memory
# and the kernel stopped the ECO tile's run (run 29). Elsewhere the grade's
# tile runs alone after the pair. The own checks run alone between
# the tiles and the arrays: flat timing loads both levels' netlists, and
# beside the two array runs the machine ran out of memory (run 20). The
# frozen and the ECO array run side by side only on a machine with at least
# SIGNOFF_PAIR_GB of memory: on 47 GB the pair peaked at 46.5 GB (run 23),
# and in run 28 the kernel stopped the ECO array's run for want of memory.
# Elsewhere they run one after the other. The grade's array runs alone after
# them. SIGNOFF_CORES is the share of each run that has another beside it,
# and a run alone takes twice that (SIGNOFF_ALONE_CORES).
SIGNOFF_PAIR_GB ?= 64
SIGNOFF_MEM_GB  := $(shell awk '/^MemTotal/ {printf "%d", $$2 / 1048576}' /proc/meminfo)
SIGNOFF_PAIR_SEP = $(if $(shell [ "$(SIGNOFF_MEM_GB)" -ge "$(SIGNOFF_PAIR_GB)" ] 2>/dev/null && echo yes),&,;)
SIGNOFF_ALONE_CORES = $(shell echo $$(( 2 * $(SIGNOFF_CORES) )))
SIGNOFF_PAIR_CORES = $(if $(filter &,$(SIGNOFF_PAIR_SEP)),$(SIGNOFF_CORES),$(SIGNOFF_ALONE_CORES))
SIGNOFF_TILES_BIG = $(foreach level,$(SIGNOFF_TILE_PAIR) $(if $(call signoff_has,1ghz),tile_1ghz),\
	{ $(call signoff_level,$(level)); } &) wait
SIGNOFF_TILES_SMALL = $(foreach level,$(SIGNOFF_TILE_PAIR),{ $(call signoff_level,$(level)); } &) wait; \
	$(if $(call signoff_has,1ghz),$(call signoff_level,tile_1ghz,$(SIGNOFF_ALONE_CORES)))
signoff:
	@if [ "$$CI" = "true" ]; then echo "signoff: the full sign-off does not run in CI"; exit 1; fi
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_FAILED)
	@echo "signoff: sets $(SIGNOFF_SETS); array pair $(if $(filter &,$(SIGNOFF_PAIR_SEP)),side by side,one after the other) ($(SIGNOFF_MEM_GB) GB, side by side from $(SIGNOFF_PAIR_GB) GB)"
	$(if $(call signoff_has,frozen eco),$(MAKE) tile-gds tile-views || echo "frozen tile build" >> $(SIGNOFF_FAILED))
	$(if $(call signoff_has,frozen eco),$(MAKE) array-gds || echo "frozen array build" >> $(SIGNOFF_FAILED))
	$(MAKE) kit-update || echo "kit update" >> $(SIGNOFF_FAILED)
	$(if $(call signoff_has,eco),$(MAKE) eco-tile eco-tile-views || echo "tile ECO" >> $(SIGNOFF_FAILED))
	$(if $(call signoff_has,eco),$(MAKE) eco-array || echo "array ECO" >> $(SIGNOFF_FAILED))
	$(if $(call signoff_has,eco),$(MAKE) check-banned-eco || echo "banned cells of the ECO netlists" >> $(SIGNOFF_FAILED))
	$(if $(call signoff_has,eco),$(MAKE) check-eco-unchanged || echo "ECO layouts against the frozen ones" >> $(SIGNOFF_FAILED))
	$(if $(call signoff_has,1ghz),$(MAKE) grade-tile || echo "1.0 GHz tile build" >> $(SIGNOFF_FAILED))
	$(if $(call signoff_has,1ghz),$(MAKE) grade-array || echo "1.0 GHz array build" >> $(SIGNOFF_FAILED))
	$(if $(call signoff_has,1ghz),$(MAKE) check-banned-grade || echo "banned cells of the 1.0 GHz netlists" >> $(SIGNOFF_FAILED))
	$(MAKE) four-state || echo "four-state runs" >> $(SIGNOFF_FAILED)
	$(if $(filter &,$(SIGNOFF_PAIR_SEP)),$(SIGNOFF_TILES_BIG),$(SIGNOFF_TILES_SMALL))
	$(foreach set,$(SIGNOFF_SETS),$(call own_checks,$(set));) true
	$(if $(strip $(SIGNOFF_ARRAY_PAIR)),$(foreach level,$(SIGNOFF_ARRAY_PAIR),{ $(call signoff_level,$(level),$(SIGNOFF_PAIR_CORES)); } $(SIGNOFF_PAIR_SEP)) wait)
	$(if $(call signoff_has,1ghz),$(call signoff_level,array_1ghz,$(SIGNOFF_ALONE_CORES)))
	@for set in $(SIGNOFF_SETS); do grep -E "^(chain|SCAN|[a-z]+_(SS|FF) |[0-9]+ passed)" $(SIGNOFF_LOGS)/own_$$set.log | \
	    sed "s/^/$$set  /"; done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; sed "s/^/  /" $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every configuration and every own check passed"
