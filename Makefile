# ============================================================================
# Makefile
# Implementation flow of the partition and the top
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp
PYTHON_EXE       ?= python3

# ----------------------------------------------------------------------------
# Thread counts
# ----------------------------------------------------------------------------

# A routed database repeats only at the thread count that built it, so every
# stage has a fixed count that the command line cannot change. The counts
# are not part of the content stamps, and a stage built at another count is
# not redone.
override CHAN_FLOORPLAN_THREADS := 4
override CHAN_PDN_THREADS       := 4
override CHAN_PLACE_THREADS     := 4
override CHAN_CTS_THREADS       := 4
override CHAN_GROUTE_THREADS    := 4
override CHAN_ROUTE_THREADS     := 8
override CHAN_RECOVER_THREADS   := 4
override CHAN_FINAL_THREADS     := 4
override CHAN_ABSTRACT_THREADS  := 4

override TOP_FLOORPLAN_THREADS  := 4
override TOP_PDN_THREADS        := 4
override TOP_PLACE_THREADS      := 4
override TOP_CTS_THREADS        := 4
override TOP_SHIFT_THREADS      := 4
override TOP_GROUTE_THREADS     := 4
override TOP_ROUTE_THREADS      := 8
override TOP_ECO_THREADS        := 8
override TOP_ECO_GROUTE_THREADS := 8
override TOP_ECO_ROUTE_THREADS  := 8
override TOP_ECO_DRIVE_THREADS  := 8
override TOP_ECO_SLEW_THREADS   := 8
override TOP_RECOVER_THREADS    := 4
override TOP_FINAL_THREADS      := 4
override TOP_ABSTRACT_THREADS   := 4

# The floorplan check, the layout pictures and the idle power simulation's
# compile read THREADS. The timing, power and database sessions of
# the checks in mk/ read CHECK_THREADS: a four-thread session of the whole
# top reads and links it on one core for about a minute and then keeps
# about two cores busy, so that at four a check held four slots for little
# more than two cores' work. At two threads their reports are the same,
# byte for byte (flat timing and clock checks, compared at one, two and
# four threads), for about half the slot-minutes.
override THREADS       := 4
override CHECK_THREADS := 2

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

YOSYS    := yosys
TIMER    := /usr/bin/time -f '%e s elapsed, %M kB peak'

# A command that runs several threads holds as many slots of the make job
# server, so that a parallel make keeps to its core budget.
CORES    := bash scripts/cores.sh
OPENROAD := $(CORES) $(THREADS) openroad -no_init -threads $(THREADS) -exit

# openroad THREADS: the session of a flow stage, whose slots run_stage holds
openroad = THREADS=$(1) openroad -no_init -threads $(1) -exit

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
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
CELL_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef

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

# hash_files FILES, SETTINGS: a stamp over the content of FILES named here,
# which need not be prerequisites, and not over their names, so that a file
# reached through a linked folder gives the same stamp. A missing file fails
# the stamp.
define hash_files
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@:.inputs=) changed"; fi
endef

# run_stage LOG, COMMAND, THREADS: with THREADS the command holds that many
# slots of the job server, which it waits for before the timer starts, and
# goes before every command that is not a flow stage (scripts/cores.sh
# --first).
# A stage that is cut off, such as by the end of a machine slot, leaves its
# marker LOG.running naming its output, which make signoff removes before it
# starts, since an output written only in part would look current.
define run_stage
	@echo "$(2) > $(1)"
	@echo $@ > $(1:.log=.running)
	@$(if $(3),$(CORES) --first $(3) )$(TIMER) -o $(1:.log=.time) $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
	@rm -f $(1:.log=.running)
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

.PHONY: chan-synth chan-floorplan chan-pdn chan-place chan-cts chan-groute chan-route chan-recover chan-final chan-abstract chan-check

