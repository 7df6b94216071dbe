SHELL := /bin/bash
.DEFAULT_GOAL := tile-place

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
VT_LIST := LVT RVT SLVT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit

export FLOW_HOME THREADS KIT_DIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

STAGE := python3 flow/common/stage.py
YOSYS := yosys -c
OPENROAD := openroad -no_splash -exit

include flow/tile/settings.mk
-include flow/top/settings.mk

# kit copies
KIT_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123
KIT_LIBS := $(foreach vt,$(VT_LIST),$(foreach corner,SS TT FF,$(foreach group,$(KIT_GROUPS), \
  $(KIT_DIR)/lib/asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(group)).lib)))

.PHONY: kit
kit: $(KIT_LIBS)

$(KIT_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.part && mv $@.part $@

$(KIT_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# tile stages
COMMON_TCL := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl

.PHONY: tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-clean

tile-synth: kit
	$(STAGE) $(TILE_DIR) 1_synth --outputs 1_synth.v \
	  --inputs $(TILE_RTL) flow/common/synth.tcl flow/common/kit.tcl flow/common/cell_report.py \
	  --set $(TILE_COMMON) $(TILE_SYNTH) \
	  -- $(YOSYS) flow/common/synth.tcl

tile-floorplan: tile-synth
	$(STAGE) $(TILE_DIR) 2_floorplan --outputs 2_floorplan.odb \
	  --inputs $(TILE_DIR)/1_synth.v $(TILE_SDC) flow/tile/floorplan.tcl $(COMMON_TCL) flow/common/scan.tcl \
	  --set $(TILE_COMMON) $(TILE_FLOORPLAN) \
	  -- $(OPENROAD) flow/tile/floorplan.tcl

tile-pdn: tile-floorplan
	$(STAGE) $(TILE_DIR) 3_pdn --outputs 3_pdn.odb \
	  --inputs $(TILE_DIR)/2_floorplan.odb flow/tile/pdn.tcl $(COMMON_TCL) \
	  --set $(TILE_COMMON) $(TILE_PDN) \
	  -- $(OPENROAD) flow/tile/pdn.tcl

tile-gpl: tile-pdn
	$(STAGE) $(TILE_DIR) 4_1_global_place --outputs 4_1_global_place.odb \
	  --inputs $(TILE_DIR)/3_pdn.odb $(TILE_SDC) flow/tile/global_place.tcl $(COMMON_TCL) flow/common/scan.tcl \
	  --set $(TILE_COMMON) $(TILE_PLACE) \
	  -- $(OPENROAD) flow/tile/global_place.tcl

tile-place: tile-gpl
	$(STAGE) $(TILE_DIR) 4_place --outputs 4_place.odb \
	  --inputs $(TILE_DIR)/4_1_global_place.odb $(TILE_SDC) flow/tile/place.tcl $(COMMON_TCL) \
	  --set $(TILE_COMMON) $(TILE_PLACE) \
	  -- $(OPENROAD) flow/tile/place.tcl

# clock tree, routing and finish
.PHONY: tile-cts tile-grt tile-route tile-route-repair tile-final

tile-cts: tile-place
	$(STAGE) $(TILE_DIR) 5_cts --outputs 5_cts.odb \
	  --inputs $(TILE_DIR)/4_place.odb $(TILE_SDC) flow/tile/cts.tcl $(COMMON_TCL) \
	  --set $(TILE_COMMON) $(TILE_CTS) \
	  -- $(OPENROAD) flow/tile/cts.tcl

tile-grt: tile-cts
	$(STAGE) $(TILE_DIR) 6_1_global_route --outputs 6_1_global_route.odb \
	  --inputs $(TILE_DIR)/5_cts.odb $(TILE_SDC) flow/tile/global_route.tcl $(COMMON_TCL) \
	  --set $(TILE_COMMON) $(TILE_ROUTE) \
	  -- $(OPENROAD) flow/tile/global_route.tcl

tile-route: tile-grt
	$(STAGE) $(TILE_DIR) 6_route --outputs 6_route.odb 6_route.spef \
	  --inputs $(TILE_DIR)/6_1_global_route.odb $(TILE_SDC) flow/tile/route.tcl $(COMMON_TCL) \
	  --set $(TILE_COMMON) $(TILE_ROUTE) \
	  -- $(OPENROAD) flow/tile/route.tcl

# electrical repair of the routed tile, with a new route of the nets that it
# changes (flow/tile/route_repair.tcl)
tile-route-repair: tile-route
	$(STAGE) $(TILE_DIR) 6_2_repair --outputs 6_2_repair.odb 6_2_repair.spef \
	  --inputs $(TILE_DIR)/6_route.odb $(TILE_DIR)/6_route.spef $(TILE_SDC) flow/tile/route_repair.tcl flow/top/route_common.tcl flow/top/scan_case.tcl flow/top/restart.sh $(COMMON_TCL) \
	  --set $(TILE_COMMON) $(TILE_ROUTE) $(TILE_ROUTE_REPAIR) \
	  -- bash flow/top/restart.sh $(OPENROAD) flow/tile/route_repair.tcl

tile-final: tile-route-repair
	$(STAGE) $(TILE_DIR) 6_final --outputs 6_final.odb 6_final.def 6_final.v 6_final.spef \
	  --inputs $(TILE_DIR)/6_2_repair.odb $(TILE_SDC) flow/tile/finish.tcl $(COMMON_TCL) \
	  --set $(TILE_COMMON) $(TILE_FINISH) \
	  -- $(OPENROAD) flow/tile/finish.tcl
	$(STAGE) $(TILE_DIR) 6_gds --outputs 6_final.gds \
	  --inputs $(TILE_DIR)/6_final.def flow/common/gds.py $(TILE_GDS_LEFS) $(TILE_GDS_LIBS) \
	  -- $(PYTHON_EXE) flow/common/gds.py --def $(TILE_DIR)/6_final.def --top dts_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TILE_GDS_LEFS) --gds $(TILE_GDS_LIBS) \
	  --out $(TILE_DIR)/6_final.gds

# views
tile_view_after_4_place := tile-place
tile_view_after_5_cts := tile-cts
tile_view_after_6_final := tile-final
TILE_VIEW_ODB := $(TILE_DIR)/$(TILE_VIEW_SOURCE).odb
TILE_VIEW_GDS := $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(TILE_DIR)/6_final.gds)

