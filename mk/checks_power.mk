# ============================================================================
# checks_power.mk
# Idle power, SLVT share, utilization and channel checks
# ============================================================================

BUILD         ?= build
CHECK_REPORTS ?= $(BUILD)/checks
CHECK_STAGE   ?= 6_final
THREADS       ?= 4
CHECK_THREADS ?= 2

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

# Timing and power sessions at CHECK_THREADS (Makefile); the simulation's
# compile below at THREADS.
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_STA      := sta -no_init -threads $(CHECK_THREADS) -exit

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Targets of the Amakihi-BERT requirements. The partition utilization is
# the figure that sizes its core (specification, section 9.1).
IDLE_POWER_MAX_PCT := 15
SLVT_MAX_PCT       := 32
UTILIZATION_PCT    := 54
CHANNEL_MAX_UM     := 12

PARTITION_COPIES := 4

CHECK_CHAN_DB := $(BUILD)/chan/$(CHECK_STAGE).odb
CHECK_TOP_DB  := $(BUILD)/top/$(CHECK_STAGE).odb

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

.PHONY: FORCE
FORCE:

# check_run NAME, COMMAND: runs a check into $(CHECK_REPORTS)/NAME.rpt and
# prints its verdict lines. A command that stops without a FAIL line gets
# one here.
define check_run
	@mkdir -p $(CHECK_REPORTS)
	@$(2) > $(CHECK_REPORTS)/$(1).rpt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE)' $(CHECK_REPORTS)/$(1).rpt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECK_REPORTS)/$(1).rpt; then \
	  echo "FAIL $(1): stopped with status $$status, see $(CHECK_REPORTS)/$(1).rpt"; \
	fi; \
	exit $$status
endef

# check_reject NAME, PATTERN, COMMAND: the check must fail on its bad input
# with a line that matches PATTERN.
define check_reject
	@mkdir -p $(CHECK_REPORTS)/bad
	@if $(3) > $(CHECK_REPORTS)/bad/$(1).rpt 2>&1; then \
	  echo "FAIL $(1): the check passed a bad input, see $(CHECK_REPORTS)/bad/$(1).rpt"; exit 1; \
	fi; \
	if ! grep -E '$(2)' $(CHECK_REPORTS)/bad/$(1).rpt; then \
	  echo "FAIL $(1): the check failed for another reason, see $(CHECK_REPORTS)/bad/$(1).rpt"; exit 1; \
	fi; \
	echo "PASS $(1): the bad input was rejected"
endef

# check_refresh NAME, SOURCE: copies a flow output to the target when its
# content differs. The flow's own rules are never run from here, and later
# steps are redone only on a real change.
define check_refresh
	@mkdir -p $(@D)
	@if [ ! -f $(2) ]; then echo "FAIL $(1): no input $(2)"; exit 1; fi
	@cmp -s $(2) $@ || cp $(2) $@
endef

# ============================================================================
# SLVT share
# ============================================================================

.PHONY: check-vt check-vt-bad

check-vt:
	$(call check_run,vt_share,env CHAN_DB=$(CHECK_CHAN_DB) TOP_DB=$(CHECK_TOP_DB) \
	  SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(CHECK_OPENROAD) scripts/vt_share.tcl)

# Every LVT and RVT cell of the partition swapped for its SLVT twin
define SLVT_SWAP_TCL
set db [odb::dbDatabase_create]
odb::read_db $$db $$::env(IN)
set swapped 0
foreach inst [[[$$db getChip] getBlock] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$$} [[$$inst getMaster] getName] -> stem]} continue
  set twin [$$db findMaster $${stem}SL]
  if {$$twin ne "NULL" && [$$inst swapMaster $$twin]} {
    incr swapped
  }
}
puts "$$swapped cells swapped to SLVT"
odb::write_db $$db $$::env(OUT)
endef
export SLVT_SWAP_TCL

check-vt-bad:
	@mkdir -p $(CHECK_REPORTS)/bad
	@printf '%s\n' "$$SLVT_SWAP_TCL" > $(CHECK_REPORTS)/bad/slvt_swap.tcl
	env IN=$(CHECK_CHAN_DB) OUT=$(CHECK_REPORTS)/bad/chan_slvt.odb \
	  $(CHECK_OPENROAD) $(CHECK_REPORTS)/bad/slvt_swap.tcl > $(CHECK_REPORTS)/bad/slvt_swap.log 2>&1 \
	  || { tail -n 5 $(CHECK_REPORTS)/bad/slvt_swap.log; echo "FAIL vt_share: no bad input"; exit 1; }
	$(call check_reject,vt_share_bad,^FAIL vt_share: SLVT,env CHAN_DB=$(CHECK_REPORTS)/bad/chan_slvt.odb \
	  TOP_DB=$(CHECK_TOP_DB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(CHECK_OPENROAD) scripts/vt_share.tcl)

# ============================================================================
# Partition utilization and channels
# ============================================================================

.PHONY: check-utilization check-utilization-bad

FLOORPLAN_FIGURES = env CHAN_DB=$(1) TOP_DB=$(2) UTILIZATION_PCT=$(UTILIZATION_PCT) \
  CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) PARTITION_COPIES=$(PARTITION_COPIES) \
  $(CHECK_OPENROAD) scripts/floorplan_figures.tcl