chan-synth:     $(CHAN)/1_synth.v
chan-floorplan: $(CHAN)/2_floorplan.odb
chan-pdn:       $(CHAN)/3_pdn.odb
chan-place:     $(CHAN)/4_place.odb
chan-cts:       $(CHAN)/5_cts.odb
chan-groute:    $(CHAN)/5_groute.odb
chan-route:     $(CHAN)/5_route.odb
chan-recover:   $(CHAN)/6_final.odb
chan-final:     $(CHAN)/6_final.v $(CHAN)/6_final.gds
chan-abstract:  $(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_TT.lib $(CHAN)/mlse_chan_FF.lib $(CHAN)/views/mlse_chan_SS.lib

$(CHAN)/1_synth.v.inputs: $(RTL) flow/synth_chan.tcl $(COMMON) FORCE
	$(call hash_inputs, $(RTL_PACKAGE) rtl/mlse_chan.sv)

$(CHAN)/1_synth.v: $(CHAN)/1_synth.v.inputs
	$(call run_stage,$(CHAN)/synth.log,env BUILD_DIR=$(CHAN) RTL_FILES="$(RTL_PACKAGE) rtl/mlse_chan.sv" $(YOSYS) -c flow/synth_chan.tcl)

$(CHAN)/2_floorplan.odb.inputs: $(CHAN)/1_synth.v flow/floorplan_chan.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/2_floorplan.odb: $(CHAN)/2_floorplan.odb.inputs
	$(call run_stage,$(CHAN)/floorplan.log,env BUILD_DIR=$(CHAN) $(call openroad,$(CHAN_FLOORPLAN_THREADS)) flow/floorplan_chan.tcl,$(CHAN_FLOORPLAN_THREADS))

$(CHAN)/3_pdn.odb.inputs: $(CHAN)/2_floorplan.odb flow/pdn_chan.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/3_pdn.odb: $(CHAN)/3_pdn.odb.inputs
	$(call run_stage,$(CHAN)/pdn.log,env BUILD_DIR=$(CHAN) $(call openroad,$(CHAN_PDN_THREADS)) flow/pdn_chan.tcl,$(CHAN_PDN_THREADS))

$(CHAN)/4_place.odb.inputs: $(CHAN)/3_pdn.odb flow/place_chan.tcl $(SCAN) constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/4_place.odb: $(CHAN)/4_place.odb.inputs
	$(call run_stage,$(CHAN)/place.log,env BUILD_DIR=$(CHAN) $(call openroad,$(CHAN_PLACE_THREADS)) flow/place_chan.tcl,$(CHAN_PLACE_THREADS))

$(CHAN)/5_cts.odb.inputs: $(CHAN)/4_place.odb flow/cts_chan.tcl flow/clock.tcl flow/clock_chan.tcl flow/scan_order.tcl $(SCAN) constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/5_cts.odb: $(CHAN)/5_cts.odb.inputs
	$(call run_stage,$(CHAN)/cts.log,env BUILD_DIR=$(CHAN) $(call openroad,$(CHAN_CTS_THREADS)) flow/cts_chan.tcl,$(CHAN_CTS_THREADS))

$(CHAN)/5_groute.odb.inputs: $(CHAN)/5_cts.odb flow/groute_chan.tcl flow/clock.tcl flow/clock_chan.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/5_groute.odb: $(CHAN)/5_groute.odb.inputs
	$(call run_stage,$(CHAN)/groute.log,env BUILD_DIR=$(CHAN) $(call openroad,$(CHAN_GROUTE_THREADS)) flow/groute_chan.tcl,$(CHAN_GROUTE_THREADS))

$(CHAN)/5_route.odb.inputs: $(CHAN)/5_groute.odb flow/route.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/5_route.odb: $(CHAN)/5_route.odb.inputs
	$(call run_stage,$(CHAN)/route.log,env BUILD_DIR=$(CHAN) TOP_LAYER=M6 ROUTE_ONLY=1 $(call openroad,$(CHAN_ROUTE_THREADS)) flow/route.tcl,$(CHAN_ROUTE_THREADS))

# Threshold-voltage recovery on the routed partition, which is filled after
# the swaps
$(CHAN)/6_final.odb.inputs: $(CHAN)/5_route.odb flow/recover.tcl $(CHAN_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/6_final.odb: $(CHAN)/6_final.odb.inputs
	$(call run_stage,$(CHAN)/recover.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan RECOVER_IN=5_route RECOVER_OUT=6_final RECOVER_FILL=1 \
	  $(call openroad,$(CHAN_RECOVER_THREADS)) flow/recover.tcl,$(CHAN_RECOVER_THREADS))

$(CHAN)/6_final.v.inputs: $(CHAN)/6_final.odb flow/final.tcl $(CHAN_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/6_final.v $(CHAN)/6_final.spef $(CHAN)/6_final.def &: $(CHAN)/6_final.v.inputs
	$(call run_stage,$(CHAN)/final.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan $(call openroad,$(CHAN_FINAL_THREADS)) flow/final.tcl,$(CHAN_FINAL_THREADS))

$(CHAN)/6_final.gds: $(CHAN)/6_final.def
	$(call stream_gds,$(CHAN),mlse_chan,)

$(CHAN)/mlse_chan.lef.inputs: $(CHAN)/6_final.v $(CHAN)/6_final.spef flow/abstract.tcl constraints/mlse_chan_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_TT.lib $(CHAN)/mlse_chan_FF.lib $(CHAN)/mlse_chan_latency_SS.txt $(CHAN)/mlse_chan_latency_range_SS.txt &: $(CHAN)/mlse_chan.lef.inputs
	$(call run_stage,$(CHAN)/abstract_SS.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan CORNER=SS $(call openroad,$(CHAN_ABSTRACT_THREADS)) flow/abstract.tcl,$(CHAN_ABSTRACT_THREADS))
	$(call run_stage,$(CHAN)/abstract_TT.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan CORNER=TT $(call openroad,$(CHAN_ABSTRACT_THREADS)) flow/abstract.tcl,$(CHAN_ABSTRACT_THREADS))
	$(call run_stage,$(CHAN)/abstract_FF.log,env BUILD_DIR=$(CHAN) DESIGN=mlse_chan CORNER=FF $(call openroad,$(CHAN_ABSTRACT_THREADS)) flow/abstract.tcl,$(CHAN_ABSTRACT_THREADS))

chan-check: $(CHAN)/4_place.odb
	env BUILD_DIR=$(CHAN) LEVEL=chan $(OPENROAD) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

.PHONY: top-eco top-recover top-synth top-floorplan top-pdn top-place top-cts top-shift top-groute top-route top-final top-abstract top-check

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb
top-cts:       $(TOP)/5_cts.odb
top-shift:     $(TOP)/5_shift.odb
top-groute:    $(TOP)/5_groute.odb
top-route:     $(TOP)/5_route.odb
top-eco:       $(TOP)/6_slew.odb
top-recover:   $(TOP)/6_final.odb
top-final:     $(TOP)/6_final.v $(TOP)/6_final.gds
top-abstract:  $(TOP)/amakihi_top.lef $(TOP)/views/amakihi_top_SS.lib

# Every top stage times the partitions by their calibrated views, as sign-off
# does. The models as written are optimistic at the partition pins by up to
# 33 ps at SS (R26), which the flow would have to cover with a hold margin.
CHAN_VIEWS := $(CHAN)/views
TOP_VIEWS  := $(CHAN)/mlse_chan.lef $(CHAN_VIEWS)/mlse_chan_SS.lib $(CHAN_VIEWS)/mlse_chan_FF.lib

$(TOP)/1_synth.v.inputs: $(RTL) flow/synth_top.tcl $(COMMON) FORCE
	$(call hash_inputs, $(RTL_PACKAGE) rtl/amakihi_top.sv)

$(TOP)/1_synth.v: $(TOP)/1_synth.v.inputs
	$(call run_stage,$(TOP)/synth.log,env BUILD_DIR=$(TOP) RTL_FILES="$(RTL_PACKAGE) rtl/amakihi_top.sv" $(YOSYS) -c flow/synth_top.tcl)

$(TOP)/2_floorplan.odb.inputs: $(TOP)/1_synth.v $(TOP_VIEWS) flow/floorplan_top.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.odb.inputs
	$(call run_stage,$(TOP)/floorplan.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) CHAN_VIEWS=$(CHAN_VIEWS) $(call openroad,$(TOP_FLOORPLAN_THREADS)) flow/floorplan_top.tcl,$(TOP_FLOORPLAN_THREADS))

$(TOP)/3_pdn.odb.inputs: $(TOP)/2_floorplan.odb flow/pdn_top.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.odb.inputs
	$(call run_stage,$(TOP)/pdn.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) CHAN_VIEWS=$(CHAN_VIEWS) $(call openroad,$(TOP_PDN_THREADS)) flow/pdn_top.tcl,$(TOP_PDN_THREADS))

$(TOP)/4_place.odb.inputs: $(TOP)/3_pdn.odb $(TOP_VIEWS) flow/place_top.tcl $(SCAN) constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/4_place.odb: $(TOP)/4_place.odb.inputs
	$(call run_stage,$(TOP)/place.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) CHAN_VIEWS=$(CHAN_VIEWS) $(call openroad,$(TOP_PLACE_THREADS)) flow/place_top.tcl,$(TOP_PLACE_THREADS))

