CHECKS_DIR := build/checks
CHECK_THREADS := 2
CHECK_PYTHON := openroad -python -no_splash -threads $(CHECK_THREADS)

# databases and netlists judged
# The sign-off run leaves the final netlist and its extracted parasitics of
# each level under its output folder, and flat timing reads those.
TILE_FINAL_ODB ?= $(TILE_DIR)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_DIR)/6_final.odb
SIGNOFF_OUT ?= build/signoff
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/dts_tile/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/dts_top/layout/final.v
FLAT_TILE_SPEF ?= $(SIGNOFF_OUT)/dts_tile/parasitics/%.spef
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/dts_top/parasitics/%.spef
FLAT_SPEF_slow ?= SS
FLAT_SPEF_fast ?= FF
FLAT_CLOCKS ?= propagated
FLAT_SDC ?=

.PHONY: checks check-floorplan-tile check-floorplan-top check-placed-top check-final \
  check-scan-tile check-scan-top check-reset check-flat check-flat-placed check-pins-final check-pins-handoff \
  check-bumps size-table check-latency check-bunched check-backlog-tile

checks: check-final check-pins-final check-bumps check-scan-tile check-scan-top check-reset check-latency check-flat \
  check-models-tile size-table check-bunched check-backlog-tile

# floorplan, flavours and scan chains
check-floorplan-tile:
	$(CHECK_PYTHON) checks/floorplan.py dts_tile --floorplan $(TILE_DIR)/2_floorplan.odb \
	  --placed $(TILE_DIR)/4_1_global_place.odb --synthesized $(TILE_DIR)/1_synth.v \
	  --settings $(TILE_COMMON) $(TILE_FLOORPLAN) $(TILE_PLACE)

check-floorplan-top:
	$(CHECK_PYTHON) checks/floorplan.py dts_top --floorplan $(TOP_DIR)/2_floorplan.odb \
	  --settings $(TOP_COMMON) $(TOP_FLOORPLAN) $(TOP_PLACE)

check-placed-top:
	$(CHECK_PYTHON) checks/floorplan.py dts_top --floorplan $(TOP_DIR)/2_floorplan.odb \
	  --placed $(TOP_DIR)/4_place.odb --synthesized $(TOP_DIR)/1_synth.v \
	  --settings $(TOP_COMMON) $(TOP_FLOORPLAN) $(TOP_PLACE)

# Both levels are judged before the target fails. The tile's utilization is a
# floorplan target, so its floorplan database is judged beside the final one.
check-final:
	status=0; \
	$(CHECK_PYTHON) checks/floorplan.py dts_tile --floorplan $(TILE_DIR)/2_floorplan.odb \
	  --placed $(TILE_FINAL_ODB) --synthesized $(TILE_DIR)/1_synth.v \
	  --settings $(TILE_COMMON) $(TILE_FLOORPLAN) $(TILE_PLACE) || status=1; \
	$(CHECK_PYTHON) checks/floorplan.py dts_top --placed $(TOP_FINAL_ODB) --synthesized $(TOP_DIR)/1_synth.v \
	  --settings $(TOP_COMMON) $(TOP_FLOORPLAN) $(TOP_PLACE) || status=1; \
	exit $$status

# OpenROAD's Python aborts on a missing database, so its absence is reported first.
check-pins-final:
	@test -f $(TOP_FINAL_ODB) || { echo "error: no database $(TOP_FINAL_ODB)"; echo "pin order: FAIL"; exit 1; }
	openroad -python -no_splash flow/top/check_pin_order.py $(TOP_FINAL_ODB)

# the pin order of the top's hand-off abstract
HANDOFF_LEF ?= $(HANDOFF_DIR)/dts_top.lef

check-pins-handoff:
	python3 flow/top/check_pin_order.py $(HANDOFF_LEF)

