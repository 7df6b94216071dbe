TOP_DIR ?= build/dts_top
TOP_RTL := rtl/dts_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
TOP_SDC ?= constraints/dts_top_func.sdc

# tile views and layout from the tile flow
TOP_TILE_LEF ?= $(TILE_DIR)/dts_tile_cover.lef
TOP_TILE_GDS ?= $(TILE_DIR)/6_final.gds
TOP_TILE_LIB_SLOW ?= $(TILE_DIR)/dts_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TILE_DIR)/dts_tile_fast.lib
TOP_TILE_LIBS := $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

# The stages up to the detailed route run on the tile's early views (its tree
# stage, Makefile), beside the tile's route; the ECO and the stages after it
# run on the routed tile's views, and the ECO balances the clock and repairs
# on them.
TOP_EARLY_TARGET ?= tile-early-views
TOP_EARLY_LEF ?= $(TILE_DIR)/early/dts_tile_cover.lef
TOP_EARLY_LIB_SLOW ?= $(TILE_DIR)/early/dts_tile_slow.lib
TOP_EARLY_LIB_FAST ?= $(TILE_DIR)/early/dts_tile_fast.lib
TOP_EARLY_LIBS := $(TOP_EARLY_LIB_SLOW) $(TOP_EARLY_LIB_FAST)
TOP_EARLY := TILE_LIB_SLOW=$(TOP_EARLY_LIB_SLOW) TILE_LIB_FAST=$(TOP_EARLY_LIB_FAST)

# Every stage runs on eight threads, as the stages before routing did in
# T11 and T12, and the routing stages set their own count below. A stage
# repeats exactly only at a fixed count, so the count is part of its
# settings.
TOP_COMMON := DESIGN=dts_top LEVEL_DIR=$(TOP_DIR) VT_LIST="$(VT_LIST)" THREADS=8 \
  SDC_FILE=$(TOP_SDC) SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENT=0.25 \
  TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST)

# synthesis
TOP_SYNTH := RTL_FILES="$(TOP_RTL)" SYNTH_VT="LVT SLVT" CLOCK_PERIOD=924 SYNTH_KEEP_COST=1 \
  SYNTH_BLACKBOXES=dts_tile SYNTH_PARAMS= SLVT_LIMIT=32

# floorplan
# The band is sized at 33% of its synthesized area (42.7 um). At 58% (24.3 um)
# a short global route left 447 overflowing edges where the stub broadcast, the
# hub buses and the seeds of columns 0 and 1 leave the west half. At 42%
# (33.5 um) the router reached no overflow only by running short nets of the
# west half several hundred microns around, which made the worst setup paths
# after repair; at 33% the first global route's setup TNS fell from -308 ns to
# -94 ns.
TOP_FLOORPLAN := TILE_LEF=$(TOP_EARLY_LEF) TOP_CHANNEL=12 TOP_EDGE=6 TOP_HALO=1.08 \
  TOP_CORE_MARGIN=1.08 TOP_BAND_UTILIZATION=0.33 TOP_HUB_WIDTH=43.2 TAP_DISTANCE=25

# power grid
# T12 read a static drop of 3.9% on VDD and 5.5% on VSS, for 2%. The drop
# analysis takes each tile strap's current at the strap's centre, and in the
# middle tile row the nearest M6 strap lay 4.2 um from that point. On the
# floorplan with the tiles at their own power (scratch analysis, 3_pdn), the
# T12 grid read 3.79% on VDD, the M8 and M9 mesh at 10.8 um 2.71%, and the
# same mesh with the M6 straps at the tiles' mid-height 1.31% at an M6 pitch
# of 11.394 um and 1.87% at 10.358 um, the two pitches near 10.8 um that
# divide the tile row pitch (pdn.tcl). Straps of 2.0 um on M8 and M9 changed
# nothing. The analysis takes each tile strap's current at its centre, and
# with the current spread along the straps the two pitches read 0.50% and
# 0.68% on VDD (flow/top/drop). Most of the gap at the centre comes from the
# analysis's own network, which leaves the bottom row's mid-height M6 strap
# unlinked to the V7 arrays at 10.358 um.
TOP_PDN := TOP_HALO=1.08 TOP_M5_PITCH=10.8 TOP_M6_WIDTH=0.288 TOP_M6_PITCH=11.394 \
  TOP_M7_WIDTH=0.288 TOP_M7_PITCH=10.8 TOP_M8_WIDTH=1.6 TOP_M9_WIDTH=1.6 TOP_MESH_PITCH=10.8