$(TOP)/5_cts.odb.inputs: $(TOP)/4_place.odb $(TOP_VIEWS) $(CHAN)/mlse_chan_latency_SS.txt $(CHAN)/mlse_chan_latency_range_SS.txt flow/cts_top.tcl flow/clock.tcl flow/distribution.tcl flow/scan_order.tcl $(SCAN) constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_cts.odb: $(TOP)/5_cts.odb.inputs
	$(call run_stage,$(TOP)/cts.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) CHAN_VIEWS=$(CHAN_VIEWS) $(call openroad,$(TOP_CTS_THREADS)) flow/cts_top.tcl,$(TOP_CTS_THREADS))

$(TOP)/5_shift.odb.inputs: $(TOP)/5_cts.odb $(TOP_VIEWS) flow/hold_shift_top.tcl constraints/amakihi_top_shift.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_shift.odb: $(TOP)/5_shift.odb.inputs
	$(call run_stage,$(TOP)/shift.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) CHAN_VIEWS=$(CHAN_VIEWS) $(call openroad,$(TOP_SHIFT_THREADS)) flow/hold_shift_top.tcl,$(TOP_SHIFT_THREADS))

$(TOP)/5_groute.odb.inputs: $(TOP)/5_shift.odb $(TOP_VIEWS) $(CHAN)/mlse_chan_latency_SS.txt flow/groute_top.tcl flow/clock.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_groute.odb: $(TOP)/5_groute.odb.inputs
	$(call run_stage,$(TOP)/groute.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) CHAN_VIEWS=$(CHAN_VIEWS) $(call openroad,$(TOP_GROUTE_THREADS)) flow/groute_top.tcl,$(TOP_GROUTE_THREADS))