# the bump sources in the top's sign-off configuration against its final grid
check-bumps:
	@test -f $(TOP_FINAL_ODB) || { echo "error: no database $(TOP_FINAL_ODB)"; echo "bump sources: FAIL"; exit 1; }
	openroad -python -no_splash flow/top/bump_sources.py $(TOP_FINAL_ODB) signoff/dts_top.toml --check

# size table of the specification
# Each level's synthesis reports and final database are read, and a missing
# database leaves its placed figures out and fails the target.
size-table:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) checks/size_table.py --tile-dir $(TILE_DIR) --top-dir $(TOP_DIR) \
	  --tile-odb $(TILE_FINAL_ODB) --top-odb $(TOP_FINAL_ODB) --output $(CHECKS_DIR)/size_table.rst

# scan shift simulation
$(CHECKS_DIR)/dts_tile/%.v: $(TILE_DIR)/%.odb
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@.part $(OPENROAD) -threads $(CHECK_THREADS) checks/write_netlist.tcl > $@.log 2>&1
	mv $@.part $@

$(CHECKS_DIR)/dts_top/%.v: $(TOP_DIR)/%.odb
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@.part $(OPENROAD) -threads $(CHECK_THREADS) checks/write_netlist.tcl > $@.log 2>&1
	mv $@.part $@

SCAN_TILE_NETLIST ?= $(CHECKS_DIR)/dts_tile/$(basename $(notdir $(TILE_FINAL_ODB))).v
SCAN_TOP_NETLIST ?= $(CHECKS_DIR)/dts_top/$(basename $(notdir $(TOP_FINAL_ODB))).v

check-scan-tile: $(SCAN_TILE_NETLIST)
	python3 checks/scan_shift.py $(SCAN_TILE_NETLIST) --top dts_tile --chains TILE_SCAN_CHAINS \
	  --work $(CHECKS_DIR)/scan_dts_tile

# The tiles are simulated from their own netlist, so the top run shifts every
# chain of the block.
check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	python3 checks/scan_shift.py $(SCAN_TOP_NETLIST) --top dts_top --chains SCAN_CHAINS \
	  --block dts_tile=$(SCAN_TILE_NETLIST) --work $(CHECKS_DIR)/scan_dts_top

# four-state reset simulation
check-reset:
	status=0; \
	python3 checks/reset_sim.py dts_tile --work $(CHECKS_DIR)/reset || status=1; \
	python3 checks/reset_sim.py dts_top --work $(CHECKS_DIR)/reset || status=1; \
	exit $$status

# path latencies of the top testbench, from a build that reads the tiles by
# hierarchical name (tb/README.rst); the run fails on a figure over its bound
LATENCY_DIR := $(CHECKS_DIR)/latency

check-latency:
	@mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -DLATENCY_PROBES --top-module dts_top_tb --Mdir $(LATENCY_DIR)/obj -o dts_top_tb \
	  -Irtl rtl/dts_pkg.sv rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv \
	  checks/reset/icg_model.v tb/dts_top_tb.sv > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -20 $(LATENCY_DIR)/build.log; echo "latency: FAIL (build)"; exit 1; }
	$(LATENCY_DIR)/obj/dts_top_tb +test=latency > $(LATENCY_DIR)/latency.log 2>&1; status=$$?; \
	grep -E "^FIGURE (stub_to_buffer|seed_to_pin)|BENCH" $(LATENCY_DIR)/latency.log; \
	if [ $$status -ne 0 ] || ! grep -q "BENCH PASS" $(LATENCY_DIR)/latency.log \
	  || ! grep -q "^FIGURE stub_to_buffer_cycles" $(LATENCY_DIR)/latency.log \
	  || ! grep -q "^FIGURE seed_to_pin_cycles" $(LATENCY_DIR)/latency.log; then \
	  echo "latency: FAIL"; exit 1; fi; \
	echo "latency: PASS"