.PHONY: tile-views

tile-views: $(tile_view_after_$(TILE_VIEW_SOURCE))
	$(STAGE) $(TILE_DIR) views_slow --outputs dts_tile_slow.lib dts_tile.lef \
	  --inputs $(TILE_VIEW_ODB) $(wildcard $(TILE_DIR)/$(TILE_VIEW_SOURCE).spef) $(TILE_SDC) flow/tile/views.tcl $(COMMON_TCL) \
	  $(wildcard $(TILE_DIR)/$(TILE_VIEW_SOURCE).v) flow/tile/view_arcs.py checks/model_compare.py checks/model_compare.tcl \
	  --set $(TILE_COMMON) VIEW_SOURCE=$(TILE_VIEW_ODB) VIEW_CORNER=slow VIEW_CLOCK_SLEWS="$(MODEL_CLOCK_SLEWS_slow)" \
	  VIEW_INPUT_SLEWS="$(TILE_VIEW_INPUT_SLEWS_slow)" VIEW_INPUT_MAX_TRANSITION=$(TILE_VIEW_INPUT_MAX_TRANSITION) \
	  -- $(OPENROAD) flow/tile/views.tcl
	$(STAGE) $(TILE_DIR) views_typical --outputs dts_tile_typical.lib \
	  --inputs $(TILE_VIEW_ODB) $(wildcard $(TILE_DIR)/$(TILE_VIEW_SOURCE).spef) $(TILE_SDC) flow/tile/views.tcl $(COMMON_TCL) \
	  --set $(TILE_COMMON) VIEW_SOURCE=$(TILE_VIEW_ODB) VIEW_CORNER=typical \
	  -- $(OPENROAD) flow/tile/views.tcl
	$(STAGE) $(TILE_DIR) views_fast --outputs dts_tile_fast.lib \
	  --inputs $(TILE_VIEW_ODB) $(wildcard $(TILE_DIR)/$(TILE_VIEW_SOURCE).spef) $(TILE_SDC) flow/tile/views.tcl $(COMMON_TCL) \
	  $(wildcard $(TILE_DIR)/$(TILE_VIEW_SOURCE).v) flow/tile/view_arcs.py checks/model_compare.py checks/model_compare.tcl \
	  --set $(TILE_COMMON) VIEW_SOURCE=$(TILE_VIEW_ODB) VIEW_CORNER=fast VIEW_CLOCK_SLEWS="$(MODEL_CLOCK_SLEWS_fast)" \
	  VIEW_INPUT_SLEWS="$(TILE_VIEW_INPUT_SLEWS_fast)" VIEW_INPUT_MAX_TRANSITION=$(TILE_VIEW_INPUT_MAX_TRANSITION) \
	  -- $(OPENROAD) flow/tile/views.tcl
	$(STAGE) $(TILE_DIR) abstract --outputs dts_tile_cover.lef \
	  --inputs $(TILE_DIR)/dts_tile.lef $(TILE_VIEW_GDS) flow/tile/abstract.py \
	  -- $(PYTHON_EXE) flow/tile/abstract.py $(TILE_DIR)/dts_tile.lef $(TILE_DIR)/dts_tile_cover.lef \
	  $(TILE_ABSTRACT) $(if $(TILE_VIEW_GDS),--gds $(TILE_VIEW_GDS))

