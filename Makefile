FLOW_HOME ?= /opt/orfs/flow

# Make dates the flow's stages, and a fresh checkout dates every file anew. Files whose
# content the build folder has seen get back the date they had then, so only a changed file is newer
# than the results made before it changed.
ifneq ($(shell python3 scripts/input_dates.py build/input_dates.json),ok)
$(error scripts/input_dates.py could not date the checkout's files)
endif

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
TOP_RESULTS = build/flow/akepa/results/asap7/akepa/base
# parallel checks of a sign-off run; the checks' results do not depend on it
SIGNOFF_JOBS ?= 4

.PHONY: all
all: place-tile place-top

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile final-tile timing-tile check-tile
.PHONY: abstract-tile
.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top timing-top check-top

# Flow's own rules date each stage by the results before it and a few named scripts. A stage also
# runs again where its result is older than the level's settings or a script that it reads.
redo_after = @for input in $(3); do \
  if [ ! -e $$input ]; then echo "$$input is missing"; exit 1; fi; \
  if [ -e $(1)/$(2) ] && [ $$input -nt $(1)/$(2) ]; then echo "$(2) is older than $$input"; rm $(1)/$(2); break; fi; done
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/scan_util.tcl flow/connect_supplies.tcl
TOP_CLOCK_SCRIPTS = flow/pre_cts.tcl flow/akepa/clock_tree.tcl \
  flow/akepa/pre_tree_moves.tcl flow/akepa/clock_balance.tcl flow/akepa/gate_balance.tcl \
  flow/akepa/port_balance.tcl
TOP_GRT_SCRIPTS = flow/akepa/grt_layers.tcl flow/akepa/grt_adjust.tcl flow/akepa/long_wires.tcl \
  flow/akepa/grt_repair.tcl flow/akepa/hold_cells.tcl

# tile
synth-tile:
	$(call redo_after,$(TILE_RESULTS),1_1_yosys_canonicalize.rtlil,flow/akepa_tile/config.mk flow/synth.tcl)
	TMPDIR=/tmp $(TILE) synth

floorplan-tile: synth-tile
	$(call redo_after,$(TILE_RESULTS),2_1_floorplan.odb,flow/scan_swap.tcl flow/scan_util.tcl flow/pin_tracks.tcl)
	$(TILE) floorplan

place-tile: floorplan-tile
	$(call redo_after,$(TILE_RESULTS),3_1_place_gp_skip_io.odb,flow/akepa_tile/blockages.tcl \
	  flow/akepa_tile/drop_blockages.tcl $(PLACE_SCRIPTS))
	$(TILE) place

timing-tile: place-tile
	$(TILE) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place

cts-tile: place-tile
	$(call redo_after,$(TILE_RESULTS),4_1_cts.odb,flow/pre_cts.tcl flow/post_cts.tcl flow/akepa_tile.flow.sdc)
	$(TILE) cts

route-tile: cts-tile
	$(TILE) route

# The ECO steps that follow the detailed route rewrite the routed database, its extraction and the
# swap list in place. Each step is run by scripts/step.py, which keeps it where it has run with the
# same command since the step before it and its scripts changed; the first step reads the route's
# own database. A step that runs again leaves the final stage older than its marker, so that runs too.
eco_state = $(foreach file,5_route.odb 5_6_eco.odb 5_route_extracted.spef 5_eco_swaps.tcl,--state $(1)/$(file))
eco_step = scripts/step.py $(2)/$(3).done \
  $(if $(4),--after $(2)/$(4).done,--base $(1)/5_route.odb=$(1)/5_3_fillcell.odb --input $(1)/5_3_fillcell.odb) \
  $(call eco_state,$(1)) $(addprefix --input ,$(5)) --
final_after = if [ $(2)/$(3).done -nt $(1)/6_1_fill.odb ]; then rm -f $(1)/6_1_fill.odb; fi
TILE_STEP = $(call eco_step,$(TILE_RESULTS),$(TILE_LOGS),$(1),$(2),flow/akepa_tile/config.mk $(3))

# the timing ECO reworks the routed database in place, and leaves it alone when it meets
eco-tile: route-tile
	$(call TILE_STEP,5_4_eco,,flow/eco_timing.tcl flow/eco_load.tcl flow/akepa_tile.flow.sdc) \
	  $(TILE) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call TILE_STEP,5_5_eco_apply,5_4_eco,flow/eco_apply.tcl) \
	  $(TILE) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply

final-tile: eco-tile
	$(call final_after,$(TILE_RESULTS),$(TILE_LOGS),5_5_eco_apply)
	$(TILE) finish

check-tile: place-tile
	openroad -python -exit scripts/check_floorplan.py flow/akepa_tile/config.mk \
	  $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/1_synth.odb

# The top reads the tile's views, one corner a session to keep them apart: from the routed tile
# for the sign-off, and from the placed tile where the tile is only placed (continuous integration).
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_RUN = $(TILE) run RUN_SCRIPT=flow/tile_views.tcl VIEW_SOURCE=$(TILE_VIEW_SOURCE)

TILE_LOGS = build/flow/akepa_tile/logs/asap7/akepa_tile/base
TILE_VIEW_STEP = scripts/step.py $(TILE_LOGS)/7_views_$(1).done \
  --input $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb --input flow/tile_views.tcl \
  --input flow/akepa_tile.func.sdc --input flow/akepa_tile/config.mk --