# the tile's seed_backlog against the seed FIFO's fill, from a build that
# reads the FIFO's push by hierarchical name (tb/README.rst), in the three
# runs that withhold credits, on the RTL in BACKLOG_RTL
BACKLOG_RTL ?= rtl
BACKLOG_DIR := $(CHECKS_DIR)/backlog/$(subst /,_,$(patsubst %/,%,$(BACKLOG_RTL)))
BACKLOG_RUNS := tile_freeze tile_reset tile_abort

check-backlog-tile:
	@mkdir -p $(BACKLOG_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -DBACKLOG_PROBE --top-module dts_tile_tb --Mdir $(BACKLOG_DIR)/obj -o dts_tile_tb \
	  $(BACKLOG_RTL)/dts_pkg.sv $(BACKLOG_RTL)/common/*.sv $(BACKLOG_RTL)/tile/*.sv checks/reset/icg_model.v tb/dts_tile_tb.sv \
	  > $(BACKLOG_DIR)/build.log 2>&1 || { tail -20 $(BACKLOG_DIR)/build.log; echo "backlog: FAIL (build)"; exit 1; }
	@status=0; \
	for run in $(BACKLOG_RUNS); do \
	  $(BACKLOG_DIR)/obj/dts_tile_tb +test=$$run +period_ns=0.924 > $(BACKLOG_DIR)/$$run.log 2>&1; rc=$$?; \
	  cycles=$$(sed -n 's/^FIGURE seed_backlog_cycles //p' $(BACKLOG_DIR)/$$run.log); \
	  if [ $$rc -ne 0 ] || ! grep -q "^BENCH PASS" $(BACKLOG_DIR)/$$run.log || [ -z "$$cycles" ] || [ "$$cycles" = 0 ]; then \
	    grep -m 5 "BENCH FAIL" $(BACKLOG_DIR)/$$run.log; echo "$$run FAIL"; status=1; \
	  else echo "$$run PASS  seed_backlog_cycles $$cycles"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "backlog: FAIL"; exit 1; fi; \
	echo "backlog: PASS"

# bunched triplets on the top testbench at STUB_DEPTH 8 and 12
# The committed case and further generator starts of both kinds run on the
# RTL in BUNCHED_RTL, which may also be a snapshot of an older one. The bench
# is compiled at -O0, which builds in a third of the time of the default and
# runs a case in about 16 s.
BUNCHED_RTL ?= rtl
BUNCHED_COUNT ?= 6
# Starts at which the merge network of 6116824 aborted an event. Start 3
# aborted two tiles, and the others are two of the first 100 listed
# fixed-skew starts and two of the first 50 random-skew ones. Start 0x1f is
# the one start of the first 100 listed fixed-skew ones at which the network
# with twelve-entry link FIFOs still freezes a tile.
BUNCHED_STARTS ?= 0x00000003 0x0000001f 0x2384a722 0x8e1e5bce
BUNCHED_RANDOM_STARTS ?= 0xbd14a4f8 0xcb58d730
BUNCHED_DEEP_COUNT ?= 1
BUNCHED_JOBS ?= 4
BUNCHED_DIR := $(CHECKS_DIR)/bunched/$(subst /,_,$(patsubst %/,%,$(BUNCHED_RTL)))
BUNCHED_SOURCES := $(wildcard $(BUNCHED_RTL)/*.sv $(BUNCHED_RTL)/*/*.sv) tb/dts_top_tb.sv checks/reset/icg_model.v
bunched_cases = $(CHECKS_DIR)/bunched/cases/depth_$1
bunched_bench = $(BUNCHED_DIR)/depth_$1/obj/dts_top_tb