$(TOP)/5_route.odb.inputs: $(TOP)/5_groute.odb flow/route.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/5_route.odb: $(TOP)/5_route.odb.inputs
	$(call run_stage,$(TOP)/route.log,env BUILD_DIR=$(TOP) TOP_LAYER=M7 ROUTE_ONLY=1 $(call openroad,$(TOP_ROUTE_THREADS)) flow/route.tcl,$(TOP_ROUTE_THREADS))

# The repair on the routed database and its second route each fail when
# they run past their time bound.
ECO_SECONDS := 5400

# eco_run THREADS
eco_run = env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) CHAN_VIEWS=$(CHAN_VIEWS) THREADS=$(1) timeout $(ECO_SECONDS) openroad -no_init -threads $(1) -exit

$(TOP)/6_eco.odb.inputs: $(TOP)/5_route.odb $(TOP_VIEWS) $(CHAN)/mlse_chan_latency_SS.txt $(CHAN)/mlse_chan_latency_range_SS.txt flow/eco.tcl flow/clock.tcl flow/distribution.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_eco.odb: $(TOP)/6_eco.odb.inputs
	$(call run_stage,$(TOP)/eco.log,$(call eco_run,$(TOP_ECO_THREADS)) flow/eco.tcl,$(TOP_ECO_THREADS))

$(TOP)/6_eco_groute.odb.inputs: $(TOP)/6_eco.odb $(TOP_VIEWS) flow/eco_groute.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_eco_groute.odb: $(TOP)/6_eco_groute.odb.inputs
	$(call run_stage,$(TOP)/eco_groute.log,$(call eco_run,$(TOP_ECO_GROUTE_THREADS)) flow/eco_groute.tcl,$(TOP_ECO_GROUTE_THREADS))

$(TOP)/6_eco_route.odb.inputs: $(TOP)/6_eco_groute.odb $(TOP_VIEWS) flow/eco_route.tcl flow/clock.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_eco_route.odb: $(TOP)/6_eco_route.odb.inputs
	$(call run_stage,$(TOP)/eco_route.log,$(call eco_run,$(TOP_ECO_ROUTE_THREADS)) flow/eco_route.tcl,$(TOP_ECO_ROUTE_THREADS))

# Last slew repair on the second route's wires, by threshold voltage alone
$(TOP)/6_eco.spef: $(TOP)/6_eco_route.odb

$(TOP)/6_drive.odb.inputs: $(TOP)/6_eco_route.odb $(TOP)/6_eco.spef $(TOP_VIEWS) flow/eco_drive.tcl flow/clock.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_drive.odb: $(TOP)/6_drive.odb.inputs
	$(call run_stage,$(TOP)/eco_drive.log,$(call eco_run,$(TOP_ECO_DRIVE_THREADS)) flow/eco_drive.tcl,$(TOP_ECO_DRIVE_THREADS))