# placement
# The SDC cuts the scan inputs in the functional mode and bounds the two
# asynchronous resets with set_max_delay, so endpoints fed only from them are
# untimed on purpose.
TOP_EXCEPTED := EXCEPTED_INPUTS="scan_in* rst_n presetn"
TOP_LEGALIZE := TOP_MAX_DISPLACEMENT="80 60"
TOP_SCAN := TOP_SCAN_FIRST=288 TOP_SCAN_CHAINS=56 SCAN_MAX_LENGTH=400
# At 0.75 the global placer packs each column foot to 75 to 80% in 10 um
# bins next to its merge, while the foot region is 44% full, and the clock
# tree and hold buffers then fill those bins to 100%.
TOP_PLACE := $(TOP_EXCEPTED) PLACE_DENSITY=0.55 $(TOP_LEGALIZE) $(TOP_SCAN)

# clock tree
TOP_CTS := $(TOP_EXCEPTED) $(TOP_LEGALIZE) $(TOP_SCAN) CTS_BUFFERS=BUFx12 CTS_ROOT_BUFFER=BUFx16f CTS_DELAY_BUFFER=BUFx2 \
  CTS_WIRE_LAYER=M5 CTS_MAX_WIRE_LENGTH=100 CTS_TOLERANCE=10 CTS_DELAY_STEP=18 CTS_BALANCE_ROUNDS=30 \
  SETUP_MARGIN=10 HOLD_MARGIN=10

# routing
# M6 and M7 carry the long buses over the tiles and the band, with the straps
# already taken out of their resources, so they keep a smaller adjustment than
# the LAYER_ADJUSTMENT of M2 to M5. The detailed router's thread count is
# pinned, since its result repeats only at a fixed count; it runs alone on
# the machine, at 12 of the 15 cores (the tile's, with 53,000 cells, took
# 1 h 40 min on 8).
# The repair stage's hold chains aim at 15 ps of hold slack: from T21's
# repair stage to T21b's route, hold at FF moved from -7.3 to -12.7 ps.
TOP_GRT := $(TOP_EXCEPTED) $(TOP_LEGALIZE) GRT_UPPER_ADJUSTMENT=0.1 SETUP_MARGIN=10 HOLD_MARGIN=15 GRT_STALE_LOWER_ADJUSTMENT=0.8
TOP_ROUTE := $(TOP_EXCEPTED) THREADS=12

# clock balance on the parasitics of a route (clock_balance.tcl)
# Clock leaf nets whose slew at SS exceeds 55 ps are split, since the slew
# at TT, whose limit is 60 ps, was within 3 ps of that at SS on those
# wire-bound nets. The balance counts a BUFx2 of the root chain at 18 ps and a
# BUFx12 ahead of a tile clock pin at 22 ps at SS: on the tree stage's
# placement the chained BUFx2 gave 18.5 ps and a BUFx12 driving a tile clock
# pin 29 to 30 ps, less the load that it takes off the buffer before it.
# The repair stage reads the balance again and repeats it, up to three rounds,
# while a round still changes the tree.
TOP_BALANCE := CTS_BUFFERS=BUFx12 CTS_DELAY_BUFFER=BUFx2 BALANCE_TOLERANCE=10 BALANCE_SLEW=55 \
  BALANCE_SPLIT_DELAY=1 BALANCE_ROOT_STEP=18 BALANCE_TILE_STEP=22 BALANCE_ROUNDS=3
TOP_GRT += $(TOP_BALANCE)

# post-route ECO
# The repair after routing reads the route stage's own extraction, not the
# sign-off one, so it keeps 5 ps of setup margin. Hold keeps 10 ps, because
# the buffers that the clock balance puts ahead of a tile clock pin are timed
# without the wire from the column buffer until they are routed. The swap
# stages run on the route stage's pinned thread count; the full stage, which
# routes the whole top again, on 14 of the machine's 15 cores. The full
# stage's slew and capacitance repair keeps a fifth of room, as the repair
# at the global route does, since the route from its guides that follows
# lengthens nets again: on T26p 181 of the 208 pins over the slew limit in
# sign-off were within the limit on the first route's extraction.
TOP_ECO := $(TOP_EXCEPTED) $(TOP_LEGALIZE) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_ELECTRICAL_MARGIN=20 \
  THREADS=12 $(TOP_BALANCE)
TOP_ECO_2_THREADS := 14

# finish
TOP_FINISH := $(TOP_EXCEPTED) FILL_CELLS="FILLER FILLERxp5"
TOP_GDS_LEFS := $(TILE_GDS_LEFS) $(TOP_TILE_LEF)
