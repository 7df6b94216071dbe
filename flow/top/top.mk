TOP_TCL := flow/top/setup.tcl $(COMMON_TCL)

.PHONY: top-synth top-floorplan top-pdn top-gpl top-place top-congestion top-pins top-clean
.PHONY: top-cts-tree top-cts-balance top-cts top-grt-repair top-grt top-route top-eco top-eco-2-edit top-eco-2 top-eco-3 top-final top-view-swap

top-synth: kit
	$(STAGE) $(TOP_DIR) 1_synth --outputs 1_synth.v \
	  --inputs $(TOP_RTL) flow/top/synth.tcl flow/common/synth.tcl flow/common/kit.tcl flow/common/cell_report.py \
	  --set $(TOP_COMMON) $(TOP_SYNTH) \
	  -- $(YOSYS) flow/top/synth.tcl

top-floorplan: top-synth $(TOP_EARLY_TARGET)
	$(STAGE) $(TOP_DIR) 2_floorplan --outputs 2_floorplan.odb \
	  --inputs $(TOP_DIR)/1_synth.v $(TOP_SDC) $(TOP_EARLY_LEF) $(TOP_EARLY_LIBS) flow/top/floorplan.tcl $(TOP_TCL) flow/common/scan.tcl \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_FLOORPLAN) \
	  -- $(OPENROAD) flow/top/floorplan.tcl

top-pdn: top-floorplan
	$(STAGE) $(TOP_DIR) 3_pdn --outputs 3_pdn.odb \
	  --inputs $(TOP_DIR)/2_floorplan.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/pdn.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_PDN) \
	  -- $(OPENROAD) flow/top/pdn.tcl

top-gpl: top-pdn
	$(STAGE) $(TOP_DIR) 4_1_global_place --outputs 4_1_global_place.odb \
	  --inputs $(TOP_DIR)/3_pdn.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/global_place.tcl $(TOP_TCL) flow/common/scan.tcl \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_PLACE) \
	  -- $(OPENROAD) flow/top/global_place.tcl

top-place: top-gpl
	$(STAGE) $(TOP_DIR) 4_place --outputs 4_place.odb 4_place.png \
	  --inputs $(TOP_DIR)/4_1_global_place.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/place.tcl flow/top/band.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_PLACE) \
	  -- $(OPENROAD) flow/top/place.tcl

top-cts-tree: top-place
	$(STAGE) $(TOP_DIR) 5_1_cts_tree --outputs 5_1_cts_tree.odb reports/5_1_cts_tree_clock.rpt \
	  --inputs $(TOP_DIR)/4_place.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/cts_tree.tcl flow/top/band.tcl flow/top/clock.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_CTS) \
	  -- $(OPENROAD) flow/top/cts_tree.tcl

top-cts-balance: top-cts-tree
	$(STAGE) $(TOP_DIR) 5_2_cts_balance --outputs 5_2_cts_balance.odb reports/5_2_cts_balance_clock.rpt reports/scan_order.txt \
	  --inputs $(TOP_DIR)/5_1_cts_tree.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/cts_balance.tcl flow/top/scan_order.tcl flow/top/band.tcl flow/top/clock.tcl flow/common/scan.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_CTS) \
	  -- $(OPENROAD) flow/top/cts_balance.tcl

top-cts: top-cts-balance
	$(STAGE) $(TOP_DIR) 5_cts --outputs 5_cts.odb reports/5_cts_clock.rpt \
	  --inputs $(TOP_DIR)/5_2_cts_balance.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/cts.tcl flow/top/band.tcl flow/top/clock.tcl flow/top/scan_case.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_CTS) \
	  -- $(OPENROAD) flow/top/cts.tcl

top-grt-repair: top-cts
	$(STAGE) $(TOP_DIR) 6_1_repair --outputs 6_1_repair.odb \
	  --inputs $(TOP_DIR)/5_cts.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/grt_repair.tcl flow/top/grt_common.tcl flow/top/band.tcl flow/top/centre_line.tcl flow/top/clock.tcl flow/top/clock_balance.tcl flow/top/hold_chains.tcl flow/top/scan_case.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_GRT) \
	  -- $(OPENROAD) flow/top/grt_repair.tcl

