FLOW_HOME ?= /opt/orfs/flow

# DONT_USE_CELLS must come from the command line, since the platform assigns it outright
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

TILE = $(ORFS) DESIGN_CONFIG=flow/akepa_tile/config.mk WORK_HOME=build/flow/akepa_tile
TILE_RESULTS = build/flow/akepa_tile/results/asap7/akepa_tile/base
TOP = $(ORFS) DESIGN_CONFIG=flow/akepa/config.mk WORK_HOME=build/flow/akepa
# The top's detailed routes (the full route and the two ECO routes) run at a thread count of their
# own, pinned like the rest, since they take most of the top's time; a route repeats exactly only
# at the same count.
ROUTE_CORES = 14
TOP_ROUTE = $(TOP) NUM_CORES=$(ROUTE_CORES)
TOP_LOGS = build/flow/akepa/logs/asap7/akepa/base
# parallel checks of a sign-off run; the checks' results do not depend on it
SIGNOFF_JOBS ?= 4

.PHONY: all
all: place-tile place-top

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile final-tile timing-tile check-tile
.PHONY: abstract-tile
.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top timing-top check-top

# tile
synth-tile:
	TMPDIR=/tmp $(TILE) synth

floorplan-tile: synth-tile
	$(TILE) floorplan

place-tile: floorplan-tile
	$(TILE) place

timing-tile: place-tile
	$(TILE) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place

cts-tile: place-tile
	$(TILE) cts

route-tile: cts-tile
	$(TILE) route

# the timing ECO reworks the routed database in place, and leaves it alone when it meets
eco-tile: route-tile
	$(TILE) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TILE) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply

final-tile: eco-tile
	$(TILE) finish

check-tile: place-tile
	openroad -python -exit scripts/check_floorplan.py flow/akepa_tile/config.mk \
	  $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/1_synth.odb

# The top reads the tile's views, one corner a session to keep them apart: from the routed tile
# for the sign-off, and from the placed tile where the tile is only placed (continuous integration).
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_RUN = $(TILE) run RUN_SCRIPT=flow/tile_views.tcl VIEW_SOURCE=$(TILE_VIEW_SOURCE)

abstract-tile: $(if $(filter 3_place,$(TILE_VIEW_SOURCE)),place-tile,final-tile)
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow VIEW_CORNER=slow
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast VIEW_CORNER=fast
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_typ CORNERS= CORNER=TC VIEW_CORNER=typ

# top
synth-top: abstract-tile
	TMPDIR=/tmp $(TOP) synth

floorplan-top: synth-top
	$(TOP) floorplan

place-top: floorplan-top
	$(TOP) place

timing-top: place-top
	$(TOP) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place

cts-top: place-top
	$(TOP) cts

route-top: cts-top
	$(TOP) grt
	$(TOP_ROUTE) route

# One round of the electrical repair on the routed top, by the stage numbers of its extraction and
# repair, its route, its timing ECO and the ECO's application.
define ELECTRICAL_ROUND
	$(TOP) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)_eco_extract
	$(TOP) run RUN_SCRIPT=flow/akepa/eco_electrical.tcl RUN_LOG_NAME_STEM=$(1)_eco_electrical
	flow/eco_route.sh $(TOP_LOGS)/$(2)_eco_route.log \
	  $(TOP_ROUTE) run RUN_SCRIPT=flow/eco_droute.tcl RUN_LOG_NAME_STEM=$(2)_eco_route
	$(TOP) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=$(3)_eco
	$(TOP) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=$(4)_eco_apply
endef

