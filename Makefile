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
PYTHON_EXE       ?= python3

YOSYS    := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
TIMER    := /usr/bin/time -f '%e s elapsed, %M kB peak'

RTL         := $(sort $(wildcard rtl/*.sv))
RTL_PACKAGE := rtl/amakihi_pkg.sv
COMMON      := flow/common.tcl

CHAN := $(BUILD)/chan
TOP  := $(BUILD)/top

comma    := ,
SCAN     := flow/scan.tcl
CHAN_SDC := constraints/mlse_chan_func.sdc constraints/mlse_chan_shift.sdc
TOP_SDC  := constraints/amakihi_top_func.sdc constraints/amakihi_top_shift.sdc

PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
CELL_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
            $(PLATFORM)/lef/fakeram_256x64.lef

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

# stream_gds DIR, DESIGN, EXTRA_LEF_AND_GDS: the routed DEF is merged with the
# cells' layouts. The SRAM models have no layout, so their cells stay empty.
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(CELL_LEF) $(filter %.lef,$(3)) --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(abspath $(1))/6_final.def \
	  -rd in_files="$(CELL_GDS) $(filter %.gds,$(3))" -rd seal_file= -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; exit 1; }
	@grep -E '^\[(INFO|WARNING)\] (All LEF|No orphan|LEF Cell)' $(1)/gds.log | sort | uniq -c
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

.PHONY: chan-synth chan-floorplan chan-pdn chan-place chan-cts chan-groute chan-route chan-final chan-abstract chan-check

chan-synth:     $(CHAN)/1_synth.v
chan-floorplan: $(CHAN)/2_floorplan.odb
chan-pdn:       $(CHAN)/3_pdn.odb
chan-place:     $(CHAN)/4_place.odb
chan-cts:       $(CHAN)/5_cts.odb
chan-groute:    $(CHAN)/5_groute.odb
chan-route:     $(CHAN)/6_final.odb
chan-final:     $(CHAN)/6_final.v $(CHAN)/6_final.gds
chan-abstract:  $(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_TT.lib $(CHAN)/mlse_chan_FF.lib $(CHAN)/views/mlse_chan_SS.lib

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

$(CHAN)/4_place.odb.inputs: $(CHAN)/3_pdn.odb flow/place_chan.tcl $(SCAN) constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/4_place.odb: $(CHAN)/4_place.odb.inputs
	$(call run_stage,$(CHAN)/place.log,env BUILD_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/place_chan.tcl)

$(CHAN)/5_cts.odb.inputs: $(CHAN)/4_place.odb flow/cts_chan.tcl flow/clock.tcl $(SCAN) constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/5_cts.odb: $(CHAN)/5_cts.odb.inputs
	$(call run_stage,$(CHAN)/cts.log,env BUILD_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/cts_chan.tcl)

$(CHAN)/5_groute.odb.inputs: $(CHAN)/5_cts.odb flow/groute_chan.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/5_groute.odb: $(CHAN)/5_groute.odb.inputs
	$(call run_stage,$(CHAN)/groute.log,env BUILD_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/groute_chan.tcl)

$(CHAN)/6_final.odb.inputs: $(CHAN)/5_groute.odb flow/route.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/6_final.odb: $(CHAN)/6_final.odb.inputs
	$(call run_stage,$(CHAN)/route.log,env BUILD_DIR=$(CHAN) TOP_LAYER=M6 THREADS=$(THREADS) $(OPENROAD) flow/route.tcl)

$(CHAN)/6_final.v.inputs: $(CHAN)/6_final.odb flow/final.tcl $(CHAN_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/6_final.v $(CHAN)/6_final.spef $(CHAN)/6_final.def &: $(CHAN)/6_final.v.inputs
	$(call run_stage,$(CHAN)/final.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan THREADS=$(THREADS) $(OPENROAD) flow/final.tcl)

$(CHAN)/6_final.gds: $(CHAN)/6_final.def
	$(call stream_gds,$(CHAN),mlse_chan,)

$(CHAN)/mlse_chan.lef.inputs: $(CHAN)/6_final.v $(CHAN)/6_final.spef flow/abstract.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_TT.lib $(CHAN)/mlse_chan_FF.lib $(CHAN)/mlse_chan_latency_SS.txt $(CHAN)/mlse_chan_latency_range_SS.txt &: $(CHAN)/mlse_chan.lef.inputs
	$(call run_stage,$(CHAN)/abstract_SS.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,$(CHAN)/abstract_TT.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,$(CHAN)/abstract_FF.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan CORNER=FF $(OPENROAD) flow/abstract.tcl)

chan-check: $(CHAN)/4_place.odb
	env BUILD_DIR=$(CHAN) LEVEL=chan $(OPENROAD) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

.PHONY: top-eco top-synth top-floorplan top-pdn top-place top-cts top-shift top-groute top-route top-final top-abstract top-check

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb
top-cts:       $(TOP)/5_cts.odb
top-shift:     $(TOP)/5_shift.odb
top-groute:    $(TOP)/5_groute.odb
top-route:     $(TOP)/5_route.odb
top-eco:       $(TOP)/6_final.odb
top-final:     $(TOP)/6_final.v $(TOP)/6_final.gds
top-abstract:  $(TOP)/amakihi_top.lef $(TOP)/views/amakihi_top_SS.lib

TOP_VIEWS := $(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_FF.lib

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

$(TOP)/4_place.odb.inputs: $(TOP)/3_pdn.odb $(TOP_VIEWS) flow/place_top.tcl $(SCAN) constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/4_place.odb: $(TOP)/4_place.odb.inputs
	$(call run_stage,$(TOP)/place.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/place_top.tcl)

$(TOP)/5_cts.odb.inputs: $(TOP)/4_place.odb $(TOP_VIEWS) $(CHAN)/mlse_chan_latency_SS.txt $(CHAN)/mlse_chan_latency_range_SS.txt flow/cts_top.tcl flow/clock.tcl flow/distribution.tcl flow/scan_order.tcl $(SCAN) constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_cts.odb: $(TOP)/5_cts.odb.inputs
	$(call run_stage,$(TOP)/cts.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/cts_top.tcl)

$(TOP)/5_shift.odb.inputs: $(TOP)/5_cts.odb $(TOP_VIEWS) flow/hold_shift_top.tcl constraints/amakihi_top_shift.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_shift.odb: $(TOP)/5_shift.odb.inputs
	$(call run_stage,$(TOP)/shift.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/hold_shift_top.tcl)

$(TOP)/5_groute.odb.inputs: $(TOP)/5_shift.odb $(TOP_VIEWS) $(CHAN)/mlse_chan_latency_SS.txt flow/groute_top.tcl flow/clock.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_groute.odb: $(TOP)/5_groute.odb.inputs
	$(call run_stage,$(TOP)/groute.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) THREADS=$(THREADS) $(OPENROAD) flow/groute_top.tcl)

$(TOP)/5_route.odb.inputs: $(TOP)/5_groute.odb flow/route.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_route.odb: $(TOP)/5_route.odb.inputs
	$(call run_stage,$(TOP)/route.log,env BUILD_DIR=$(TOP) TOP_LAYER=M7 ROUTE_ONLY=1 THREADS=$(THREADS) $(OPENROAD) flow/route.tcl)

# The repair on the routed database and its second route run at a fixed
# thread count, so that they repeat exactly, and each fails when it runs
# past its time bound.
ECO_THREADS := 8
ECO_SECONDS := 5400
ECO_RUN = env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) THREADS=$(ECO_THREADS) timeout $(ECO_SECONDS) openroad -no_init -threads $(ECO_THREADS) -exit

$(TOP)/6_eco.odb.inputs: $(TOP)/5_route.odb $(TOP_VIEWS) $(CHAN)/mlse_chan_latency_SS.txt $(CHAN)/mlse_chan_latency_range_SS.txt flow/eco.tcl flow/clock.tcl flow/distribution.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_eco.odb: $(TOP)/6_eco.odb.inputs
	$(call run_stage,$(TOP)/eco.log,$(ECO_RUN) flow/eco.tcl)

$(TOP)/6_eco_groute.odb.inputs: $(TOP)/6_eco.odb $(TOP_VIEWS) flow/eco_groute.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_eco_groute.odb: $(TOP)/6_eco_groute.odb.inputs
	$(call run_stage,$(TOP)/eco_groute.log,$(ECO_RUN) flow/eco_groute.tcl)

$(TOP)/6_eco_route.odb.inputs: $(TOP)/6_eco_groute.odb $(TOP_VIEWS) flow/eco_route.tcl flow/clock.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_eco_route.odb: $(TOP)/6_eco_route.odb.inputs
	$(call run_stage,$(TOP)/eco_route.log,$(ECO_RUN) flow/eco_route.tcl)

# Last slew repair on the second route's wires, by threshold voltage alone
$(TOP)/6_eco.spef: $(TOP)/6_eco_route.odb

$(TOP)/6_final.odb.inputs: $(TOP)/6_eco_route.odb $(TOP)/6_eco.spef $(TOP_VIEWS) flow/eco_drive.tcl flow/clock.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_final.odb: $(TOP)/6_final.odb.inputs
	$(call run_stage,$(TOP)/eco_drive.log,$(ECO_RUN) flow/eco_drive.tcl)

$(TOP)/6_final.v.inputs: $(TOP)/6_final.odb $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_FF.lib flow/final.tcl $(TOP_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.def &: $(TOP)/6_final.v.inputs
	$(call run_stage,$(TOP)/final.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) DESIGN=amakihi_top THREADS=$(THREADS) $(OPENROAD) flow/final.tcl)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(CHAN)/6_final.gds $(CHAN)/mlse_chan.lef
	$(call stream_gds,$(TOP),amakihi_top,$(CHAN)/mlse_chan.lef $(CHAN)/6_final.gds)

# The top's views are written with the partitions' calibrated views, which
# a parent of the top reads too.
$(TOP)/amakihi_top.lef.inputs: $(TOP)/6_final.v $(TOP)/6_final.spef $(CHAN)/views/mlse_chan_SS.lib $(CHAN)/views/mlse_chan_TT.lib $(CHAN)/views/mlse_chan_FF.lib flow/abstract.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/amakihi_top.lef $(TOP)/amakihi_top_SS.lib $(TOP)/amakihi_top_TT.lib $(TOP)/amakihi_top_FF.lib &: $(TOP)/amakihi_top.lef.inputs
	$(call run_stage,$(TOP)/abstract_SS.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN)/views DESIGN=amakihi_top CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,$(TOP)/abstract_TT.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN)/views DESIGN=amakihi_top CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,$(TOP)/abstract_FF.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN)/views DESIGN=amakihi_top CORNER=FF $(OPENROAD) flow/abstract.tcl)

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

# The hand-off views are gathered by mk/handoff.mk.

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the sources to GDS, the sign-off command on each, and the
# project's own checks. A failing check does not stop the others, and the
# target fails at the end if any did.
OWN_CHECKS := check-scan check-clocks-chan check-clocks check-flat gate-enables check-power check-vt check-utilization check-liberty \
              check-scan-bad check-clocks-bad check-flat-bad gate-enables-bad check-power-bad check-vt-bad check-utilization-bad \
              check-liberty-bad

.PHONY: signoff signoff-chan signoff-top own-checks

signoff:
	@failed=0; \
	for target in signoff-chan signoff-top top-abstract handoff own-checks; do \
	  $(MAKE) $$target || failed=1; \
	done; \
	exit $$failed

signoff-chan: $(CHAN)/6_final.gds $(CHAN)/6_final.v $(CHAN)/mlse_chan.lef
	signoff run signoff/mlse_chan.toml

signoff-top: $(TOP)/6_final.gds $(TOP)/6_final.v $(CHAN)/views/mlse_chan_SS.lib
	signoff run signoff/amakihi_top.toml

own-checks:
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "==== $$target"; \
	  $(MAKE) $$target || { failed=1; echo "==== $$target FAILED"; }; \
	done; \
	exit $$failed

# Shift through every chain of both levels, and once through a partition
# netlist with one flop skipped, which must fail.
.PHONY: check-scan check-scan-bad

check-scan:
	bash scripts/scan_shift.sh chan --build $(BUILD)
	bash scripts/scan_shift.sh top --build $(BUILD)

check-scan-bad:
	@mkdir -p $(BUILD)/checks
	@if bash scripts/scan_shift.sh chan --build $(BUILD) --damage skip > $(BUILD)/checks/scan_skip.log 2>&1; then \
	  echo "the scan shift simulation passed a chain with a skipped flop"; exit 1; \
	else \
	  grep -E 'FAIL' $(BUILD)/checks/scan_skip.log | head -3; echo "the scan shift simulation rejected the damaged chain"; \
	fi

-include $(sort $(wildcard mk/*.mk))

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

# gds_picture LEVEL, LAYERS, WIDTH, HEIGHT: routed metal of a level's GDS
define gds_picture
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BUILD)/$(1)/6_final.gds -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd layer_names=$(2) -rd out=runs/$(1)_6_final.png -rd width=$(3) -rd height=$(4)
endef

.PHONY: routed-pictures
# Clock network of the routed top, and the IR maps of both rails from the
# last complete sign-off run of the top (build/signoff/amakihi_top/ir).
.PHONY: clock-picture ir-pictures
clock-picture: $(TOP)/6_final.odb
	env DB=$(TOP)/6_final.odb OUT=$(TOP)/6_final.clock $(OPENROAD) scripts/dump_clock_tree.tcl > $(TOP)/clock_picture.log 2>&1
	klayout -zz -r scripts/clock_picture.py -rd tree=$(TOP)/6_final.clock -rd out=runs/top_clock_tree.png -rd width=1600

IR_DIR ?= $(BUILD)/signoff/amakihi_top/ir
ir-pictures: clock-picture
	for rail in VDD VSS; do \
	  klayout -zz -r scripts/ir_picture.py -rd voltages=$(IR_DIR)/$$rail.voltage.csv -rd boxes=$(TOP)/6_final.clock \
	    -rd out=runs/top_ir_$$rail.png -rd width=1600 -rd maximum=1.5 || exit 1; \
	done

routed-pictures: $(CHAN)/6_final.gds $(TOP)/6_final.gds
	$(call gds_picture,chan,M3$(comma)M4$(comma)M5,400,900)
	$(call gds_picture,top,M4$(comma)M5$(comma)M6$(comma)M7,1200,620)
	klayout -zz -r scripts/gds_picture.py -rd gds=$(TOP)/6_final.gds -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd layer_names=M5,M6,M7 -rd out=runs/top_6_final_small.png -rd width=480 -rd height=250

.PHONY: pictures
pictures: $(CHAN)/4_place.odb $(TOP)/4_place.odb
	$(call picture,chan,4_place,400,900)
	$(call picture,top,4_place,1200,620)
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/top/4_place.boxes -rd out=runs/top_4_place_small.png -rd width=480 -rd height=250