# The global route of the kept guides and the detailed route are not timing
# driven (global_route's critical net share is left at its default of none,
# and the detailed router reads no timing), so they run on the tile's early
# views too, beside the tile's route, and their timing reports are on those
# views. The ECO is the first stage on the routed tile's views.
top-grt: top-grt-repair
	$(STAGE) $(TOP_DIR) 6_1_global_route --outputs 6_1_global_route.odb \
	  --inputs $(TOP_DIR)/6_1_repair.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/global_route.tcl flow/top/grt_common.tcl flow/top/centre_line.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_GRT) \
	  -- $(OPENROAD) flow/top/global_route.tcl

top-route: top-grt
	$(STAGE) $(TOP_DIR) 6_route --outputs 6_route.odb 6_route.spef \
	  --inputs $(TOP_DIR)/6_1_global_route.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/route.tcl flow/top/route_common.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) $(TOP_ROUTE) \
	  -- $(OPENROAD) flow/top/route.tcl

# post-route repair in three stages, each on the extraction of the stage
# before: Vt swaps that keep the route, a repair that routes again where
# slack is still negative, and Vt swaps again (flow/top/eco.tcl)
top-eco: top-route tile-views
	@cmp -s $(TOP_EARLY_LEF) $(TOP_TILE_LEF) || { echo "error: the tile abstract of the top's floorplan ($(TOP_EARLY_LEF)) differs from the routed tile's ($(TOP_TILE_LEF))"; exit 1; }
	$(STAGE) $(TOP_DIR) 6_eco --outputs 6_eco.odb 6_eco.spef \
	  --inputs $(TOP_DIR)/6_route.odb $(TOP_DIR)/6_route.spef $(TOP_SDC) $(TOP_TILE_LIBS) flow/top/eco.tcl flow/top/hold_chains.tcl flow/top/clock_balance.tcl flow/top/clock.tcl flow/top/route_common.tcl flow/top/band.tcl flow/top/scan_case.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_ECO) ECO_MODE=swap ECO_SOURCE=6_route ECO_NAME=6_eco \
	  -- $(OPENROAD) flow/top/eco.tcl

# TOP_ECO_2_MODE=swap gives the layout of the swap stages alone, without new
# cells or a new route, for a sign-off run while the full stage runs
TOP_ECO_2_MODE ?= full

# Where the edit stage comes from: "route" (the default) makes it on the
# first route and its swap stage, as above; "patch" applies the patch of an
# earlier edit stage (TOP_ECO_PATCH, written by make top-eco-patch after make
# top-eco-2-edit TOP_ECO_2_EDIT_FROM=route) to the kept guides, and then
# needs neither the first route nor, up to the route stage's end, the routed
# tile's views, so that the route stage starts beside the tile's route. The
# patch stage stops unless the kept guides are the ones that the patch was
# written against and its result has the edit stage's cells, places and
# connections; where the stages before the kept guides change, the patch is
# written again by the route path. No patch has been written for the RTL of
# 78c15a6 yet, so the route path is the default.
TOP_ECO_2_EDIT_FROM ?= route
TOP_ECO_PATCH ?= flow/top/eco_2_edit.patch

ifeq ($(TOP_ECO_2_EDIT_FROM),patch)
TOP_ECO_2_LIBS := $(TOP_EARLY_LIBS)
TOP_ECO_2_VIEWS := $(TOP_EARLY)

top-eco-2-edit: top-grt
	$(STAGE) $(TOP_DIR) 6_eco_2_edit --outputs 6_eco_2_edit.odb reports/6_eco_2_edit_route.txt \
	  --inputs $(TOP_DIR)/6_1_global_route.odb $(TOP_ECO_PATCH) $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/eco.tcl flow/top/eco_patch.tcl flow/top/hold_chains.tcl flow/top/clock_balance.tcl flow/top/clock.tcl flow/top/route_common.tcl flow/top/band.tcl flow/top/scan_case.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_ECO) $(TOP_EARLY) ECO_MODE=patch ECO_SOURCE=6_1_global_route ECO_NAME=6_eco_2_edit ECO_PATCH=$(TOP_ECO_PATCH) \
	  -- $(OPENROAD) flow/top/eco.tcl
