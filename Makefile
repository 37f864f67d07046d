# ============================================================================
# Makefile : decoder array build, checks and CI
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# build/ may be a link to a cache; a fresh checkout gets a plain folder.
$(shell mkdir -p build)

# ============================================================================
# Settings
# ============================================================================

# Checks of the sign-off command that CI runs on each level: mutants since
# both benches pass, and coverage since the RTL freeze.
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# Last netlist of the tile's CI flow
TILE_PLACED_DEF ?= build/tile/place.def

VERILATOR     ?= verilator
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4

include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include flow/grade.mk
include flow/checks.mk

.PHONY: all cases unit lint tile-synth array-synth tile-eq early tile-early array-early \
	grade-early grade-tile-early grade-array-early \
	bench tile-bench array-bench check-banned slvt-share sim tile-sim array-sim \
	ci ci-bench ci-tile ci-array ci-grade signoff

all: tile-synth array-synth

# ============================================================================
# Test inputs and model
# ============================================================================

cases:
	python3 tests/gen_cases.py

unit:
	if [ -f tests/test_model.py ]; then python3 -m unittest tests/test_model.py; fi

# ============================================================================
# Lint
# ============================================================================

# Kit cells instantiated in the RTL (the clock gate) take the kit's models.
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT_FLAGS      := --lint-only --timing --timescale 1ns/1ps -Wno-MULTITOP -Wno-SPECIFYIGN -v $(KIT_CELL_MODELS)

lint: build/tile/lint/elaborated build/array/lint/elaborated
	python3 scripts/design_files.py designs/tile.json --check rtl/common rtl/tile
	python3 scripts/design_files.py designs/array.json --check rtl/common rtl/tile rtl/array
	$(VERILATOR) $(LINT_FLAGS) --top-module nbldpc_tile \
	    $$(python3 scripts/design_files.py designs/tile.json) \
	    $$(python3 scripts/design_files.py designs/tile.json --what models)
	$(VERILATOR) $(LINT_FLAGS) --top-module nbldpc_array \
	    $$(python3 scripts/design_files.py designs/array.json) \
	    $$(python3 scripts/design_files.py designs/array.json --what models)

# ============================================================================
# Synthesis
# ============================================================================

tile-synth: build/tile/synth/nbldpc_tile.v

array-synth: build/array/synth/nbldpc_array.v

# ============================================================================
# Simulation
# ============================================================================

sim: tile-sim array-sim

tile-sim: build/tile/sim/pass

array-sim: build/array/sim/pass

# ============================================================================
# Equivalence of the placed tile to its RTL
# ============================================================================

tile-eq: tile-synth tile-place
	$(MAKE) $(TILE_EQ_DIR)/pass

# ============================================================================
# Sign-off checks
# ============================================================================

bench: tile-bench array-bench

tile-bench:
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out build/signoff/tile.bench

array-bench:
	$(SIGNOFF) run signoff/array.toml -j $(SIGNOFF_CORES) --only $(BENCH_CHECKS) --out build/signoff/array.bench

early: tile-early array-early

tile-early: tile-place
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_CORES) --early $(TILE_PLACED_DEF) --out build/signoff/tile.early

array-early: array-synth
	$(SIGNOFF) run signoff/array.toml -j $(SIGNOFF_CORES) --early build/array/synth/nbldpc_array.v --out build/signoff/array.early

# The 1.0 GHz grade's constraints and taps on its synthesized netlists
grade-early: grade-tile-early grade-array-early

grade-tile-early: $(GRADE_TILE_NETLIST)
	$(SIGNOFF) run signoff/tile_1ghz.toml -j $(SIGNOFF_CORES) --early $(GRADE_TILE_NETLIST) --out build/signoff/tile_1ghz.early

grade-array-early: $(GRADE_ARRAY_NETLIST)
	$(SIGNOFF) run signoff/array_1ghz.toml -j $(SIGNOFF_CORES) --early $(GRADE_ARRAY_NETLIST) --out build/signoff/array_1ghz.early

# ============================================================================
# Own checks of the kit update and Vt targets
# ============================================================================

CHECKED_NETLISTS = build/tile/synth/nbldpc_tile.v build/array/synth/nbldpc_array.v \
	$(wildcard $(TILE_EQ_DIR)/in/placed.v $(GRADE_TILE_NETLIST) $(GRADE_ARRAY_NETLIST))

check-banned: tile-synth array-synth
	python3 scripts/check_banned.py --list flow/banned_cells.txt $(CHECKED_NETLISTS)

slvt-share: tile-synth array-synth
	python3 scripts/slvt_share.py --limit 35 $(CHECKED_NETLISTS)

# ============================================================================
# CI
# ============================================================================

# The bench, the tile's flow, the array's checks and the 1.0 GHz grade's
# early checks run side by side, each stopping at its first failure, within
# the 15 cores of the machine.
ci:
	$(MAKE) unit
	$(MAKE) lint
	$(MAKE) reset-reach
	$(MAKE) -j 5 --output-sync=target tile-bench array-bench ci-tile ci-array ci-grade
	$(MAKE) check-banned

ci-bench:
	$(MAKE) tile-bench
	$(MAKE) array-bench

ci-tile:
	$(MAKE) tile-synth
	$(MAKE) tile-place
	$(MAKE) check-floorplan
	$(MAKE) tile-eq
	$(MAKE) tile-early

ci-array:
	$(MAKE) array-synth
	$(MAKE) array-early

ci-grade:
	$(MAKE) kit-update
	$(MAKE) $(GRADE_TILE_NETLIST) $(GRADE_ARRAY_NETLIST)
	$(MAKE) grade-early