check-utilization:
	$(call check_run,floorplan_figures,$(call FLOORPLAN_FIGURES,$(CHECK_CHAN_DB),$(CHECK_TOP_DB)))

# The last partition moved east by 3.24 um, which widens its channel past
# the limit
define PARTITION_MOVE_TCL
set db [odb::dbDatabase_create]
odb::read_db $$db $$::env(IN)
set inst [[[$$db getChip] getBlock] findInst $$::env(PARTITION)]
set status [$$inst getPlacementStatus]
$$inst setPlacementStatus PLACED
lassign [$$inst getLocation] x y
$$inst setLocation [expr {$$x + $$::env(SHIFT)}] $$y
$$inst setPlacementStatus $$status
puts "[$$inst getName] moved to [$$inst getLocation]"
odb::write_db $$db $$::env(OUT)
endef
export PARTITION_MOVE_TCL

check-utilization-bad:
	@mkdir -p $(CHECK_REPORTS)/bad
	@printf '%s\n' "$$PARTITION_MOVE_TCL" > $(CHECK_REPORTS)/bad/partition_move.tcl
	env IN=$(CHECK_TOP_DB) OUT=$(CHECK_REPORTS)/bad/top_moved.odb PARTITION=u_ch3 SHIFT=3240 \
	  $(CHECK_OPENROAD) $(CHECK_REPORTS)/bad/partition_move.tcl > $(CHECK_REPORTS)/bad/partition_move.log 2>&1 \
	  || { tail -n 5 $(CHECK_REPORTS)/bad/partition_move.log; echo "FAIL floorplan_figures: no bad input"; exit 1; }
	$(call check_reject,floorplan_figures_bad,^FAIL channel: u_ch2 to u_ch3,\
	  $(call FLOORPLAN_FIGURES,$(CHECK_CHAN_DB),$(CHECK_REPORTS)/bad/top_moved.odb))

# ============================================================================
# Idle power
# ============================================================================

.PHONY: check-power check-power-bad

POWER := $(CHECK_REPORTS)/power

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

ifeq ($(CHECK_STAGE),6_final)

POWER_PARASITICS := extracted
POWER_CLOCK_SLEW :=

$(POWER)/chan.v: FORCE
	$(call check_refresh,idle_power,$(BUILD)/chan/6_final.v)
$(POWER)/top.v: FORCE
	$(call check_refresh,idle_power,$(BUILD)/top/6_final.v)
$(POWER)/chan.spef: FORCE
	$(call check_refresh,idle_power,$(BUILD)/chan/6_final.spef)
$(POWER)/top.spef: FORCE
	$(call check_refresh,idle_power,$(BUILD)/top/6_final.spef)

else

# Before routing, the netlists and placement parasitics are written from
# the placed databases, for trials only. With no clock tree built, every
# clock pin is given a 50 ps slew, about what a tree will deliver.
POWER_PARASITICS := estimated from $(CHECK_STAGE)
POWER_CLOCK_SLEW := 50

define TRIAL_VIEWS_TCL
source flow/common.tcl
read_db $$::env(DB)
read_timing_views $$::env(ABSTRACTS)
read_sdc $$::env(SDC)
source $$platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $$::env(SPEF)
write_verilog $$::env(NETLIST)
endef
export TRIAL_VIEWS_TCL

$(POWER)/chan.odb: FORCE
	$(call check_refresh,idle_power,$(CHECK_CHAN_DB))
$(POWER)/top.odb: FORCE
	$(call check_refresh,idle_power,$(CHECK_TOP_DB))
$(POWER)/mlse_chan_SS.lib: FORCE
	$(call check_refresh,idle_power,$(BUILD)/chan/mlse_chan_SS.lib)

