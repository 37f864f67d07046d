# ============================================================================
# checks.mk : own sign-off checks, hand-off views and full sign-off
# ============================================================================

include tools/checks.mk

CHECKS_DIR  := build/checks
HANDOFF_DIR := build/handoff

# Specification targets that the sign-off command does not measure
SKEW_LIMIT_PS  := 100
SLVT_LIMIT_PCT := 35

TILE_FINAL  := build/tile/final/nbldpc_tile
ARRAY_FINAL := build/array/final/nbldpc_array

.PHONY: scan-shift scan-shift-tile scan-shift-array four-state four-state-tile four-state-array \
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

scan-shift-tile: build/tile/final.odb
	$(call scan_shift,tile,nbldpc_tile,$(SCAN_TILE_NETLISTS),core_clk)

scan-shift-array: build/tile/final.odb build/array/final.odb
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
# Flat timing across the hierarchy
# ============================================================================

# One session for each mode and corner, with setup judged at SS and hold
# at FF. Each writes its figures and verdict in FLAT_DIR/MODE_TAG.txt.
FLAT_DIR    := $(CHECKS_DIR)/flat_timing
FLAT_MODES  := func shift
FLAT_RUNS   := $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_SS.txt $(FLAT_DIR)/$(mode)_FF.txt)
FLAT_INPUTS  = $(TILE_FINAL).v $(TILE_FINAL).spef $(ARRAY_FINAL).v $(ARRAY_FINAL).spef

$(FLAT_DIR)/inputs.sha256: build/tile/final.odb build/array/final.odb FORCE
	@python3 scripts/stamp.py $@ $(FLAT_INPUTS) $(wildcard constraints/array_*) scripts/flat_timing.tcl \
	    flow/common/platform.tcl flow/common/procs.tcl --word "$(PNR_VERSION)" --word "skew $(SKEW_LIMIT_PS)"

$(FLAT_DIR)/%.txt: $(FLAT_DIR)/inputs.sha256
	$(call layout_session,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log, \
	    MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(if $(filter SS,$(word 2,$(subst _, ,$*))),slow,fast) \
	    SDC=constraints/array_$(word 1,$(subst _, ,$*)).sdc OUT_DIR=$(FLAT_DIR) \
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

TARGETS_COMMAND = python3 scripts/targets.py --tile-def build/tile/place.def --array-def build/array/place.def \
	--tile-lef build/tile/abstract/nbldpc_tile.lef --netlist tile $(TILE_FINAL).v --netlist array $(ARRAY_FINAL).v \
	--slvt-limit $(SLVT_LIMIT_PCT) --flat-timing $(FLAT_DIR) --flat-runs $(notdir $(FLAT_RUNS)) \
	--skew-limit $(SKEW_LIMIT_PS) --out $(CHECKS_DIR)/targets.txt

targets: build/tile/place.odb build/array/place.odb $(TILE_ABSTRACT) build/tile/final.odb build/array/final.odb \
		$(FLAT_RUNS)
	$(TARGETS_COMMAND)

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, netlist, one SPEF, LEF, Liberty for each corner and the constraints
# of each mode. The kit has one set of extraction rules, so one SPEF serves
# every corner. Each Liberty view is written in a session with its corner
# alone, from constraints without input drivers.
# $(call handoff_view,LEVEL,TOP,VIEW,CORNER,MODE,SETTINGS)
handoff_view = $(call layout_session,scripts/handoff_views.tcl,$(CHECKS_DIR)/handoff/$(1)_$(3)_$(4)_$(5).log, \
	$(6) TOP=$(2) OUT_DIR=$(HANDOFF_DIR)/$(1) DB=build/$(1)/final.odb SPEF=build/$(1)/final/$(2).spef \
	SDC=constraints/$(1)_$(5).sdc MODE=$(5) VIEW=$(3) CORNERS=$(4)) || \
	{ tail -20 $(CHECKS_DIR)/handoff/$(1)_$(3)_$(4)_$(5).log; exit 1; }

# $(call handoff,LEVEL,TOP,SETTINGS)
handoff = rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) $(CHECKS_DIR)/handoff && \
	cp build/$(1)/final/$(2).gds build/$(1)/final/$(2).v build/$(1)/final/$(2).spef $(HANDOFF_DIR)/$(1)/ && \
	$(call handoff_view,$(1),$(2),lef,slow,func,$(3)) && \
	for corner in slow typical fast; do $(call handoff_view,$(1),$(2),lib,$${corner},func,$(3)); done && \
	for mode in func shift; do $(call handoff_view,$(1),$(2),sdc,slow,$${mode},$(3)); done && \
	cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS && ls -l

handoff: handoff-tile handoff-array

handoff-tile: build/tile/final/nbldpc_tile.gds
	$(call handoff,tile,nbldpc_tile,$(TILE_SETTINGS))

handoff-array: build/array/final/nbldpc_array.gds
	$(call handoff,array,nbldpc_array,$(ARRAY_SETTINGS))

# ============================================================================
# Sign-off of every level
# ============================================================================

# Every level from its RTL through GDS, then the sign-off command on each
# level and the own checks. Each step runs even after an earlier one has
# failed, so that one run lists all that is open, and the steps that failed
# are collected in SIGNOFF_FAILED. Each step stands on a line of its own, so
# that make -n runs only the nested makes, and those as dry runs too. Too
# long for CI.
SIGNOFF_FAILED := $(CHECKS_DIR)/signoff.failed

# A whole run of one level. OPEN exits 0 like PASS, so the verdict line is
# read, and anything but SIGNOFF PASS is listed as failed.
# $(call signoff_level,LEVEL)
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out build/signoff/$(1) \
	    > $(CHECKS_DIR)/signoff_$(1).log 2>&1; tail -3 $(CHECKS_DIR)/signoff_$(1).log; \
	grep -q "^SIGNOFF PASS" $(CHECKS_DIR)/signoff_$(1).log || \
	    echo "$(1) sign-off: $$(grep "^SIGNOFF" $(CHECKS_DIR)/signoff_$(1).log | tail -1)" >> $(SIGNOFF_FAILED)

signoff:
	@if [ "$$CI" = "true" ]; then echo "signoff: the full sign-off does not run in CI"; exit 1; fi
	@mkdir -p $(CHECKS_DIR) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) tile-gds tile-views || echo "tile build" >> $(SIGNOFF_FAILED)
	$(MAKE) array-gds || echo "array build" >> $(SIGNOFF_FAILED)
	$(call signoff_level,tile)
	$(call signoff_level,array)
	$(MAKE) scan-shift || echo "scan shift" >> $(SIGNOFF_FAILED)
	$(MAKE) four-state || echo "four-state runs" >> $(SIGNOFF_FAILED)
	$(MAKE) flat-timing || echo "flat timing" >> $(SIGNOFF_FAILED)
	$(TARGETS_COMMAND) || echo "targets" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo "hand-off views" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; sed "s/^/  /" $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every level and every own check passed"