$(BUNCHED_DIR)/depth_%/obj/dts_top_tb: $(BUNCHED_SOURCES)
	rm -rf $(BUNCHED_DIR)/depth_$*
	mkdir -p $(BUNCHED_DIR)/depth_$*
	cp -r $(BUNCHED_RTL) $(BUNCHED_DIR)/depth_$*/rtl
	sed -i 's/localparam int STUB_DEPTH = [0-9]*;/localparam int STUB_DEPTH = $*;/' $(BUNCHED_DIR)/depth_$*/rtl/dts_pkg.sv
	@grep -q "localparam int STUB_DEPTH = $*;" $(BUNCHED_DIR)/depth_$*/rtl/dts_pkg.sv \
	  || { echo "bunched: FAIL (STUB_DEPTH not set in dts_pkg.sv)"; exit 1; }
	cd $(BUNCHED_DIR)/depth_$* && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module dts_top_tb --Mdir obj -o dts_top_tb \
	  -Irtl rtl/dts_pkg.sv rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv \
	  $(CURDIR)/checks/reset/icg_model.v $(CURDIR)/tb/dts_top_tb.sv > build.log 2>&1 \
	  || { tail -20 build.log; echo "bunched: FAIL (build at STUB_DEPTH $*)"; exit 1; }

# The committed case is run at STUB_DEPTH 8 and written again for 12. The
# generator's arguments are kept beside the cases, so that the cases are
# written again when the arguments change.
BUNCHED_GENERATE_8 := --stub-depth 8 --bunched-family $(BUNCHED_COUNT) $(addprefix --bunched-start ,$(BUNCHED_STARTS)) \
  $(addprefix --bunched-random ,$(BUNCHED_RANDOM_STARTS))
BUNCHED_GENERATE_12 := --stub-depth 12 bunched --bunched-family $(BUNCHED_DEEP_COUNT)

.PHONY: bunched-arguments
.PRECIOUS: $(CHECKS_DIR)/bunched/cases/depth_%.args

$(CHECKS_DIR)/bunched/cases/depth_%.args: bunched-arguments
	@mkdir -p $(@D)
	@echo '$(BUNCHED_GENERATE_$*)' | cmp -s - $@ || echo '$(BUNCHED_GENERATE_$*)' > $@

$(CHECKS_DIR)/bunched/cases/depth_%/done: $(CHECKS_DIR)/bunched/cases/depth_%.args model/gen_cases.py model/dts_model.py
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 model/gen_cases.py $(BUNCHED_GENERATE_$*) --out $(@D) > $(@D)/gen_cases.log 2>&1 \
	  || { tail -20 $(@D)/gen_cases.log; echo "bunched: FAIL (case generation at STUB_DEPTH $*)"; exit 1; }
	touch $@

# One line per case. A case fails on a non-zero exit, a missing BENCH PASS or
# a missing figure.
define bunched_runs
logs=$(BUNCHED_DIR)/depth_$1/logs; rm -rf $$logs; mkdir -p $$logs; \
cases="$2 $$(find $3 -mindepth 1 -maxdepth 1 -type d | sort)"; \
printf '%s\n' $$cases | xargs -P $(BUNCHED_JOBS) -I CASE sh -c \
  'log='$$logs'/$$(basename CASE); $(call bunched_bench,$1) +test=bunched +case=CASE/ > $$log.log 2>&1; echo $$? > $$log.rc'; \
for case in $$cases; do \
  log=$$logs/$$(basename $$case); \
  rc=$$(cat $$log.rc 2>/dev/null); \
  freeze=$$(sed -n 's/^FIGURE bunched_freeze_cycles //p' $$log.log); \
  aborted=$$(sed -n 's/^FIGURE bunched_aborted //p' $$log.log); \
  faults=$$(grep -c '^BENCH FAIL' $$log.log); \
  tiles=$$(awk '$$1 == "tile" && $$3 == "ABORTED" && ($$4 != 0 || $$6 != 448) { printf " (tile %s ABORTED %s TRIPLETS_MIN %s)", $$2, $$4, $$6 }' $$log.log); \
  result=PASS; \
  if [ "$$rc" != 0 ] || ! grep -q '^BENCH PASS' $$log.log || [ -z "$$freeze" ] || [ -z "$$aborted" ]; then result=FAIL; status=1; fi; \
  printf 'STUB_DEPTH %-2s %-24s %s  freeze_cycles %s  aborted %s  faults %s%s\n' $1 $$(basename $$case) $$result \
    "$${freeze:-none}" "$${aborted:-none}" "$$faults" "$$tiles"; \
