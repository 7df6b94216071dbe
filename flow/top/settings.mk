TOP_DIR ?= build/dts_top
TOP_RTL := rtl/dts_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
TOP_SDC ?= constraints/dts_top_func.sdc

# tile views from the tile flow
TOP_TILE_LEF ?= $(TILE_DIR)/dts_tile.lef
TOP_TILE_LIB_SLOW ?= $(TILE_DIR)/dts_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TILE_DIR)/dts_tile_fast.lib
TOP_TILE_LIBS := $(wildcard $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST))

TOP_COMMON := DESIGN=dts_top LEVEL_DIR=$(TOP_DIR) VT_LIST="$(VT_LIST)" \
  SDC_FILE=$(TOP_SDC) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENT=0.25 \
  TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST)

# synthesis
TOP_SYNTH := RTL_FILES="$(TOP_RTL)" SYNTH_VT="LVT SLVT" CLOCK_PERIOD=924 SYNTH_KEEP_COST=1 \
  SYNTH_BLACKBOXES=dts_tile SYNTH_PARAMS= SLVT_LIMIT=32

# floorplan
TOP_FLOORPLAN := TILE_LEF=$(TOP_TILE_LEF) TOP_CHANNEL=12 TOP_EDGE=6 TOP_HALO=1.08 \
  TOP_CORE_MARGIN=1.08 TOP_BAND_UTILIZATION=0.58 TAP_DISTANCE=25

# power grid
TOP_PDN := TOP_HALO=1.08 TOP_M5_PITCH=10.8 TOP_M6_WIDTH=0.288 TOP_M6_PITCH=10.8 \
  TOP_M7_WIDTH=0.288 TOP_M7_PITCH=10.8 TOP_M8_WIDTH=1.6 TOP_M9_WIDTH=1.6 TOP_MESH_PITCH=21.6

# placement
# The SDC cuts the scan inputs in the functional mode and bounds the two
# asynchronous resets with set_max_delay, so endpoints fed only from them are
# untimed on purpose.
TOP_PLACE := EXCEPTED_INPUTS="scan_in* rst_n presetn" PLACE_DENSITY=0.75 TOP_MAX_DISPLACEMENT="80 60" TOP_SCAN_FIRST=288 TOP_SCAN_CHAINS=40 SCAN_MAX_LENGTH=400