# Repeaters on the nets that the swaps left over the slew limit, routed with
# every other wire held. The router's rule check of the start database is
# the baseline by which the held route's new markers are found.
$(TOP)/start_drc.rpt.inputs: $(TOP)/6_drive.odb flow/eco_drc.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/start_drc.rpt: $(TOP)/start_drc.rpt.inputs
	$(call run_stage,$(TOP)/start_drc.log,env START_DB=$(TOP)/6_drive.odb OUT=$@.new \
	  $(call eco_run,$(TOP_ECO_SLEW_THREADS)) flow/eco_drc.tcl,$(TOP_ECO_SLEW_THREADS))
	mv $@.new $@

$(TOP)/6_slew_patch.odb.inputs: $(TOP)/6_drive.odb $(TOP)/6_eco.spef $(TOP_VIEWS) flow/eco_slew.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_slew_patch.odb: $(TOP)/6_slew_patch.odb.inputs
	$(call run_stage,$(TOP)/eco_slew.log,$(call eco_run,$(TOP_ECO_SLEW_THREADS)) flow/eco_slew.tcl,$(TOP_ECO_SLEW_THREADS))

$(TOP)/6_slew.odb.inputs: $(TOP)/6_slew_patch.odb $(TOP)/start_drc.rpt flow/eco_patch_route.tcl flow/eco_markers.tcl \
    constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_slew.odb: $(TOP)/6_slew.odb.inputs
	$(call run_stage,$(TOP)/slew_route.log,env ROUTE_IN=6_slew_patch ROUTE_NETS=slew_nets.txt ROUTE_OUT=6_slew \
	  ROUTE_NAME=slew_route START_DRC=$(TOP)/start_drc.rpt \
	  $(call eco_run,$(TOP_ECO_SLEW_THREADS)) flow/eco_patch_route.tcl,$(TOP_ECO_SLEW_THREADS))

# Threshold-voltage recovery on the last ECO stage's database, which it
# extracts in a session of its own.
$(TOP)/6_final.odb.inputs: $(TOP)/6_slew.odb $(TOP_VIEWS) $(CHAN_VIEWS)/mlse_chan_TT.lib flow/recover.tcl $(TOP_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_final.odb: $(TOP)/6_final.odb.inputs
	$(call run_stage,$(TOP)/recover.log,env BUILD_DIR=$(TOP) CHAN_VIEWS=$(CHAN_VIEWS) DESIGN=amakihi_top RECOVER_IN=6_slew RECOVER_OUT=6_final \
	  $(call openroad,$(TOP_RECOVER_THREADS)) flow/recover.tcl,$(TOP_RECOVER_THREADS))

$(TOP)/6_final.v.inputs: $(TOP)/6_final.odb $(CHAN)/mlse_chan_SS.lib $(CHAN)/mlse_chan_FF.lib flow/final.tcl $(TOP_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.def &: $(TOP)/6_final.v.inputs
	$(call run_stage,$(TOP)/final.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) DESIGN=amakihi_top $(call openroad,$(TOP_FINAL_THREADS)) flow/final.tcl,$(TOP_FINAL_THREADS))

$(TOP)/6_final.gds: $(TOP)/6_final.def $(CHAN)/6_final.gds $(CHAN)/mlse_chan.lef
	$(call stream_gds,$(TOP),amakihi_top,$(CHAN)/mlse_chan.lef $(CHAN)/6_final.gds)

# The top's views are written with the partitions' calibrated views, which
# a parent of the top reads too.
$(TOP)/amakihi_top.lef.inputs: $(TOP)/6_final.v $(TOP)/6_final.spef $(CHAN)/views/mlse_chan_SS.lib $(CHAN)/views/mlse_chan_TT.lib $(CHAN)/views/mlse_chan_FF.lib flow/abstract.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(TOP)/amakihi_top.lef $(TOP)/amakihi_top_SS.lib $(TOP)/amakihi_top_TT.lib $(TOP)/amakihi_top_FF.lib &: $(TOP)/amakihi_top.lef.inputs
	$(call run_stage,$(TOP)/abstract_SS.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN)/views DESIGN=amakihi_top CORNER=SS $(call openroad,$(TOP_ABSTRACT_THREADS)) flow/abstract.tcl,$(TOP_ABSTRACT_THREADS))
	$(call run_stage,$(TOP)/abstract_TT.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN)/views DESIGN=amakihi_top CORNER=TT $(call openroad,$(TOP_ABSTRACT_THREADS)) flow/abstract.tcl,$(TOP_ABSTRACT_THREADS))
	$(call run_stage,$(TOP)/abstract_FF.log,env BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN)/views DESIGN=amakihi_top CORNER=FF $(call openroad,$(TOP_ABSTRACT_THREADS)) flow/abstract.tcl,$(TOP_ABSTRACT_THREADS))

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