# single-slew views
# The routed tile's views with each setup and hold check at the SDC driver's
# slew alone, as the views were written before 8810dc3. They serve only as the
# bad input on which make check-models-tile is seen to fail:
#   make check-models-tile MODEL_TILE_LIB_slow=$(TILE_DIR)/single/dts_tile_slow.lib \
#     MODEL_TILE_LIB_fast=$(TILE_DIR)/single/dts_tile_fast.lib
TILE_SINGLE_DIR := $(TILE_DIR)/single
TILE_SINGLE_COMMON := $(filter-out LEVEL_DIR=%,$(TILE_COMMON)) LEVEL_DIR=$(TILE_SINGLE_DIR)

.PHONY: tile-views-single

tile-views-single: tile-final
	@mkdir -p $(TILE_SINGLE_DIR)/reports
	$(foreach corner,slow fast,$(STAGE) $(TILE_SINGLE_DIR) views_$(corner) --outputs dts_tile_$(corner).lib \
	  --inputs $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(TILE_DIR)/6_final.v $(TILE_SDC) flow/tile/views.tcl flow/tile/view_arcs.py \
	  --set $(TILE_SINGLE_COMMON) VIEW_SOURCE=$(TILE_DIR)/6_final.odb VIEW_CORNER=$(corner) \
	  VIEW_CLOCK_SLEWS="$(MODEL_CLOCK_SLEWS_$(corner))" VIEW_INPUT_SLEWS= \
	  -- $(OPENROAD) flow/tile/views.tcl &&) true

# early views
# The top is placed and its tree built on views of the tile's tree stage, with
# parasitics estimated from placement, so that it need not wait for the tile's
# route, and routed and finished on the routed tile's views. The top's
# abstract of the tree stage must equal the routed one (top-grt checks).
TILE_EARLY_DIR := $(TILE_DIR)/early
TILE_EARLY_COMMON := $(filter-out LEVEL_DIR=%,$(TILE_COMMON)) LEVEL_DIR=$(TILE_EARLY_DIR)

.PHONY: tile-early-views