done;
endef

check-bunched: $(call bunched_bench,8) $(call bunched_bench,12) $(call bunched_cases,8)/done \
  $(call bunched_cases,12)/done
	@test -f $(BUNCHED_RTL)/dts_pkg.sv || { echo "bunched: FAIL (no RTL in $(BUNCHED_RTL))"; exit 1; }
	@status=0; \
	$(call bunched_runs,8,tests/cases/bunched,$(call bunched_cases,8)) \
	$(call bunched_runs,12,,$(call bunched_cases,12)) \
	if [ $$status -ne 0 ]; then echo "bunched: FAIL"; exit 1; fi; \
	echo "bunched: PASS"

# flat timing, one corner and mode a session
FLAT_RUNS := slow-func slow-shift fast-func fast-shift

# The sign-off runs name their parasitics by the kit corner (SS, FF), the
# estimates below by the flow's corner (slow, fast).
flat_corner = $(word 1,$(subst -, ,$1))
flat_mode = $(word 2,$(subst -, ,$1))
flat_spef = $(subst %,$(FLAT_SPEF_$(call flat_corner,$2)),$1)

# Each session reads one file of both levels' parasitics, stitched at the
# tile pins for its corner.
FLAT_SPEF ?= $(CHECKS_DIR)/flat/final_%.spef
flat_stitched = $(subst %,$(call flat_corner,$1),$(FLAT_SPEF))
flat_corners = $(sort $(foreach run,$(FLAT_RUNS),$(call flat_corner,$(run))))

define flat_session
FLAT_CORNER=$(call flat_corner,$1) FLAT_MODE=$(call flat_mode,$1) FLAT_DIR=$(CHECKS_DIR)/flat \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(FLAT_SDC) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SPEF=$(call flat_stitched,$1) \
  VT_LIST="$(VT_LIST)" sta -no_splash -exit -threads $(CHECK_THREADS) checks/flat_timing.tcl \
  > $(CHECKS_DIR)/flat_$1.log 2>&1 || status=1; \
grep -E '^(error|note|flat timing)' $(CHECKS_DIR)/flat_$1.log || status=1;
endef

check-flat check-flat-placed: | kit
	@mkdir -p $(CHECKS_DIR)/flat; status=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_session,$(run))) \
	exit $$status

check-flat: $(foreach corner,$(flat_corners),$(subst %,$(corner),$(FLAT_SPEF)))

# The final levels' parasitics are stitched again on every run, so that the
# file follows FLAT_TILE_SPEF and FLAT_TOP_SPEF as make is given them.
.PHONY: flat-spef-inputs

$(foreach corner,slow fast,$(CHECKS_DIR)/flat/final_$(corner).spef): $(CHECKS_DIR)/flat/final_%.spef: flat-spef-inputs
	@mkdir -p $(@D)
	python3 checks/flat_spef.py --tile $(call flat_spef,$(FLAT_TILE_SPEF),$*) \
	  --top $(call flat_spef,$(FLAT_TOP_SPEF),$*) --out $@

# Before routing, flat timing runs on the placed levels with estimated wires
# and ideal clocks. Its figures are then no sign-off result.
PLACED_STAGE ?= 4_place

check-flat-placed: FLAT_CLOCKS = ideal
check-flat-placed: FLAT_TILE_NETLIST = $(CHECKS_DIR)/dts_tile/$(PLACED_STAGE).v
check-flat-placed: FLAT_TOP_NETLIST = $(CHECKS_DIR)/dts_top/$(PLACED_STAGE).v
check-flat-placed: FLAT_SPEF = $(CHECKS_DIR)/flat/$(PLACED_STAGE)_%.spef
check-flat-placed: $(foreach level,dts_tile dts_top,$(CHECKS_DIR)/$(level)/$(PLACED_STAGE).v) \
  $(foreach corner,slow fast,$(CHECKS_DIR)/flat/$(PLACED_STAGE)_$(corner).spef)