# Every level from the sources to GDS, the sign-off command on each, the
# top's views, the hand-off and the project's own checks run as one graph,
# with a job slot for each core of the machine. The graph runs with
# --keep-going, so a failing target stops only the targets that need it,
# and make signoff fails at the end if any target failed.
CORE_BUDGET := 15

# The partition's sign-off runs beside the top's flow, whose stages take up
# to eight cores (FLOW_SLOTS, below): of the 15 slots, one is make's and
# eight the stage's, so six is the most that a sign-off can have beside
# them. The top's sign-off comes after every flow stage.
CHAN_SIGNOFF_CORES := 6
TOP_SIGNOFF_CORES  := 8
ECO_SIGNOFF_CORES  := 8

OWN_CHECKS := check-scan-chan check-scan-top check-clocks-chan check-clocks check-flat gate-enables gate-enables-chan \
              check-power check-vt check-utilization check-liberty-chan check-liberty-top \
              check-scan-bad check-clocks-bad check-flat-bad gate-enables-bad gate-enables-chan-bad check-power-bad check-vt-bad \
              check-utilization-bad check-liberty-bad check-handoff-sdc-bad

GRAPH_FLAGS := --keep-going --jobs=$(CORE_BUDGET) --jobserver-style=fifo --output-sync=target --no-print-directory

.PHONY: signoff signoff-graph signoff-chan signoff-top own-checks own-checks-graph

# Until the top's last flow stage has ended, every other command leaves
# FLOW_SLOTS job slots free, less those that flow stages hold, so that the
# chain of flow stages, the longest in the graph, never waits for a check
# or a sign-off (scripts/cores.sh). The file FLOW_PENDING marks that time.
FLOW_SLOTS   := 8
FLOW_PENDING := $(abspath $(BUILD))/flow.pending

signoff:
	@if [ -d $(BUILD) ]; then \
	  find -L $(BUILD) -name '*.running' | while read -r marker; do \
	    echo "stage cut off before: $$(cat $$marker), removed"; rm -f $$(cat $$marker) $$marker; \
	  done; \
	fi
	@mkdir -p $(BUILD) && touch $(FLOW_PENDING)
	@CORES_FLOW_PENDING=$(FLOW_PENDING) CORES_FLOW_SLOTS=$(FLOW_SLOTS) $(MAKE) $(GRAPH_FLAGS) signoff-graph; \
	status=$$?; rm -f $(FLOW_PENDING); exit $$status

# Both levels are built from rtl/, signed off, checked and handed off. The
# ECO stages of mk/eco.mk are not part of it: they start from a routed top
# and a patch of its own.
signoff-graph: flow-done signoff-chan signoff-top $(OWN_CHECKS) handoff

# The top's final stage is the last flow stage (FLOW_PENDING).
.PHONY: flow-done

flow-done: $(TOP)/6_final.v $(TOP)/6_final.gds
	rm -f $(FLOW_PENDING)

signoff-chan: $(CHAN)/6_final.gds $(CHAN)/6_final.v $(CHAN)/mlse_chan.lef
	$(CORES) --ahead $(CHAN_SIGNOFF_CORES) signoff run signoff/mlse_chan.toml -j $(CHAN_SIGNOFF_CORES)

signoff-top: $(TOP)/6_final.gds $(TOP)/6_final.v $(CHAN)/views/mlse_chan_SS.lib
	$(CORES) --ahead $(TOP_SIGNOFF_CORES) signoff run signoff/amakihi_top.toml -j $(TOP_SIGNOFF_CORES)

own-checks:
	$(MAKE) $(GRAPH_FLAGS) own-checks-graph

own-checks-graph: $(OWN_CHECKS)

# Shift through every chain of both levels, and through two damaged
# partition netlists, one with a flop skipped and one with a local gate's
# test enable tied low, which must both fail.
.PHONY: check-scan check-scan-chan check-scan-top check-scan-bad

