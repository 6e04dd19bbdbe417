# ============================================================================
# eco.mk
# Release 1.1 functional ECO on the routed release 1.0 top
# ============================================================================

# The released top stays as it is: its stages are never rerun from here.
# The patch is applied to a copy of rtl/ and tb/, which is synthesized with
# the release's own script, and the changed registers' cones are carried
# into the routed database. Release 1.1's patch and register list are in
# rtl/ and tb/ since release 1.2, so an ECO names its own.
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_TOP       := $(ECO_DIR)/top
ECO_VIEWS     := $(ECO_DIR)/chan_views
ECO_PATCH     ?=
ECO_REGISTERS ?=

override ECO_PATCH_THREADS := 8
ECO_PATCH_SECONDS := 3600
ECO_PATCH_RUN = env BUILD_DIR=$(ECO_TOP) CHAN_DIR=$(ECO_VIEWS) THREADS=$(ECO_PATCH_THREADS) \
                timeout $(ECO_PATCH_SECONDS) openroad -no_init -threads $(ECO_PATCH_THREADS) -exit
# The held routes run in rounds of about ten minutes each, with up to six
ECO_ROUTE_SECONDS := 5400
ECO_ROUTE_RUN = env BUILD_DIR=$(ECO_TOP) CHAN_DIR=$(ECO_VIEWS) THREADS=$(ECO_PATCH_THREADS) \
                timeout $(ECO_ROUTE_SECONDS) openroad -no_init -threads $(ECO_PATCH_THREADS) -exit

ECO_LEF := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef $(CHAN)/mlse_chan.lef

.PHONY: eco-source eco-synth eco-patch eco-route eco-final eco-bad

