HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= dts_top
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_TILE ?= dts_tile
HANDOFF_TILE_DIR ?= $(TILE_DIR)
HANDOFF_THREADS ?= 2

# sources of each level
HANDOFF_DESIGNS := $(sort $(HANDOFF_TOP) $(HANDOFF_TILE))
handoff_source_$(HANDOFF_TILE) := $(HANDOFF_TILE_DIR)
handoff_source_$(HANDOFF_TOP) := $(HANDOFF_TOP_DIR)

# timing models of the top, from its functional constraints
HANDOFF_MODEL_SDC ?= $(TOP_SDC)
HANDOFF_BLOCK_LIBS_ss ?= $(TOP_TILE_LIB_SLOW)
HANDOFF_BLOCK_LIBS_ff ?= $(TOP_TILE_LIB_FAST)
HANDOFF_BLOCKS ?= $(HANDOFF_TILE)
HANDOFF_INSTANCES_$(HANDOFF_TILE) ?= u_tile_*
HANDOFF_SDCS ?= $(sort $(foreach design,$(HANDOFF_DESIGNS),$(wildcard constraints/$(design)_*.sdc)))

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODEL_CORNERS := ss ff
HANDOFF_FILES := $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef dts_top_pins.txt $(notdir $(HANDOFF_SDCS)) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_TOP)_$(corner).lib) \
  $(foreach design,$(HANDOFF_DESIGNS),$(design).v $(foreach corner,$(HANDOFF_CORNERS),$(design)_$(corner).spef))

HANDOFF_STAGE := $(STAGE) $(HANDOFF_DIR)
HANDOFF_OPENROAD := openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_TCL := flow/handoff/setup.tcl flow/common/kit.tcl flow/common/checks.tcl
HANDOFF_COMMON := HANDOFF_DIR=$(HANDOFF_DIR) VT_LIST="$(VT_LIST)" THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-gds handoff-abstract handoff-netlists handoff-parasitics handoff-models \
  handoff-constraints handoff-pin-order

# The hand-off reads the final databases as they stand and never starts their
# stages, which take hours. They are built by make top-final. The listing is
# removed first, so that a failed view leaves none behind.
handoff:
	rm -f $(HANDOFF_DIR)/MANIFEST
	$(MAKE) --no-print-directory handoff-gds handoff-abstract handoff-netlists handoff-parasitics \
	  handoff-models handoff-constraints handoff-pin-order
	$(PYTHON_EXE) flow/handoff/manifest.py $(HANDOFF_DIR) --expect $(HANDOFF_FILES)

# layout
handoff-gds:
	$(HANDOFF_STAGE) gds_$(HANDOFF_TOP) --outputs $(HANDOFF_TOP).gds \
	  --inputs $(HANDOFF_TOP_DIR)/6_final.gds flow/handoff/copy_gds.py \
	  -- $(PYTHON_EXE) flow/handoff/copy_gds.py $(HANDOFF_TOP_DIR)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_TOP).gds \
	  --top $(HANDOFF_TOP) --blocks $(HANDOFF_BLOCKS)

handoff-abstract:
	$(HANDOFF_STAGE) abstract_$(HANDOFF_TOP) --outputs $(HANDOFF_TOP).lef \
	  --inputs $(HANDOFF_TOP_DIR)/6_final.odb flow/handoff/abstract.tcl $(HANDOFF_TCL) \
	  --set DESIGN=$(HANDOFF_TOP) HANDOFF_ODB=$(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_COMMON) \
	  -- $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl

# netlists
handoff-netlists: $(addprefix handoff-netlist-,$(HANDOFF_DESIGNS))

handoff-netlist-%:
	$(HANDOFF_STAGE) netlist_$* --outputs $*.v \
	  --inputs $(handoff_source_$*)/6_final.v \
	  -- cp $(handoff_source_$*)/6_final.v $(HANDOFF_DIR)/$*.v

# parasitics, one session a corner
define handoff_spef
$(HANDOFF_STAGE) spef_$1_$2 --outputs $1_$2.spef \
  --inputs $(handoff_source_$1)/6_final.odb flow/handoff/parasitics.tcl $(HANDOFF_TCL) \
  --set DESIGN=$1 HANDOFF_ODB=$(handoff_source_$1)/6_final.odb HANDOFF_CORNER=$2 $(HANDOFF_COMMON) \
  -- $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl

endef

handoff-parasitics: $(addprefix handoff-parasitics-,$(HANDOFF_DESIGNS))

handoff-parasitics-%:
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$*,$(corner)))

# timing models, one session a corner
# The arcs are written again from flat timing of the final netlists, each
# block in its instances with its own parasitics of the same corner.
HANDOFF_CLOCK_SLEW_ss ?= $(MODEL_TOP_CLOCK_SLEW_slow)
HANDOFF_CLOCK_SLEW_ff ?= $(MODEL_TOP_CLOCK_SLEW_fast)
HANDOFF_NETLISTS := $(foreach block,$(HANDOFF_BLOCKS),$(handoff_source_$(block))/6_final.v) $(HANDOFF_TOP_DIR)/6_final.v
HANDOFF_MODEL_TCL := flow/handoff/model.tcl flow/handoff/model_arcs.py flow/tile/view_arcs.py \
  checks/model_compare.py checks/model_compare.tcl $(HANDOFF_TCL)
handoff_block_spef = $(foreach block,$(HANDOFF_BLOCKS),$(HANDOFF_INSTANCES_$(block)) $(HANDOFF_DIR)/$(block)_$1.spef)

define handoff_model
$(HANDOFF_STAGE) model_$(HANDOFF_TOP)_$1 --outputs $(HANDOFF_TOP)_$1.lib \
  --inputs $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_DIR)/$(HANDOFF_TOP)_$1.spef $(HANDOFF_MODEL_SDC) \
  $(HANDOFF_BLOCK_LIBS_$1) $(HANDOFF_NETLISTS) $(filter %.spef,$(call handoff_block_spef,$1)) $(HANDOFF_MODEL_TCL) \
  --set DESIGN=$(HANDOFF_TOP) HANDOFF_ODB=$(HANDOFF_TOP_DIR)/6_final.odb HANDOFF_CORNER=$1 \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$1.spef HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
  HANDOFF_BLOCK_LIBS="$(HANDOFF_BLOCK_LIBS_$1)" HANDOFF_NETLISTS="$(HANDOFF_NETLISTS)" \
  HANDOFF_BLOCK_SPEF="$(call handoff_block_spef,$1)" \
  HANDOFF_CLOCK_SLEW=$(HANDOFF_CLOCK_SLEW_$1) $(HANDOFF_COMMON) \
  -- $(HANDOFF_OPENROAD) flow/handoff/model.tcl

endef

handoff-models: $(addprefix handoff-parasitics-,$(HANDOFF_TOP) $(HANDOFF_BLOCKS)) | kit
	$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_model,$(corner)))

# constraints and pin order
handoff-constraints:
	$(HANDOFF_STAGE) constraints --outputs $(notdir $(HANDOFF_SDCS)) \
	  --inputs $(HANDOFF_SDCS) \
	  -- cp $(HANDOFF_SDCS) $(HANDOFF_DIR)/

handoff-pin-order:
	$(HANDOFF_STAGE) pin_order --outputs dts_top_pins.txt \
	  --inputs flow/top/check_pin_order.py flow/handoff/pin_order.py \
	  -- $(PYTHON_EXE) flow/handoff/pin_order.py $(HANDOFF_DIR)/dts_top_pins.txt