# The top's routed repair comes first: clock-pin slew, hold from the tiles, slew, setup and hold
# against the extracted wires, and the detailed route of only the nets that it changed. The
# threshold swaps follow. The electrical repair then reads the cells that the routed repair added
# with their own wires, sizes what is over a slew or capacitance limit, and routes those nets
# again, and the swaps close what that moved. That second round runs once more (5_12 to 5_15) on
# what the first left: it splits wide nets whose wire limits slew or setup, and gives the hold
# misses that sign-off reads deeper than the flow's extraction their cells. A last timing ECO
# (5_16, 5_17) swaps on what that round's own ECO left.
eco-top: route-top
	$(TOP) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract
	$(TOP) run RUN_SCRIPT=flow/akepa/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair
	flow/eco_route.sh $(TOP_LOGS)/5_7_eco_route.log \
	  $(TOP_ROUTE) run RUN_SCRIPT=flow/eco_droute.tcl RUN_LOG_NAME_STEM=5_7_eco_route
	$(TOP) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(call ELECTRICAL_ROUND,5_8,5_9,5_10,5_11)
	$(call ELECTRICAL_ROUND,5_12,5_13,5_14,5_15)
	$(TOP) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_16_eco
	$(TOP) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_17_eco_apply

final-top: eco-top
	$(TOP) finish

check-top: place-top
	openroad -python -exit scripts/check_floorplan.py flow/akepa/config.mk \
	  build/flow/akepa/results/asap7/akepa/base/3_place.odb

# nets that cross the tile row, read from the top's global route
.PHONY: row-crossings
row-crossings:
	openroad -no_init -exit scripts/row_crossings.tcl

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
include scripts/ring_load.mk
include scripts/handoff.mk
include scripts/mutant_tests.mk

# continuous integration places the tile but only synthesizes the top
.PHONY: vt-share-ci
vt-share-ci:
	python3 scripts/vt_share.py $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/3_place.odb \
	  build/flow/akepa/results/asap7/akepa/base/1_2_yosys.v

# continuous integration: function at both levels, the tile placed, constraints at both levels
# The function checks and the flow steps share no files, so they run as two lanes side by side,
# each in order. The scan-data proof clears the self-test folder, so it runs in the flow lane
# ahead of the self-tests.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-function ci-flow TILE_VIEW_SOURCE=3_place

ci-function:
	$(MAKE) --no-print-directory -j1 model-test cases-check units function-tile function-top four-state

ci-flow:
	$(MAKE) --no-print-directory -j1 place-tile check-tile early-tile early-top operand-latency \
	  vt-share-ci scan-data-proof checks-selftest

# Sign-off of both levels from an empty build folder: the tile, its views, the top, the command
# at each level and the project's own checks on the routed netlists. Every check runs, and the
# target fails if any of them fails. Stage times go to build/signoff/stage_times.txt.
.PHONY: signoff signoff-tile signoff-top signoff-checks stage-times
# the hand-off views go first, since sign-off holds the committed pin order equal to the built one
signoff-tile: abstract-tile
	$(MAKE) --no-print-directory handoff-tile
	signoff run signoff/akepa_tile.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory handoff-ir-tile

signoff-top: final-top signoff-tile
	$(MAKE) --no-print-directory handoff-top
	signoff run signoff/akepa.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory handoff-ir-top

signoff-checks: signoff-top
	$(MAKE) --no-print-directory -k flat-timing scan-shift-tile scan-shift-top clock-report \
	  four-state-final operand-latency-top vt-share-final layout-checks-selftest row-crossings \
	  ring-load pin-order-check pin-order-selftest SCAN_SHIFT_STAGE=final \
	  CLOCK_ODB=build/flow/akepa/results/asap7/akepa/base/6_final.odb \
	  CLOCK_SPEF=build/signoff/akepa/parasitics/{kit}.spef \
	  FLAT_RUN="make signoff at commit $$(git rev-parse --short HEAD)"

stage-times:
	mkdir -p build/signoff
	$(TILE) elapsed > build/signoff/stage_times.txt
	$(TOP) elapsed >> build/signoff/stage_times.txt
	python3 scripts/stage_times.py akepa_tile akepa >> build/signoff/stage_times.txt

signoff: signoff-checks stage-times
