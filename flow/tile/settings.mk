TILE_DIR ?= build/dts_tile
TILE_RTL := rtl/dts_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv))
TILE_SDC ?= constraints/dts_tile_func.sdc

# Parameter overrides such as STUB_DEPTH=10, for trial synthesis only.
TILE_PARAMS ?=

# M1 holds the cell pins and rails, so signal routing starts at M2.
TILE_COMMON := DESIGN=dts_tile LEVEL_DIR=$(TILE_DIR) VT_LIST="$(VT_LIST)" \
  SDC_FILE=$(TILE_SDC) SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 LAYER_ADJUSTMENT=0.25

# synthesis
TILE_SYNTH := RTL_FILES="$(TILE_RTL)" SYNTH_VT="LVT SLVT" CLOCK_PERIOD=924 SYNTH_KEEP_COST=1000 \
  SYNTH_PARAMS="$(TILE_PARAMS)" SLVT_LIMIT=32

# floorplan
TILE_FLOORPLAN := UTILIZATION=0.58 CORE_MARGIN=1.08 TAP_DISTANCE=25 \
  PIN_LAYER=M5 PIN_DEPTH=0.5

# power grid
TILE_PDN := STRAP_PITCH=10.8 STRAP_OFFSET=2.7

# placement
TILE_PLACE := PLACE_DENSITY=0.68 SCAN_MAX_LENGTH=400 \
  PLACE_GUIDES="u_seed_pipeline* 0.5 1"