# scan_shift.sh compiles each bench with verilator -j 4.
SCAN_SHIFT_CORES := 4

check-scan: check-scan-chan check-scan-top

check-scan-chan:
	$(CORES) $(SCAN_SHIFT_CORES) bash scripts/scan_shift.sh chan --build $(BUILD)

check-scan-top:
	$(CORES) $(SCAN_SHIFT_CORES) bash scripts/scan_shift.sh top --build $(BUILD)

check-scan-bad:
	@mkdir -p $(BUILD)/checks
	@if $(CORES) $(SCAN_SHIFT_CORES) bash scripts/scan_shift.sh chan --build $(BUILD) --damage skip > $(BUILD)/checks/scan_skip.log 2>&1; then \
	  echo "the scan shift simulation passed a chain with a skipped flop"; exit 1; \
	else \
	  grep -E 'FAIL' $(BUILD)/checks/scan_skip.log | head -3; echo "the scan shift simulation rejected the damaged chain"; \
	fi
	@if $(CORES) $(SCAN_SHIFT_CORES) bash scripts/scan_shift.sh chan --build $(BUILD) --damage gate > $(BUILD)/checks/scan_gate.log 2>&1; then \
	  echo "the scan shift simulation passed a local gate closed in shift"; exit 1; \
	elif ! grep -q 'bits wrong' $(BUILD)/checks/scan_gate.log; then \
	  echo "the scan shift simulation failed, but not on a chain, see $(BUILD)/checks/scan_gate.log"; exit 1; \
	else \
	  grep -E 'FAIL' $(BUILD)/checks/scan_gate.log | head -3; echo "the scan shift simulation rejected the closed local gate"; \
	fi

