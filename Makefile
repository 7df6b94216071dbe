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
KIT_LIBS := $(foreach vt,$(VT_LIST),$(foreach corner,SS FF,$(foreach group,$(KIT_GROUPS), \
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

tile-clean:
	rm -rf $(TILE_DIR)

# top stages
-include flow/top/top.mk

# continuous integration
# Each signoff run gets its own output folder, because a run empties it first.
SIGNOFF_JOBS ?= 5
CI_DIR := build/ci

.PHONY: ci test model-test function-tile function-top early-tile early-top

test: ci

ci: model-test function-tile function-top early-tile early-top

model-test:
	python3 -m pytest model -q -p no:cacheprovider

function-tile:
	signoff run signoff/dts_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/dts_tile_function

function-top:
	signoff run signoff/dts_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/dts_top_function

early-tile: tile-gpl
	signoff run signoff/dts_tile.toml --early $(TILE_DIR)/4_1_global_place.odb --out $(CI_DIR)/dts_tile_early

early-top: top-synth
	signoff run signoff/dts_top.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/dts_top_early