abstract-tile: $(if $(filter 3_place,$(TILE_VIEW_SOURCE)),place-tile,final-tile)
	$(call TILE_VIEW_STEP,slow) $(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow VIEW_CORNER=slow
	$(call TILE_VIEW_STEP,fast) $(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast VIEW_CORNER=fast
	$(call TILE_VIEW_STEP,typ) $(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_typ CORNERS= CORNER=TC VIEW_CORNER=typ

# top
synth-top: abstract-tile
	$(call redo_after,$(TOP_RESULTS),1_1_yosys_canonicalize.rtlil,flow/akepa/config.mk flow/synth.tcl)
	TMPDIR=/tmp $(TOP) synth

floorplan-top: synth-top
	$(call redo_after,$(TOP_RESULTS),2_1_floorplan.odb,flow/scan_swap.tcl flow/scan_util.tcl \
	  flow/pin_tracks.tcl flow/akepa/layout.tcl)
	$(TOP) floorplan

place-top: floorplan-top
	$(call redo_after,$(TOP_RESULTS),3_1_place_gp_skip_io.odb,$(PLACE_SCRIPTS))
	$(TOP) place

timing-top: place-top
	$(TOP) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place

cts-top: place-top
	$(call redo_after,$(TOP_RESULTS),4_1_cts.odb,$(TOP_CLOCK_SCRIPTS) flow/akepa.flow.sdc)
	$(TOP) cts

route-top: cts-top
	$(call redo_after,$(TOP_RESULTS),5_1_grt.odb,$(TOP_GRT_SCRIPTS))
	$(TOP) grt
	$(TOP_ROUTE) route

# One round of the electrical repair on the routed top, by the stage numbers of its extraction and
# repair, its route, its timing ECO and the ECO's application, after the step named last.
TOP_STEP = $(call eco_step,$(TOP_RESULTS),$(TOP_LOGS),$(1),$(2),flow/akepa/config.mk flow/akepa/eco.mk $(3))
TOP_REPAIR_INPUTS = flow/akepa.flow.sdc flow/eco_load.tcl flow/akepa/eco_nets.tcl flow/akepa/grt_adjust.tcl \
  flow/akepa/hold_cells.tcl
TOP_TIMING_INPUTS = flow/eco_timing.tcl flow/eco_load.tcl flow/akepa.flow.sdc
TOP_ROUTE_INPUTS = flow/eco_droute.tcl flow/eco_route.sh

define ELECTRICAL_ROUND
	$(call TOP_STEP,$(1)_eco_extract,$(5),flow/eco_extract.tcl) \
	  $(TOP) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)_eco_extract
	$(call TOP_STEP,$(1)_eco_electrical,$(1)_eco_extract,flow/akepa/eco_electrical.tcl flow/akepa/split_nets.tcl $(TOP_REPAIR_INPUTS)) \
	  $(TOP) run RUN_SCRIPT=flow/akepa/eco_electrical.tcl RUN_LOG_NAME_STEM=$(1)_eco_electrical
	$(call TOP_STEP,$(2)_eco_route,$(1)_eco_electrical,$(TOP_ROUTE_INPUTS)) \
	  flow/eco_route.sh $(TOP_LOGS)/$(2)_eco_route.log \
	  $(TOP_ROUTE) run RUN_SCRIPT=flow/eco_droute.tcl RUN_LOG_NAME_STEM=$(2)_eco_route
	$(call TOP_STEP,$(3)_eco,$(2)_eco_route,$(TOP_TIMING_INPUTS)) \
	  $(TOP) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=$(3)_eco
	$(call TOP_STEP,$(4)_eco_apply,$(3)_eco,flow/eco_apply.tcl) \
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
	$(call TOP_STEP,5_6_eco_extract,,flow/eco_extract.tcl) \
	  $(TOP) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract
	$(call TOP_STEP,5_6_eco_repair,5_6_eco_extract,flow/akepa/eco_repair.tcl $(TOP_REPAIR_INPUTS)) \
	  $(TOP) run RUN_SCRIPT=flow/akepa/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair
	$(call TOP_STEP,5_7_eco_route,5_6_eco_repair,$(TOP_ROUTE_INPUTS)) \
	  flow/eco_route.sh $(TOP_LOGS)/5_7_eco_route.log \
	  $(TOP_ROUTE) run RUN_SCRIPT=flow/eco_droute.tcl RUN_LOG_NAME_STEM=5_7_eco_route
	$(call TOP_STEP,5_4_eco,5_7_eco_route,$(TOP_TIMING_INPUTS)) \
	  $(TOP) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call TOP_STEP,5_5_eco_apply,5_4_eco,flow/eco_apply.tcl) \
	  $(TOP) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(call ELECTRICAL_ROUND,5_8,5_9,5_10,5_11,5_5_eco_apply)
	$(call ELECTRICAL_ROUND,5_12,5_13,5_14,5_15,5_11_eco_apply)
	$(call TOP_STEP,5_16_eco,5_15_eco_apply,$(TOP_TIMING_INPUTS)) \
	  $(TOP) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_16_eco
	$(call TOP_STEP,5_17_eco_apply,5_16_eco,flow/eco_apply.tcl) \
	  $(TOP) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_17_eco_apply

final-top: eco-top
	$(call final_after,$(TOP_RESULTS),$(TOP_LOGS),5_17_eco_apply)
	$(call redo_after,$(TOP_RESULTS),6_1_fill.odb,flow/akepa/final_rc.tcl)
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