$(POWER)/chan.v $(POWER)/chan.spef &: $(POWER)/chan.odb
	@printf '%s\n' "$$TRIAL_VIEWS_TCL" > $(POWER)/trial_views.tcl
	env DB=$< ABSTRACTS= SDC=constraints/mlse_chan_func.sdc SPEF=$(POWER)/chan.spef \
	  NETLIST=$(POWER)/chan.v $(CHECK_OPENROAD) $(POWER)/trial_views.tcl > $(POWER)/chan_views.log 2>&1 \
	  || { tail -n 20 $(POWER)/chan_views.log; echo "FAIL idle_power: no trial views of the partition"; exit 1; }

$(POWER)/top.v $(POWER)/top.spef &: $(POWER)/top.odb $(POWER)/mlse_chan_SS.lib
	@printf '%s\n' "$$TRIAL_VIEWS_TCL" > $(POWER)/trial_views.tcl
	env DB=$< ABSTRACTS=$(POWER)/mlse_chan_SS.lib SDC=constraints/amakihi_top_func.sdc \
	  SPEF=$(POWER)/top.spef NETLIST=$(POWER)/top.v \
	  $(CHECK_OPENROAD) $(POWER)/trial_views.tcl > $(POWER)/top_views.log 2>&1 \
	  || { tail -n 20 $(POWER)/top_views.log; echo "FAIL idle_power: no trial views of the top"; exit 1; }

endif

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

POWER_SIM    := $(POWER)/sim
POWER_BENCH  := tb/axi_lite_master.sv tb/power_activity_tb.sv
POWER_MODELS := $(sort $(wildcard rtl/macros/*.sv))

$(POWER_SIM)/cells.v $(POWER_SIM)/chan.v $(POWER_SIM)/top.v &: \
    $(POWER)/chan.v $(POWER)/top.v scripts/idle_power.py
	python3 scripts/idle_power.py sources --out-dir $(POWER_SIM) $(POWER)/chan.v $(POWER)/top.v

# The trace code of 200,000 cells took over an hour to compile at -O1, so
# everything is built at -O0. The two runs then take about a minute each.
$(POWER_SIM)/obj_dir/power_sim: $(POWER_SIM)/cells.v $(POWER_SIM)/chan.v $(POWER_SIM)/top.v \
    $(POWER_MODELS) $(POWER_BENCH)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  -j $(THREADS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  --top-module power_activity_tb --Mdir $(POWER_SIM)/obj_dir \
	  -o power_sim $^ > $(POWER_SIM)/verilator.log 2>&1 \
	  || { tail -n 20 $(POWER_SIM)/verilator.log; echo "FAIL idle_power: the simulation did not build"; exit 1; }

# Each window is simulated on its own, because Verilator writes one
# activity file a run.
$(POWER)/full.saif $(POWER)/stopped.saif: $(POWER)/%.saif: \
    $(POWER_SIM)/obj_dir/power_sim scripts/idle_power.py
	$< +window=$* +saif=$(POWER)/$*_raw.saif > $(POWER)/$*.log 2>&1 \
	  || { tail -n 5 $(POWER)/$*.log; echo "FAIL idle_power: the $* simulation stopped"; exit 1; }
	python3 scripts/idle_power.py window --window $* --log $(POWER)/$*.log \
	  --saif $(POWER)/$*_raw.saif --out $@
	@rm -f $(POWER)/$*_raw.saif

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

IDLE_POWER = env CHAN_NETLIST=$(POWER)/chan.v TOP_NETLIST=$(POWER)/top.v \
  CHAN_SPEF=$(POWER)/chan.spef TOP_SPEF=$(POWER)/top.spef \
  PARASITICS="$(POWER_PARASITICS)" CLOCK_SLEW=$(POWER_CLOCK_SLEW) \
  FULL_SAIF=$(POWER)/full.saif STOPPED_SAIF=$(1) SAIF_SCOPE=power_activity_tb/dut \
  IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) $(CHECK_STA) scripts/idle_power.tcl

check-power: $(POWER)/full.saif $(POWER)/stopped.saif $(POWER)/chan.spef $(POWER)/top.spef
	$(call check_run,idle_power,$(call IDLE_POWER,$(POWER)/stopped.saif))

# The stopped activity with partition 2 taken from the full-load run, as if
# its gate had been left open
check-power-bad: $(POWER)/full.saif $(POWER)/stopped.saif $(POWER)/chan.spef $(POWER)/top.spef
	@mkdir -p $(CHECK_REPORTS)/bad
	python3 scripts/idle_power.py splice --stopped $(POWER)/stopped.saif --full $(POWER)/full.saif \
	  --scope power_activity_tb/dut/u_ch2 --out $(CHECK_REPORTS)/bad/stopped_ch2_running.saif
	$(call check_reject,idle_power_bad,^FAIL stopped_clock_gated,\
	  $(call IDLE_POWER,$(CHECK_REPORTS)/bad/stopped_ch2_running.saif))