eco-source: $(ECO_DIR)/design.json
eco-synth:  $(ECO_DIR)/1_synth.v
eco-patch:  $(ECO_TOP)/7_patch.odb
eco-route:  $(ECO_TOP)/6_final.odb
eco-final:  $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_DIR)/source.inputs: $(RTL) $(wildcard tb/*.sv) $(ECO_PATCH) flow/common.tcl flow/synth_top.tcl FORCE
	$(call hash_inputs)

$(ECO_SRC)/applied: $(ECO_DIR)/source.inputs
	@if [ ! -s "$(ECO_PATCH)" ] || [ ! -s "$(ECO_REGISTERS)" ]; then \
	  echo "FAIL eco: ECO_PATCH and ECO_REGISTERS must name the ECO's patch and register list"; exit 1; \
	fi
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb $(ECO_SRC)/
	cp flow/common.tcl flow/synth_top.tcl $(ECO_SRC)/flow/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

$(ECO_DIR)/design.json: $(ECO_SRC)/applied design.json scripts/eco_design.py
	$(PYTHON_EXE) scripts/eco_design.py --design design.json --source $(ECO_SRC) \
	  --add-test +test=resets,start_sample_reset cfg_reset_start --out $@

# The release's synthesis script, run from the patched tree, so that its
# module search finds the patched RTL.
$(ECO_DIR)/1_synth.v.inputs: $(ECO_SRC)/applied FORCE
	$(call hash_inputs)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.v.inputs
	$(call run_stage,$(ECO_DIR)/synth.log,env BUILD_DIR=$(ECO_DIR) \
	  RTL_FILES="$(ECO_SRC)/rtl/amakihi_pkg.sv $(ECO_SRC)/rtl/amakihi_top.sv" $(YOSYS) -c $(ECO_SRC)/flow/synth_top.tcl)

# ----------------------------------------------------------------------------
# Cones and the patch of the routed top
# ----------------------------------------------------------------------------

$(ECO_DIR)/patch.tcl.inputs: $(TOP)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_REGISTERS) scripts/eco_cone.py $(ECO_LEF) FORCE
	$(call hash_inputs)

$(ECO_DIR)/patch.tcl $(ECO_DIR)/cone.rpt &: $(ECO_DIR)/patch.tcl.inputs
	$(PYTHON_EXE) scripts/eco_cone.py --old $(TOP)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	  --registers $(ECO_REGISTERS) --lef $(ECO_LEF) --out $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/cone.rpt

# Every session of the ECO reads the partition's calibrated views, and the
# checks, views and hand-off of the ECO see the partition through a link.
$(ECO_VIEWS)/linked: $(CHAN)/mlse_chan.lef $(CHAN)/mlse_chan_latency_SS.txt \
    $(foreach corner,SS TT FF,$(CHAN)/views/mlse_chan_$(corner).lib)
	@mkdir -p $(ECO_VIEWS)
	ln -sfn $(abspath $(CHAN))/mlse_chan.lef $(ECO_VIEWS)/mlse_chan.lef
	ln -sfn $(abspath $(CHAN))/mlse_chan_latency_SS.txt $(ECO_VIEWS)/mlse_chan_latency_SS.txt
	for corner in SS TT FF; do ln -sfn $(abspath $(CHAN))/views/mlse_chan_$$corner.lib $(ECO_VIEWS)/mlse_chan_$$corner.lib; done
	ln -sfn ../chan $(ECO_DIR)/chan
	touch $@

$(ECO_TOP)/7_patch.odb.inputs: $(TOP)/6_final.odb $(ECO_DIR)/patch.tcl $(ECO_VIEWS)/linked flow/eco_patch.tcl $(SCAN) $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/7_patch.odb: $(ECO_TOP)/7_patch.odb.inputs
	$(call run_stage,$(ECO_TOP)/patch.log,env START_DB=$(TOP)/6_final.odb PATCH=$(ECO_DIR)/patch.tcl \
	  $(ECO_PATCH_RUN) flow/eco_patch.tcl,$(ECO_PATCH_THREADS))

# The router's rule check of the released top: its markers are old, and
# the ECO's routes are judged by the markers that are not among them.
$(ECO_TOP)/start_drc.rpt.inputs: $(TOP)/6_final.odb flow/eco_drc.tcl $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/start_drc.rpt: $(ECO_TOP)/start_drc.rpt.inputs
	$(call run_stage,$(ECO_TOP)/start_drc.log,env START_DB=$(TOP)/6_final.odb OUT=$@.new \
	  $(ECO_PATCH_RUN) flow/eco_drc.tcl,$(ECO_PATCH_THREADS))
	mv $@.new $@

ECO_ROUTE_TCL := flow/eco_patch_route.tcl flow/eco_markers.tcl

# The patch is routed, its last hold misses get buffers, those are routed
# in the same way, and the whole top is checked.
$(ECO_TOP)/7_route.odb.inputs: $(ECO_TOP)/7_patch.odb $(ECO_TOP)/start_drc.rpt $(ECO_ROUTE_TCL) constraints/amakihi_top_func.sdc \
    $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/7_route.odb: $(ECO_TOP)/7_route.odb.inputs
	$(call run_stage,$(ECO_TOP)/patch_route.log,env ROUTE_IN=7_patch ROUTE_NETS=eco_nets.txt \
	  ROUTE_OUT=7_route ROUTE_NAME=7_route START_DRC=$(ECO_TOP)/start_drc.rpt \
	  $(ECO_ROUTE_RUN) flow/eco_patch_route.tcl,$(ECO_PATCH_THREADS))

$(ECO_TOP)/8_hold.odb.inputs: $(ECO_TOP)/7_route.odb flow/eco_hold.tcl constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/8_hold.odb: $(ECO_TOP)/8_hold.odb.inputs
	$(call run_stage,$(ECO_TOP)/hold.log,$(ECO_PATCH_RUN) flow/eco_hold.tcl,$(ECO_PATCH_THREADS))

$(ECO_TOP)/8_route.odb.inputs: $(ECO_TOP)/8_hold.odb $(ECO_TOP)/start_drc.rpt $(ECO_ROUTE_TCL) constraints/amakihi_top_func.sdc \
    $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/8_route.odb: $(ECO_TOP)/8_route.odb.inputs
	$(call run_stage,$(ECO_TOP)/hold_route.log,env ROUTE_IN=8_hold ROUTE_NETS=hold_nets.txt \
	  ROUTE_OUT=8_route ROUTE_NAME=8_route START_DRC=$(ECO_TOP)/start_drc.rpt \
	  $(ECO_ROUTE_RUN) flow/eco_patch_route.tcl,$(ECO_PATCH_THREADS))

# The router's rule check over the whole top, against the released top's
$(ECO_TOP)/6_final.odb.inputs: $(ECO_TOP)/8_route.odb $(ECO_TOP)/start_drc.rpt flow/eco_finish.tcl flow/eco_markers.tcl \
    $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.odb.inputs
	$(call run_stage,$(ECO_TOP)/finish.log,env START_DRC=$(ECO_TOP)/start_drc.rpt \
	  $(ECO_PATCH_RUN) flow/eco_finish.tcl,$(ECO_PATCH_THREADS))

$(ECO_TOP)/6_final.v.inputs: $(ECO_TOP)/6_final.odb flow/final.tcl $(TOP_SDC) $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.def &: $(ECO_TOP)/6_final.v.inputs
	$(call run_stage,$(ECO_TOP)/final.log,env BUILD_DIR=$(ECO_TOP) CHAN_DIR=$(ECO_VIEWS) DESIGN=amakihi_top \
	  $(call openroad,$(ECO_PATCH_THREADS)) flow/final.tcl,$(ECO_PATCH_THREADS))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(CHAN)/6_final.gds $(CHAN)/mlse_chan.lef
	$(call stream_gds,$(ECO_TOP),amakihi_top,$(CHAN)/mlse_chan.lef $(CHAN)/6_final.gds)

# ----------------------------------------------------------------------------
# Views, hand-off, checks and sign-off of the ECO
# ----------------------------------------------------------------------------

ECO_ABSTRACT    := env BUILD_DIR=$(ECO_TOP) CHAN_DIR=$(ECO_VIEWS) DESIGN=amakihi_top
ECO_CORNERS     := SS TT FF
ECO_CALIBRATION := scripts/liberty_check.tcl scripts/liberty_check.py scripts/calibrate_liberty.py flow/common.tcl

# As for the released top: one session a corner, on the partition's
# calibrated views, then the calibration of flow/abstract.tcl's models.
$(ECO_TOP)/amakihi_top.lef.inputs: $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_VIEWS)/linked flow/abstract.tcl \
    constraints/amakihi_top_func.sdc $(COMMON) FORCE
	$(call hash_inputs)

$(ECO_TOP)/amakihi_top.lef $(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/amakihi_top_$(corner).lib) &: $(ECO_TOP)/amakihi_top.lef.inputs
	$(call run_stage,$(ECO_TOP)/abstract_SS.log,$(ECO_ABSTRACT) CORNER=SS $(call openroad,4) flow/abstract.tcl,4)
	$(call run_stage,$(ECO_TOP)/abstract_TT.log,$(ECO_ABSTRACT) CORNER=TT $(call openroad,4) flow/abstract.tcl,4)
	$(call run_stage,$(ECO_TOP)/abstract_FF.log,$(ECO_ABSTRACT) CORNER=FF $(call openroad,4) flow/abstract.tcl,4)

# The ECO's flat port tables (mk/handoff.mk), on the released partition and
# the ECO's top.
$(eval $(call flat_port_rules,$(ECO_TOP),top,amakihi_top,$(CHAN_FINAL_NETLIST) $(CHAN_FINAL_SPEF) \
  $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef,CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF) \
  TOP_NETLIST=$(ECO_TOP)/6_final.v TOP_SPEF=$(ECO_TOP)/6_final.spef))

$(ECO_TOP)/views/amakihi_top.inputs: $(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/amakihi_top_$(corner).lib) \
    $(call flat_port_tables,$(ECO_TOP),$(CALIBRATION_TABLES)) constraints/amakihi_top_func.sdc $(ECO_CALIBRATION) FORCE
	$(call hash_inputs)

$(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/views/amakihi_top_$(corner).lib): private BUILD := $(ECO_DIR)
$(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/views/amakihi_top_$(corner).lib) &: $(ECO_TOP)/views/amakihi_top.inputs
	$(call calibrated_views,top,amakihi_top)

.PHONY: eco-abstract eco-checks signoff-eco eco

eco-abstract: $(ECO_TOP)/amakihi_top.lef $(ECO_TOP)/views/amakihi_top_SS.lib

# The hand-off, the checks and the sign-off read the ECO's folder as the
# build, with the partition linked into it. None of them runs a flow stage.
ECO_AS_BUILD := BUILD=$(ECO_DIR) CHECK_REPORTS=$(ECO_DIR)/checks CLOCK_REPORTS=$(ECO_DIR)/checks \
                LIBERTY_REPORTS=$(ECO_DIR)/checks/liberty

# The ECO's hand-off: the partition as released and the top with the ECO.
.PHONY: eco-handoff

eco-handoff: eco-abstract $(ECO_TOP)/6_final.gds | eco-check-handoff-sdc
	$(MAKE) --no-print-directory $(ECO_AS_BUILD) HANDOFF=$(abspath $(ECO_DIR))/handoff handoff-views

# The checks that read the routed ECO alone start as soon as it is written,
# side by side in one make on the ECO's folder, and each runs even when
# another fails. The Liberty check waits for the calibrated views.
ECO_CHECKS := check-scan-top check-clocks-chan check-clocks check-flat gate-enables check-power check-vt check-utilization

.PHONY: eco-own-checks eco-check-liberty eco-check-handoff-sdc

eco-checks: eco-own-checks eco-check-liberty eco-check-handoff-sdc

eco-own-checks: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_VIEWS)/linked
	@echo "==== on the ECO: $(ECO_CHECKS)"
	$(MAKE) --no-print-directory --keep-going $(ECO_AS_BUILD) $(ECO_CHECKS)

eco-check-liberty: eco-abstract $(call flat_port_tables,$(ECO_TOP),$(LIBERTY_TABLES))
	@echo "==== on the ECO: check-liberty-top"
	$(MAKE) --no-print-directory $(ECO_AS_BUILD) check-liberty-top

# The check writes the resolved constraints into the folder that the
# hand-off copies them from, so the hand-off follows it.
eco-check-handoff-sdc: $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_VIEWS)/linked
	@echo "==== on the ECO: check-handoff-sdc"
	$(MAKE) --no-print-directory $(ECO_AS_BUILD) check-handoff-sdc

signoff-eco: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.v $(ECO_DIR)/design.json
	$(CORES) --ahead $(ECO_SIGNOFF_CORES) signoff run signoff/amakihi_top_eco.toml -j $(ECO_SIGNOFF_CORES) --out $(ECO_DIR)/signoff

eco: signoff-eco eco-handoff eco-checks eco-bad

# ----------------------------------------------------------------------------
# Cone extraction on a bad register list
# ----------------------------------------------------------------------------

# A list that leaves out the first changed register must be refused.
eco-bad: $(ECO_DIR)/1_synth.v $(TOP)/1_synth.v
	@mkdir -p $(ECO_DIR)/bad
	grep -v '^#' $(ECO_REGISTERS) | sed 1d > $(ECO_DIR)/bad/registers.txt
	@if $(PYTHON_EXE) scripts/eco_cone.py --old $(TOP)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	    --registers $(ECO_DIR)/bad/registers.txt --lef $(ECO_LEF) --out $(ECO_DIR)/bad/patch.tcl \
	    --report $(ECO_DIR)/bad/cone.rpt > $(ECO_DIR)/bad/cone.log 2>&1; then \
	  echo "FAIL eco-bad: the cone extraction took a list without the new registers"; exit 1; \
	fi
	@grep FAIL $(ECO_DIR)/bad/cone.log; echo "PASS eco-bad: the incomplete register list was refused"

# ----------------------------------------------------------------------------
# Slack before and after
# ----------------------------------------------------------------------------

# The worst setup and hold slack in each mode and corner, from the sign-off
# reports of the release 1.0 top and of the ECO, written to runs/.
.PHONY: eco-timing

eco-timing:
	$(PYTHON_EXE) scripts/eco_timing_table.py --before $(BUILD)/signoff/amakihi_top/report.json \
	  --after $(ECO_DIR)/signoff/report.json --before-label "release 1.0" --after-label "release 1.1" \
	  > runs/eco_timing_release_1.1.rst.new
	mv runs/eco_timing_release_1.1.rst.new runs/eco_timing_release_1.1.rst

# ----------------------------------------------------------------------------
# Picture of the changed area
# ----------------------------------------------------------------------------

.PHONY: eco-picture

eco-picture: $(ECO_TOP)/6_final.gds
	env DB=$(ECO_TOP)/6_final.odb OUT=$(ECO_TOP)/6_final.boxes $(call openroad,1) scripts/dump_placement.tcl \
	  > $(ECO_TOP)/picture.log 2>&1
	klayout -zz -r scripts/eco_picture.py -rd gds=$(ECO_TOP)/6_final.gds -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd boxes=$(ECO_TOP)/6_final.boxes -rd cells=$(ECO_TOP)/eco_cells.txt -rd out=runs/eco_release_1.1.png \
	  -rd width=1000 -rd height=800