$(CHECKS_DIR)/flat/$(PLACED_STAGE)_%.spef: $(CHECKS_DIR)/dts_tile/$(PLACED_STAGE)_%.spef $(CHECKS_DIR)/dts_top/$(PLACED_STAGE)_%.spef
	@mkdir -p $(@D)
	python3 checks/flat_spef.py --tile $< --top $(word 2,$^) --out $@

# estimated parasitics of a placed level, for flat timing before routing
$(CHECKS_DIR)/dts_tile/%_slow.spef $(CHECKS_DIR)/dts_tile/%_fast.spef: $(TILE_DIR)/%.odb | kit
	@mkdir -p $(@D)
	ODB=$< SPEF=$(CHECKS_DIR)/dts_tile/$*.spef LEVEL_DIR=$(CHECKS_DIR)/dts_tile THREADS=$(CHECK_THREADS) VT_LIST="$(VT_LIST)" \
	  $(OPENROAD) checks/estimate_spef.tcl > $(CHECKS_DIR)/dts_tile/$*_spef.log 2>&1

$(CHECKS_DIR)/dts_top/%_slow.spef $(CHECKS_DIR)/dts_top/%_fast.spef: $(TOP_DIR)/%.odb | kit
	@mkdir -p $(@D)
	ODB=$< SPEF=$(CHECKS_DIR)/dts_top/$*.spef LEVEL_DIR=$(CHECKS_DIR)/dts_top THREADS=$(CHECK_THREADS) VT_LIST="$(VT_LIST)" \
	  $(OPENROAD) checks/estimate_spef.tcl > $(CHECKS_DIR)/dts_top/$*_spef.log 2>&1

# timing models against flat timing
# The model's arcs do not depend on the clock pin slew, so flat timing runs at
# both ends of the range of slews that the top's tree gives the tile clock
# pins, and each arc is judged at its worse end. The routed top T21c gives
# 18.7 to 20.4 ps at SS and 11.1 to 12.6 ps at FF (rise and fall, twelve
# pins), and the tree stage of T13 gave up to 39.3 and 22.5 ps. The low end is
# the lowest of T21c less 3 ps, rounded down.
.PHONY: check-models-tile check-models-top

MODEL_CORNERS := slow fast
MODEL_CLOCK_SLEWS_slow ?= 15 40
MODEL_CLOCK_SLEWS_fast ?= 8 25
MODEL_BOUND ?= 1
MODEL_TILE_LIB_slow ?= $(TILE_DIR)/dts_tile_slow.lib
MODEL_TILE_LIB_fast ?= $(TILE_DIR)/dts_tile_fast.lib
MODEL_TOP_LIB_slow ?= $(HANDOFF_DIR)/dts_top_ss.lib
MODEL_TOP_LIB_fast ?= $(HANDOFF_DIR)/dts_top_ff.lib

define model_check
VT_LIST="$(VT_LIST)" python3 checks/model_compare.py $1 --corner $2 --lib $3 --sdc $4 \
  --clock-slew $(MODEL_CLOCK_SLEWS_$2) --bound $(MODEL_BOUND) --work $(CHECKS_DIR)/models \
  --threads $(CHECK_THREADS) $5 || status=1;
endef

# The tile views are judged at the slews that the routed top brings to the
# tile inputs, the largest of the twelve instances at each pin and edge, read
# on the top's database and parasitics with the tile as its views.
MODEL_SLEW_ODB ?= $(TOP_FINAL_ODB)
MODEL_SLEW_SPEF ?= $(FLAT_TOP_SPEF)
MODEL_SLEW_LIB_slow ?= $(TOP_TILE_LIB_SLOW)
MODEL_SLEW_LIB_fast ?= $(TOP_TILE_LIB_FAST)
model_slews = $(CHECKS_DIR)/models/dts_tile_$1_slews.csv

