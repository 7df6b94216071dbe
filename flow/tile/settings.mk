TILE_DIR ?= build/dts_tile
TILE_RTL := rtl/dts_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv))
TILE_SDC ?= constraints/dts_tile_func.sdc

# Parameter overrides such as STUB_DEPTH=10, for trial synthesis only.
TILE_PARAMS ?=

# M1 holds the cell pins and rails, so signal routing starts at M2. The
# stages run on four threads, the count that built the signed-off tile, and
# the count is in each stage's settings, so that its stamp records it.
TILE_COMMON := DESIGN=dts_tile LEVEL_DIR=$(TILE_DIR) VT_LIST="$(VT_LIST)" \
  SDC_FILE=$(TILE_SDC) SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 LAYER_ADJUSTMENT=0.25 THREADS=4

# synthesis
TILE_SYNTH := RTL_FILES="$(TILE_RTL)" SYNTH_VT="LVT SLVT" CLOCK_PERIOD=924 SYNTH_KEEP_COST=1000 \
  SYNTH_PARAMS="$(TILE_PARAMS)" SLVT_LIMIT=32

# floorplan
TILE_CORE_MARGIN := 1.08
TILE_FLOORPLAN := UTILIZATION=0.58 CORE_MARGIN=$(TILE_CORE_MARGIN) TAP_DISTANCE=25 \
  PIN_LAYER=M5 PIN_DEPTH=0.5

# power grid
TILE_PDN := STRAP_PITCH=10.8 STRAP_OFFSET=2.7

# placement
TILE_PLACE := PLACE_DENSITY=0.68 SCAN_MAX_LENGTH=400 \
  PLACE_GUIDES="u_seed_pipeline* 0.5 1"

# clock tree
# The hold margin covers the 4 to 6 ps by which hold inside the tile reads
# worse in flat timing at the top.
TILE_CTS := CTS_BUFFERS=BUFx12 CTS_ROOT_BUFFER=BUFx16f CTS_DELAY_BUFFER=BUFx2 CTS_GATE_TOLERANCE=6 \
  SETUP_MARGIN=10 HOLD_MARGIN=10

# routing
# Global routing keeps LAYER_ADJUSTMENT on every layer, and the detailed
# router gets eight threads.
# The global route's repair splits nets of over GRT_MAX_FANOUT loads
# (flow/tile/global_route.tcl).
TILE_ROUTE := SETUP_MARGIN=10 HOLD_MARGIN=10 THREADS=8 GRT_MAX_FANOUT=32

# electrical repair after the detailed route (flow/tile/route_repair.tcl), on
# the route's extraction. The margins make it repair every net within a tenth
# of its slew or capacitance limit, since sign-off extracts on its own: on
# T27's final database OpenROAD's extraction listed the same 28 pins over the
# limit as sign-off did.
TILE_ROUTE_REPAIR := REPAIR_SLEW_MARGIN=10 REPAIR_CAP_MARGIN=10 REPAIR_ROUNDS=3

# finish
TILE_FINISH := FILL_CELLS="FILLER FILLERxp5"
PYTHON_EXE ?= python3
TILE_VT_TAGS := $(subst SLVT,SL,$(subst RVT,R,$(subst LVT,L,$(VT_LIST))))
TILE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(TILE_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_GDS_LIBS := $(foreach tag,$(TILE_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# timing views and abstract, also from 4_place or 5_cts for an early start of the top
TILE_VIEW_SOURCE ?= 6_final

# Input slews of the check tables in the final views, besides the slew of the
# SDC's BUFx4. The top's limit is 320 ps at SS, and the last point lies beyond
# it, so that a pin over the limit is read between points. Empty values give
# one check value an input, as the early views have.
TILE_VIEW_INPUT_SLEWS_slow ?= 40 80 160 320 480
TILE_VIEW_INPUT_SLEWS_fast ?= 40 80 160 320

# max_transition of each data input of the final views, the 320 ps that the
# cells' Liberty sets and the sign-off's electrical check applies. Without it
# the top's repair saw no limit at the tile pins: on the routed T26 top (swap
# stages, OpenROAD's extraction) 235 pin edges took over 320 ps, stub_data
# up to 840 ps and scan_in up to 2.16 ns at SS, beyond the tables. The early
# views have none, so the top's stages before its ECO do not see it.
TILE_VIEW_INPUT_MAX_TRANSITION ?= 320

# The top's abstract obstructs M1 to M5 over the core grown by 0.1 um (and
# down to the south edge, where the pins are), so that it does not depend on
# the tile's routing. The routed tile's wires reach 11 nm past the core's east
# edge on M4 (T17), against none at the tree stage.
TILE_ABSTRACT := --core-margin $(TILE_CORE_MARGIN) --allowance 0.1