else ifeq ($(TOP_ECO_2_EDIT_FROM),route)
TOP_ECO_2_LIBS := $(TOP_TILE_LIBS)
TOP_ECO_2_VIEWS :=

# the full stage's edits, leaving the database with its guides and without
# signal wires where it changed a cell (reports/6_eco_2_edit_route.txt)
top-eco-2-edit: top-eco
	$(STAGE) $(TOP_DIR) 6_eco_2_edit --outputs 6_eco_2_edit.odb reports/6_eco_2_edit_route.txt \
	  --inputs $(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_eco.spef $(TOP_SDC) $(TOP_TILE_LIBS) flow/top/eco.tcl flow/top/hold_chains.tcl flow/top/clock_balance.tcl flow/top/clock.tcl flow/top/route_common.tcl flow/top/band.tcl flow/top/scan_case.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_ECO) ECO_MODE=$(TOP_ECO_2_MODE) ECO_SOURCE=6_eco ECO_NAME=6_eco_2_edit \
	  -- $(OPENROAD) flow/top/eco.tcl
else
$(error TOP_ECO_2_EDIT_FROM is '$(TOP_ECO_2_EDIT_FROM)', neither route nor patch)
endif

# the whole top routed again from the edit stage's guides, or its route
# kept; timed on the early views where the edits came from the patch
top-eco-2: top-eco-2-edit
	$(STAGE) $(TOP_DIR) 6_eco_2 --outputs 6_eco_2.odb 6_eco_2.spef \
	  --inputs $(TOP_DIR)/6_eco_2_edit.odb $(TOP_DIR)/reports/6_eco_2_edit_route.txt $(wildcard $(TOP_DIR)/6_eco_2_edit.spef) $(TOP_SDC) $(TOP_ECO_2_LIBS) flow/top/eco.tcl flow/top/hold_chains.tcl flow/top/clock_balance.tcl flow/top/clock.tcl flow/top/route_common.tcl flow/top/restart.sh flow/top/band.tcl flow/top/scan_case.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_ECO) $(TOP_ECO_2_VIEWS) THREADS=$(TOP_ECO_2_THREADS) ECO_MODE=route ECO_SOURCE=6_eco_2_edit ECO_NAME=6_eco_2 \
	  -- bash flow/top/restart.sh $(OPENROAD) flow/top/eco.tcl

# the patch of a finished edit stage against the kept guides
# (flow/top/eco_patch.tcl); it reads the two databases as they stand and
# never starts a stage
.PHONY: top-eco-patch
top-eco-patch:
	@test -f $(TOP_DIR)/6_eco_2_edit.stamp -a -f $(TOP_DIR)/6_1_global_route.stamp || { echo "error: no finished stages 6_1_global_route and 6_eco_2_edit in $(TOP_DIR)"; exit 1; }
	@test "$$(cat $(TOP_DIR)/reports/6_eco_2_edit_route.txt)" = route || { echo "error: the edit stage kept its route, there is no patch to write"; exit 1; }
	DUMP_ODB=$(TOP_DIR)/6_1_global_route.odb DUMP_FILE=$(TOP_DIR)/reports/dump_6_1_global_route.txt $(OPENROAD) flow/top/eco_patch_dump.tcl
	DUMP_ODB=$(TOP_DIR)/6_eco_2_edit.odb DUMP_FILE=$(TOP_DIR)/reports/dump_6_eco_2_edit.txt $(OPENROAD) flow/top/eco_patch_dump.tcl
	python3 flow/top/eco_patch.py --before $(TOP_DIR)/reports/dump_6_1_global_route.txt \
	  --after $(TOP_DIR)/reports/dump_6_eco_2_edit.txt --out $(TOP_ECO_PATCH)