define tile_slews
rm -f $(call model_slews,$1); \
SLEW_CORNER=$1 SLEW_ODB=$(MODEL_SLEW_ODB) SLEW_SPEF=$(call flat_spef,$(MODEL_SLEW_SPEF),$1) \
  SLEW_TILE_LIB=$(MODEL_SLEW_LIB_$1) SLEW_SDC=$(TOP_SDC) SLEW_CSV=$(call model_slews,$1) SLEW_THREADS=$(CHECK_THREADS) \
  VT_LIST="$(VT_LIST)" $(OPENROAD) checks/tile_slews.tcl > $(CHECKS_DIR)/models/dts_tile_$1_slews.log 2>&1; \
grep -E '^(error|note)' $(CHECKS_DIR)/models/dts_tile_$1_slews.log;
endef

check-models-tile: | kit
	@mkdir -p $(CHECKS_DIR)/models; status=0; \
	$(foreach corner,$(MODEL_CORNERS),$(call tile_slews,$(corner)) \
	  $(call model_check,dts_tile,$(corner),$(MODEL_TILE_LIB_$(corner)),$(TILE_SDC), \
	  --netlist $(FLAT_TILE_NETLIST) --spef $(call flat_spef,$(FLAT_TILE_SPEF),$(corner)) \
	  --pin-slews $(call model_slews,$(corner)))) \
	exit $$status

# The top's clock ports take the slew that the SDC's input driver (BUFx4) gives
# clk at the top's tree stage built from eba1f8b (88.3 ps at SS and 37.6 ps at
# FF, rising), because the top is timed with that driver. The comparison sets
# one slew on both clocks, and pclk's own is less than half of it.
MODEL_TOP_CLOCK_SLEW_slow ?= 90
MODEL_TOP_CLOCK_SLEW_fast ?= 40
MODEL_TOP_BOUND ?= 2

check-models-top: MODEL_BOUND = $(MODEL_TOP_BOUND)
check-models-top: MODEL_CLOCK_SLEWS_slow = $(MODEL_TOP_CLOCK_SLEW_slow)
check-models-top: MODEL_CLOCK_SLEWS_fast = $(MODEL_TOP_CLOCK_SLEW_fast)
check-models-top: | kit
	@status=0; \
	$(foreach corner,$(MODEL_CORNERS),$(call model_check,dts_top,$(corner),$(MODEL_TOP_LIB_$(corner)),$(TOP_SDC), \
	  --netlist $(FLAT_TILE_NETLIST) --netlist $(FLAT_TOP_NETLIST) --spef $(call flat_spef,$(FLAT_TOP_SPEF),$(corner)) \
	  --block-spef 'u_tile_*' $(call flat_spef,$(FLAT_TILE_SPEF),$(corner)))) \
	exit $$status

# full sign-off
# Each level's sign-off run writes under SIGNOFF_OUT, where flat timing reads
# its netlist and parasitics and the top's levels check reads the tile's run.
.PHONY: signoff-tile signoff-top

SIGNOFF_CONFIG_DIR ?= signoff

signoff-tile signoff-top: signoff-%:
	signoff run $(SIGNOFF_CONFIG_DIR)/dts_$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/dts_$*

# Steps run in order, and the targets of a step that are joined by commas run
# side by side (checks/signoff.sh). The tile's tree stage and early views
# come first; the tile's route and views then go beside the top's stages up
# to its detailed route, the tile's sign-off run beside the top's ECO and
# finish, and the checks that read only the final databases and the hand-off
# beside the top's sign-off run, whose netlist and parasitics the last step
# reads.
SIGNOFF_STEPS := tile-early-views tile-views,top-route signoff-tile,top-final,check-scan-tile \
  signoff-top,check-pins-final,check-bumps,check-reset,check-final,check-scan-top,check-latency,check-bunched,check-backlog-tile,size-table,handoff \
  check-flat,check-models-tile,check-pins-handoff,check-models-top