tile-early-views: tile-cts
	$(STAGE) $(TILE_EARLY_DIR) early_source --outputs 5_cts.odb 5_cts.v 5_cts.spef \
	  --inputs $(TILE_DIR)/5_cts.odb $(TILE_SDC) flow/tile/early.tcl $(COMMON_TCL) \
	  --set $(TILE_EARLY_COMMON) EARLY_SOURCE=$(TILE_DIR)/5_cts.odb \
	  -- $(OPENROAD) flow/tile/early.tcl
	$(STAGE) $(TILE_EARLY_DIR) views_slow --outputs dts_tile_slow.lib dts_tile.lef \
	  --inputs $(TILE_EARLY_DIR)/5_cts.odb $(TILE_EARLY_DIR)/5_cts.spef $(TILE_EARLY_DIR)/5_cts.v $(TILE_SDC) \
	  flow/tile/views.tcl $(COMMON_TCL) flow/tile/view_arcs.py checks/model_compare.py checks/model_compare.tcl \
	  --set $(TILE_EARLY_COMMON) VIEW_SOURCE=$(TILE_EARLY_DIR)/5_cts.odb VIEW_CORNER=slow VIEW_CLOCK_SLEWS="$(MODEL_CLOCK_SLEWS_slow)" \
	  -- $(OPENROAD) flow/tile/views.tcl
	$(STAGE) $(TILE_EARLY_DIR) views_fast --outputs dts_tile_fast.lib \
	  --inputs $(TILE_EARLY_DIR)/5_cts.odb $(TILE_EARLY_DIR)/5_cts.spef $(TILE_EARLY_DIR)/5_cts.v $(TILE_SDC) \
	  flow/tile/views.tcl $(COMMON_TCL) flow/tile/view_arcs.py checks/model_compare.py checks/model_compare.tcl \
	  --set $(TILE_EARLY_COMMON) VIEW_SOURCE=$(TILE_EARLY_DIR)/5_cts.odb VIEW_CORNER=fast VIEW_CLOCK_SLEWS="$(MODEL_CLOCK_SLEWS_fast)" \
	  -- $(OPENROAD) flow/tile/views.tcl
	$(STAGE) $(TILE_EARLY_DIR) abstract --outputs dts_tile_cover.lef \
	  --inputs $(TILE_EARLY_DIR)/dts_tile.lef flow/tile/abstract.py \
	  -- $(PYTHON_EXE) flow/tile/abstract.py $(TILE_EARLY_DIR)/dts_tile.lef $(TILE_EARLY_DIR)/dts_tile_cover.lef \
	  $(TILE_ABSTRACT)

tile-clean:
	rm -rf $(TILE_DIR)

# top stages
-include flow/top/top.mk

# hand-off views
include flow/handoff/handoff.mk

# continuous integration
# Each signoff run gets its own output folder, because a run empties it first.
SIGNOFF_JOBS ?= 5
CI_DIR := build/ci

.PHONY: ci test model-test function-tile function-top early-tile early-top ci-floorplan

test: ci

# .ci/run calls this with -j3, so the two function runs and the flow go
# side by side at about 14 threads in all.
ci: model-test function-tile function-top early-tile early-top ci-floorplan check-reset check-latency

model-test:
	python3 -m pytest model -q -p no:cacheprovider

function-tile:
	signoff run signoff/dts_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/dts_tile_function

function-top:
	signoff run signoff/dts_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/dts_top_function

early-tile: tile-gpl
	signoff run signoff/dts_tile.toml --early $(TILE_DIR)/4_1_global_place.odb --out $(CI_DIR)/dts_tile_early

early-top: top-synth
	signoff run signoff/dts_top.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/dts_top_early

# The top floorplan needs the tile's abstract, taken from its placement here
# instead of its tree stage.
CI_EARLY := TILE_VIEW_SOURCE=4_place TOP_EARLY_TARGET=tile-views TOP_EARLY_LEF=$(TILE_DIR)/dts_tile_cover.lef \
  TOP_EARLY_LIB_SLOW=$(TILE_DIR)/dts_tile_slow.lib TOP_EARLY_LIB_FAST=$(TILE_DIR)/dts_tile_fast.lib

ci-floorplan: tile-gpl
	$(MAKE) check-floorplan-tile
	$(MAKE) TILE_VIEW_SOURCE=4_place tile-views
	$(MAKE) $(CI_EARLY) top-floorplan
	$(MAKE) $(CI_EARLY) check-floorplan-top

# full sign-off
# Rebuilds both levels to GDS and runs the sign-off command and the project's
# checks in order. A failed step does not stop the ones after it.
.PHONY: signoff

signoff:
	+MAKE="$(MAKE)" bash checks/signoff.sh $(SIGNOFF_STEPS)

# Both levels to their final databases. With two jobs the top's stages up to
# its detailed route, which run on the tile's early views, go beside the
# tile's route; each stage keeps its own pinned thread count.
.PHONY: layouts

layouts:
	$(MAKE) -j2 tile-views top-final

include checks/checks.mk