# the patch's own round trip and its two digest stops, on the tile's tree
# stage and global route (flow/top/eco_patch_check.sh)
.PHONY: check-eco-patch
check-eco-patch:
	bash flow/top/eco_patch_check.sh $(TILE_DIR) build/checks/eco_patch

# the first stage on the routed tile's views where the edits came from the
# patch
top-eco-3: top-eco-2 tile-views
	@cmp -s $(TOP_EARLY_LEF) $(TOP_TILE_LEF) || { echo "error: the tile abstract of the top's floorplan ($(TOP_EARLY_LEF)) differs from the routed tile's ($(TOP_TILE_LEF))"; exit 1; }
	$(STAGE) $(TOP_DIR) 6_eco_3 --outputs 6_eco_3.odb 6_eco_3.spef \
	  --inputs $(TOP_DIR)/6_eco_2.odb $(TOP_DIR)/6_eco_2.spef $(TOP_SDC) $(TOP_TILE_LIBS) flow/top/eco.tcl flow/top/hold_chains.tcl flow/top/clock_balance.tcl flow/top/clock.tcl flow/top/route_common.tcl flow/top/band.tcl flow/top/scan_case.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_ECO) ECO_MODE=swap ECO_SOURCE=6_eco_2 ECO_NAME=6_eco_3 \
	  -- $(OPENROAD) flow/top/eco.tcl

top-final: top-eco-3
	$(STAGE) $(TOP_DIR) 6_final --outputs 6_final.odb 6_final.def 6_final.v 6_final.spef \
	  --inputs $(TOP_DIR)/6_eco_3.odb $(TOP_SDC) $(TOP_TILE_LIBS) flow/top/finish.tcl flow/top/clock.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_FINISH) \
	  -- $(OPENROAD) flow/top/finish.tcl
	$(STAGE) $(TOP_DIR) 6_gds --outputs 6_final.gds \
	  --inputs $(TOP_DIR)/6_final.def flow/common/gds.py $(TOP_GDS_LEFS) $(TILE_GDS_LIBS) $(TOP_TILE_GDS) \
	  -- $(PYTHON_EXE) flow/common/gds.py --def $(TOP_DIR)/6_final.def --top dts_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_GDS_LEFS) --gds $(TILE_GDS_LIBS) \
	  --macro-gds $(TOP_TILE_GDS) --out $(TOP_DIR)/6_final.gds

top-congestion: top-place
	$(STAGE) $(TOP_DIR) 4_congestion --outputs reports/4_congestion.rpt reports/4_centre_line.rpt \
	  --inputs $(TOP_DIR)/4_place.odb $(TOP_SDC) $(TOP_EARLY_LIBS) flow/top/congestion.tcl flow/top/centre_line.tcl $(TOP_TCL) \
	  --set $(TOP_COMMON) $(TOP_EARLY) \
	  -- $(OPENROAD) flow/top/congestion.tcl

top-pins: top-place
	openroad -python -no_splash flow/top/check_pin_order.py $(TOP_DIR)/4_place.odb

top-clean:
	rm -rf $(TOP_DIR)

# a stage built on the early tile views, timed on them and on the routed ones
SWAP_STAGE ?= 6_1_repair

# It reads the stage's database as it stands and never starts the stage.
top-view-swap: tile-views
	@test -f $(TOP_DIR)/$(SWAP_STAGE).stamp || { echo "error: no finished stage $(SWAP_STAGE) in $(TOP_DIR)"; exit 1; }
	@mkdir -p $(TOP_DIR)/logs
	$(foreach views,early routed,env SWAP_VIEWS=$(views) SWAP_STAGE=$(SWAP_STAGE) $(TOP_COMMON) \
	  $(if $(filter early,$(views)),$(TOP_EARLY)) $(OPENROAD) flow/top/view_swap.tcl \
	  > $(TOP_DIR)/logs/view_swap_$(SWAP_STAGE)_$(views).log 2>&1 && \
	  cat $(TOP_DIR)/reports/view_swap_$(SWAP_STAGE)_$(views).rpt &&) true
