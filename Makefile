# ============================================================================
# Makefile
# Implementation flow of the partition and the top
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD   ?= build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

YOSYS    := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
TIMER    := /usr/bin/time -f '%e s elapsed, %M kB peak'

RTL         := $(sort $(wildcard rtl/*.sv))
RTL_PACKAGE := rtl/amakihi_pkg.sv
COMMON      := flow/common.tcl

CHAN := $(BUILD)/chan
TOP  := $(BUILD)/top

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Every output has a stamp beside it (OUTPUT.inputs) that holds one hash over
# the content of its inputs and the settings given as the argument. The stamp
# is rewritten only when that hash changes, so a stage is redone when the
# content of an input changes and never for a new date alone.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@:.inputs=) changed"; fi
endef

# run_stage LOG, COMMAND
define run_stage
	@echo "$(2) > $(1)"
	@$(TIMER) -o $(1:.log=.time) $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
	@cat $(1:.log=.time)
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

.PHONY: chan-synth chan-floorplan chan-pdn chan-place chan-abstract chan-check

chan-synth:     $(CHAN)/1_synth.v
chan-floorplan: $(CHAN)/2_floorplan.odb
chan-pdn:       $(CHAN)/3_pdn.odb
chan-place:     $(CHAN)/4_place.odb
chan-abstract:  $(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_TT.lib $(CHAN)/mlse_chan_FF.lib

$(CHAN)/1_synth.v.inputs: $(RTL) flow/synth_chan.tcl $(COMMON) FORCE
	$(call hash_inputs, $(RTL_PACKAGE) rtl/mlse_chan.sv)

$(CHAN)/1_synth.v: $(CHAN)/1_synth.v.inputs
	$(call run_stage,$(CHAN)/synth.log,env BUILD_DIR=$(CHAN) RTL_FILES="$(RTL_PACKAGE) rtl/mlse_chan.sv" $(YOSYS) -c flow/synth_chan.tcl)

$(CHAN)/2_floorplan.odb.inputs: $(CHAN)/1_synth.v flow/floorplan_chan.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/2_floorplan.odb: $(CHAN)/2_floorplan.odb.inputs
	$(call run_stage,$(CHAN)/floorplan.log,env BUILD_DIR=$(CHAN) $(OPENROAD) flow/floorplan_chan.tcl)

$(CHAN)/3_pdn.odb.inputs: $(CHAN)/2_floorplan.odb flow/pdn_chan.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/3_pdn.odb: $(CHAN)/3_pdn.odb.inputs
	$(call run_stage,$(CHAN)/pdn.log,env BUILD_DIR=$(CHAN) $(OPENROAD) flow/pdn_chan.tcl)

$(CHAN)/4_place.odb.inputs: $(CHAN)/3_pdn.odb flow/place_chan.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/4_place.odb: $(CHAN)/4_place.odb.inputs
	$(call run_stage,$(CHAN)/place.log,env BUILD_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/place_chan.tcl)

$(CHAN)/mlse_chan.lef.inputs: $(CHAN)/4_place.odb flow/abstract_chan.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_TT.lib $(CHAN)/mlse_chan_FF.lib &: $(CHAN)/mlse_chan.lef.inputs
	$(call run_stage,$(CHAN)/abstract_SS.log,env BUILD_DIR=$(CHAN) CORNER=SS $(OPENROAD) flow/abstract_chan.tcl)
	$(call run_stage,$(CHAN)/abstract_TT.log,env BUILD_DIR=$(CHAN) CORNER=TT $(OPENROAD) flow/abstract_chan.tcl)
	$(call run_stage,$(CHAN)/abstract_FF.log,env BUILD_DIR=$(CHAN) CORNER=FF $(OPENROAD) flow/abstract_chan.tcl)

chan-check: $(CHAN)/4_place.odb
	env BUILD_DIR=$(CHAN) LEVEL=chan $(OPENROAD) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-pdn top-place top-check

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb

TOP_VIEWS := $(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib

$(TOP)/1_synth.v.inputs: $(RTL) flow/synth_top.tcl $(COMMON) FORCE
	$(call hash_inputs, $(RTL_PACKAGE) rtl/amakihi_top.sv)

$(TOP)/1_synth.v: $(TOP)/1_synth.v.inputs
	$(call run_stage,$(TOP)/synth.log,env BUILD_DIR=$(TOP) RTL_FILES="$(RTL_PACKAGE) rtl/amakihi_top.sv" $(YOSYS) -c flow/synth_top.tcl)

$(TOP)/2_floorplan.odb.inputs: $(TOP)/1_synth.v $(TOP_VIEWS) flow/floorplan_top.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.odb.inputs
	$(call run_stage,$(TOP)/floorplan.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/3_pdn.odb.inputs: $(TOP)/2_floorplan.odb flow/pdn_top.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.odb.inputs
	$(call run_stage,$(TOP)/pdn.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/4_place.odb.inputs: $(TOP)/3_pdn.odb $(TOP_VIEWS) flow/place_top.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/4_place.odb: $(TOP)/4_place.odb.inputs
	$(call run_stage,$(TOP)/place.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/place_top.tcl)

top-check: $(TOP)/4_place.odb
	env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) LEVEL=top $(OPENROAD) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Floorplan check on a damaged copy
# ----------------------------------------------------------------------------

# The check must reject a copy of the placed partition with one SRAM turned
# and one pin moved to the wrong edge.
.PHONY: check-floorplan-damaged

check-floorplan-damaged: $(CHAN)/4_place.odb
	@mkdir -p $(BUILD)/damaged
	env BUILD_DIR=$(CHAN) DAMAGED_DIR=$(BUILD)/damaged $(OPENROAD) flow/damage_floorplan.tcl > $(BUILD)/damaged/damage.log 2>&1
	@if env BUILD_DIR=$(BUILD)/damaged LEVEL=chan $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/damaged/check.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  grep -E '^FAIL' $(BUILD)/damaged/check.log; echo "check_floorplan rejected the damaged copy as expected"; \
	fi

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

.PHONY: flow-ci

flow-ci: chan-place
	$(MAKE) chan-check
	$(MAKE) check-floorplan-damaged

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

.PHONY: clean-chan clean-top

clean-chan:
	rm -rf $(CHAN)

clean-top:
	rm -rf $(TOP)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Layout pictures for the run records
# ----------------------------------------------------------------------------

# picture LEVEL, STAGE, WIDTH, HEIGHT
define picture
	env DB=$(BUILD)/$(1)/$(2).odb OUT=$(BUILD)/$(1)/$(2).boxes $(OPENROAD) scripts/dump_placement.tcl > $(BUILD)/$(1)/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/$(1)/$(2).boxes -rd out=runs/$(1)_$(2).png -rd width=$(3) -rd height=$(4)
endef

.PHONY: pictures
pictures: $(CHAN)/4_place.odb $(TOP)/4_place.odb
	$(call picture,chan,4_place,400,900)
	$(call picture,top,4_place,1200,620)
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/top/4_place.boxes -rd out=runs/top_4_place_small.png -rd width=480 -rd height=250

# ----------------------------------------------------------------------------
# Trial global route of the top (band capacity)
# ----------------------------------------------------------------------------

$(TOP)/5_groute.odb.inputs: $(TOP)/4_place.odb flow/groute_top.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_groute.odb: $(TOP)/5_groute.odb.inputs
	$(call run_stage,$(TOP)/groute.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/groute_top.tcl)

.PHONY: top-groute
top-groute: $(TOP)/5_groute.odb