# mk/handoff.mk first, since mk/eco.mk makes the ECO's flat port tables
# with its rules.
-include mk/handoff.mk $(filter-out mk/handoff.mk,$(sort $(wildcard mk/*.mk)))

# ----------------------------------------------------------------------------
# Checks and views of mk/ in a parallel make
# ----------------------------------------------------------------------------

# Each session holds a slot for every thread. The Liberty sessions run
# several at once in one recipe, so none of them gives back the recipe's own
# slot.
override CLOCK_STA      := $(CORES) $(CHECK_THREADS) $(CLOCK_STA)
override CHECK_OPENROAD := $(CORES) $(CHECK_THREADS) $(CHECK_OPENROAD)
override CHECK_STA      := $(CORES) $(CHECK_THREADS) $(CHECK_STA)
override LIBERTY_STA    := $(CORES) --parallel $(LIBERTY_MODEL_THREADS) $(LIBERTY_STA)
override LIBERTY_FLAT_STA := $(CORES) $(LIBERTY_FLAT_THREADS) $(LIBERTY_FLAT_STA)

# The idle power simulation is compiled by verilator -j $(THREADS) in a
# recipe of checks_power.mk, which the wrapper takes whole.
$(POWER_SIM)/obj_dir/power_sim: private .SHELLFLAGS := scripts/cores.sh $(THREADS) /bin/bash -o pipefail -c

# Before routing, the trial views of both levels are written through one
# script file ($(POWER)/trial_views.tcl), so they are made one at a time.
ifneq ($(CHECK_STAGE),6_final)
$(POWER)/top.v: | $(POWER)/chan.v
endif

# ----------------------------------------------------------------------------
# Flow inputs of the checks and the hand-off
# ----------------------------------------------------------------------------

# In make signoff and make own-checks, the checks and the hand-off name the
# flow outputs that they read, so that make orders them after the flow and
# remakes a stale output before any check reads it. A check run alone reads
# the build as it is.
ifneq ($(filter signoff-graph own-checks-graph,$(MAKECMDGOALS)),)

CHAN_ROUTED := $(CHAN_FINAL_NETLIST) $(CHAN_FINAL_SPEF)
TOP_ROUTED  := $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF)

check-scan-chan check-scan-bad:                                $(CHAN)/6_final.v
check-scan-top:                                                $(CHAN)/6_final.v $(TOP)/6_final.v
check-clocks-chan:                                             $(CHAN_ROUTED)
check-clocks check-flat check-clocks-bad check-flat-bad:       $(CHAN_ROUTED) $(TOP_ROUTED)
gate-enables gate-enables-bad:                                 $(TOP_ROUTED) $(CHAN)/mlse_chan_SS.lib
gate-enables-chan gate-enables-chan-bad:                       $(CHAN_ROUTED)
check-vt check-vt-bad check-utilization check-utilization-bad: $(CHECK_CHAN_DB) $(CHECK_TOP_DB)
check-liberty-chan:                                            $(CHAN)/views/mlse_chan_SS.lib $(call flat_port_tables,$(CHAN),$(LIBERTY_TABLES))
check-liberty-bad:                                             $(CHAN_ROUTED) $(CHAN)/views/mlse_chan_SS.lib
check-liberty-top:                                             $(TOP)/views/amakihi_top_SS.lib $(call flat_port_tables,$(TOP),$(LIBERTY_TABLES))
check-handoff-sdc-bad:                                         $(CHAN_ROUTED) $(CHAN)/mlse_chan.lef
$(foreach mode,func shift,check-handoff-sdc-chan-$(mode) resolve-sdc-chan-$(mode)): \
    $(CHAN_ROUTED) $(CHAN)/mlse_chan.lef $(CHAN)/views/mlse_chan_SS.lib
$(foreach mode,func shift,check-handoff-sdc-top-$(mode) resolve-sdc-top-$(mode)): \
    $(CHAN_ROUTED) $(CHAN)/mlse_chan.lef $(CHAN)/views/mlse_chan_SS.lib $(TOP_ROUTED)

ifeq ($(CHECK_STAGE),6_final)
$(POWER)/chan.v:    $(CHAN)/6_final.v
$(POWER)/top.v:     $(TOP)/6_final.v
$(POWER)/chan.spef: $(CHAN)/6_final.spef
$(POWER)/top.spef:  $(TOP)/6_final.spef
endif

# The latency files and scan chain reports have no rule of their own and
# come with the views and the placement.
handoff: $(CHAN)/6_final.gds $(CHAN)/6_final.v $(CHAN)/mlse_chan.lef $(CHAN)/views/mlse_chan_SS.lib

endif

# The hand-off follows the check of its resolved constraints, which writes
# them into the folder that the hand-off copies them from.
.PHONY: handoff

handoff: top-abstract $(TOP)/6_final.gds | check-handoff-sdc
	$(MAKE) --no-print-directory HANDOFF=$(abspath $(BUILD))/handoff handoff-views

# ----------------------------------------------------------------------------
# Continuous integration
# The top holds tgt_index and tgt_value between target updates, so the
# target file's gate is judged by a bench of its own, and its twin with the
# gate held open must fail.
.PHONY: check-targets check-targets-bad

check-targets:
	bash scripts/target_file_bench.sh

check-targets-bad:
	@mkdir -p $(BUILD)/checks
	@if bash scripts/target_file_bench.sh stuck > $(BUILD)/checks/targets_stuck.log 2>&1; then \
	  echo "the target file bench passed a gate held open"; exit 1; \
	elif ! grep -q '^BENCH FAIL' $(BUILD)/checks/targets_stuck.log; then \
	  tail -n 5 $(BUILD)/checks/targets_stuck.log; echo "the target file bench did not run with the gate held open"; exit 1; \
	else \
	  echo "the target file bench rejected the gate held open"; \
	fi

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

# ----------------------------------------------------------------------------
# Checksums of the release databases
# ----------------------------------------------------------------------------

# The routed databases, netlists and DEF of both levels, which a rebuild
# must repeat byte for byte (runs/release_1.0.sha256 was written so). SPEF
# and GDS carry the date they were written.
RELEASE_FILES := $(CHAN)/6_final.odb $(CHAN)/6_final.v $(CHAN)/6_final.def \
                 $(TOP)/5_route.odb $(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.def

.PHONY: release-sums check-release-sums check-release-sums-bad

release-sums:
	@{ echo "# Generated by make release-sums: sha256 of the release 1.0 databases"; \
	   cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(RELEASE_FILES)); } > runs/release_1.0.sha256
	@cat runs/release_1.0.sha256

check-release-sums:
	@cd $(BUILD) && grep -v '^#' $(abspath runs/release_1.0.sha256) | sha256sum --check --strict

# The same comparison with one sum changed must fail.
check-release-sums-bad:
	@if cd $(BUILD) && grep -v '^#' $(abspath runs/release_1.0.sha256) | sed '1s/^./0/;1s/^00/11/' \
	    | sha256sum --check --strict; then \
	  echo "FAIL check-release-sums-bad: a changed sum passed"; exit 1; \
	fi; echo "PASS check-release-sums-bad: the changed sum was refused"
