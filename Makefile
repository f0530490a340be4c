FLOW_HOME ?= /opt/orfs/flow

# DONT_USE_CELLS must come from the command line, since the platform assigns it outright
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

TILE = $(ORFS) DESIGN_CONFIG=flow/akepa_tile/config.mk WORK_HOME=build/flow/akepa_tile
TOP = $(ORFS) DESIGN_CONFIG=flow/akepa/config.mk WORK_HOME=build/flow/akepa

.PHONY: all
all: place-tile place-top

.PHONY: synth-tile floorplan-tile place-tile timing-tile check-tile abstract-tile
.PHONY: synth-top floorplan-top place-top timing-top check-top

# tile
synth-tile:
	TMPDIR=/tmp $(TILE) synth

floorplan-tile: synth-tile
	$(TILE) floorplan

place-tile: floorplan-tile
	$(TILE) place

timing-tile: place-tile
	$(TILE) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place

check-tile: place-tile
	openroad -python -exit scripts/check_floorplan.py flow/akepa_tile/config.mk \
	  $(TILE_RESULTS)/3_place.odb

# the top starts from the placed tile, one corner a session to keep the views apart
TILE_RESULTS = build/flow/akepa_tile/results/asap7/akepa_tile/base

abstract-tile: place-tile
	$(MAKE) --no-print-directory $(TILE_RESULTS)/akepa_tile_fast.lib

$(TILE_RESULTS)/akepa_tile_fast.lib: $(TILE_RESULTS)/3_place.odb
	$(TILE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(TILE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(TILE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS= CORNER=TC

# top
synth-top: abstract-tile
	TMPDIR=/tmp $(TOP) synth

floorplan-top: synth-top
	$(TOP) floorplan

place-top: floorplan-top
	$(TOP) place

timing-top: place-top
	$(TOP) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place

check-top: place-top
	openroad -python -exit scripts/check_floorplan.py flow/akepa/config.mk \
	  build/flow/akepa/results/asap7/akepa/base/3_place.odb

# reference model and test cases
.PHONY: model-test cases cases-check units
model-test:
	python3 -m unittest discover -s model

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

units:
	python3 tests/unit/run_tile_units.py
	python3 tests/unit/run_east_end.py
	bash tests/unit/run_control.sh

# sign-off, by group
.PHONY: function-tile function-top early-tile early-top
function-tile:
	signoff run signoff/akepa_tile.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/akepa_tile.function

function-top:
	signoff run signoff/akepa.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff/akepa.function

early-tile: place-tile
	signoff run signoff/akepa_tile.toml --early $(TILE_RESULTS)/3_place.odb

early-top: synth-top
	signoff run signoff/akepa.toml --early build/flow/akepa/results/asap7/akepa/base/1_2_yosys.v

include scripts/checks.mk

# continuous integration places the tile but only synthesizes the top
.PHONY: vt-share-ci
vt-share-ci:
	python3 scripts/vt_share.py $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/3_place.odb \
	  build/flow/akepa/results/asap7/akepa/base/1_2_yosys.v

# continuous integration: function at both levels, the tile placed, constraints at both levels
.PHONY: ci
ci: model-test cases-check units function-tile function-top four-state place-tile check-tile \
  early-tile early-top operand-latency vt-share-ci checks-selftest
