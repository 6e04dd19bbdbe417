# ============================================================================
# checks_clock.mk
# Clock tree and flat timing checks on routed levels
# ============================================================================

BUILD   ?= build
THREADS ?= 4

# Thread count of each timing session (Makefile, CHECK_THREADS)
CHECK_THREADS ?= 2

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

.DELETE_ON_ERROR:

CLOCK_REPORTS ?= $(BUILD)/checks
CLOCK_STA     := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CLOCK_MODES   := func shift

CHAN_FINAL_NETLIST ?= $(BUILD)/chan/6_final.v
CHAN_FINAL_SPEF    ?= $(BUILD)/chan/6_final.spef
TOP_FINAL_NETLIST  ?= $(BUILD)/top/6_final.v
TOP_FINAL_SPEF     ?= $(BUILD)/top/6_final.spef

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Targets of the requirements, as budgeted in the specification, section 9.3
CLOCK_INSERTION_PS      ?= 590
CLOCK_SKEW_BLOCK_PS     ?= 100
CLOCK_SKEW_PARTITION_PS ?= 80
CLOCK_GATE_SPREAD_PS    ?= 25

# The partition's own tree is part of the 350 ps segment from the regional
# gate to every leaf (specification, section 9.3), so a partition judged
# alone must stay inside it.
CLOCK_PARTITION_TREE_PS ?= 350

# Clock-pin slew that the sign-off clocks check allows on ASAP7 at typical.
# It is reported here, not judged.
CLOCK_PIN_SLEW_TT_PS    ?= 60

CLOCK_LIMITS = CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) \
               CLOCK_SKEW_BLOCK_PS=$(CLOCK_SKEW_BLOCK_PS) \
               CLOCK_SKEW_PARTITION_PS=$(CLOCK_SKEW_PARTITION_PS) \
               CLOCK_GATE_SPREAD_PS=$(CLOCK_GATE_SPREAD_PS) \
               CLOCK_PARTITION_TREE_PS=$(CLOCK_PARTITION_TREE_PS) \
               CLOCK_PIN_SLEW_TT_PS=$(CLOCK_PIN_SLEW_TT_PS)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# clock_sessions SCRIPT, REPORT_DIR, PREFIX, CORNERS, ENVIRONMENT
# One sta session for each mode and corner. All of them run, and the target
# fails if any session fails or ends without a result line.
define clock_sessions
	@mkdir -p $(2)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(4); do \
	    report=$(2)/$(3)_$${mode}_$${corner}.rpt; \
	    echo "$(CLOCK_STA) $(1) > $$report"; \
	    env $(5) MODE=$$mode CORNER=$$corner REPORT_DIR=$(2) \
	      $(CLOCK_STA) $(1) > $$report 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO|RESULT|Error)' $$report; \
	    if ! grep -q '^RESULT PASS' $$report; then \
	      status=1; \
	      grep -q '^RESULT' $$report || echo "FAIL  $$report ends without a result"; \
	    fi; \
	  done; \
	done; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-clocks-chan check-clocks check-flat

check-clocks-chan:
	$(call clock_sessions,scripts/clock_check.tcl,$(CLOCK_REPORTS)/clocks_chan,clock,SS TT FF, \
	  $(CLOCK_LIMITS) LEVEL=chan CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF))

check-clocks:
	$(call clock_sessions,scripts/clock_check.tcl,$(CLOCK_REPORTS)/clocks_top,clock,SS TT FF, \
	  $(CLOCK_LIMITS) LEVEL=top CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF) \
	  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF))

check-flat:
	$(call clock_sessions,scripts/flat_timing.tcl,$(CLOCK_REPORTS)/flat,flat,SS FF, \
	  CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF) \
	  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF))

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

# Each check must reject a damaged copy of its inputs for the stated reason.
CLOCK_BAD := $(CLOCK_REPORTS)/bad/clocks

# clock_expect_failure SCRIPT, REPORT, PATTERN, ENVIRONMENT
define clock_expect_failure
	@mkdir -p $(dir $(2))
	@if env $(4) REPORT_DIR=$(dir $(2)) $(CLOCK_STA) $(1) > $(2) 2>&1; then \
	  echo "$(notdir $(1)) passed a bad input, see $(2)"; exit 1; \
	elif ! grep -Eq '$(3)' $(2); then \
	  echo "$(notdir $(1)) failed, but not with '$(3)', see $(2)"; exit 1; \
	else \
	  grep -E '^(FAIL|Error)' $(2); \
	  echo "$(notdir $(1)) rejected $(patsubst %/,%,$(dir $(2))) as expected"; \
	fi
endef

# A leaf clock net of the partition, the first net that reaches a CLK pin,
# gets 1 pF more on its first ground capacitance.
$(CLOCK_BAD)/chan_clock_load.spef: $(CHAN_FINAL_SPEF)
	@mkdir -p $(@D)
	awk 'done { print; next } \
	     /^\*D_NET / { clock = 0; adding = 0 } \
	     /^\*I .*:CLK I/ { clock = 1 } \
	     clock && /^\*CAP/ { adding = 1; print; next } \
	     adding && NF == 3 { $$3 += 1000; done = 1 } \
	     { print } \
	     END { exit !done }' $< > $@

# The decision valid register, a DIST flip-flop, is moved to the core_clk
# port net ahead of the regional gates.
$(CLOCK_BAD)/top_ungated_flop.v: $(TOP_FINAL_NETLIST)
	@mkdir -p $(@D)
	awk '/ dec_valid_reg \(/ { inside = 1 } \
	     inside && sub(/\.CLK\([^)]*\)/, ".CLK(core_clk)") { done = 1 } \
	     inside && /\);/ { inside = 0 } \
	     { print } \
	     END { exit !done }' $< > $@

# Its parasitics follow it: the pin leaves the leaf net, whose wire to it
# stays as a dangling node, and joins the port net by a short resistor. The
# SPEF names the register and the port net by their indexes in its name map.
$(CLOCK_BAD)/top_ungated_flop.spef: $(TOP_FINAL_SPEF)
	@mkdir -p $(@D)
	awk 'function swap(text, from, to,   at) { \
	       while ((at = index(text, from)) > 0) text = substr(text, 1, at - 1) to substr(text, at + length(from)); \
	       return text } \
	     /^\*NAME_MAP/ { in_map = 1 } \
	     /^\*(PORTS|D_NET)/ { in_map = 0 } \
	     in_map && $$2 == "dec_valid_reg" { flop = $$1 } \
	     in_map && $$2 == "core_clk" { port = $$1 } \
	     /^\*D_NET / { net = $$2; if (!flop || !port) exit 2; pin = flop ":CLK" } \
	     net && net != port && index($$0, "*I " pin " ") == 1 { moved = 1; next } \
	     net && net != port { $$0 = swap($$0, pin, net ":99999") } \
	     { print } \
	     net == port && /^\*CONN/ { print "*I " pin " I" } \
	     net == port && /^\*RES/ { print "99999 " port " " pin " 0.001"; joined = 1 } \
	     END { exit !(moved && joined) }' $< > $@

$(CLOCK_BAD)/clock_slew_limit.sdc:
	@mkdir -p $(@D)
	echo 'set_max_transition -clock_path 20 [all_clocks]' > $@

# The clock pins of one sample SRAM are moved onto the target file's gated
# clock, which stops the SRAM with the file.
$(CLOCK_BAD)/chan_gated_sram.v $(CLOCK_BAD)/chan_gated_sram.spef &: $(CHAN_FINAL_NETLIST) $(CHAN_FINAL_SPEF) scripts/clock_pin_move.py
	@mkdir -p $(@D)
	python3 scripts/clock_pin_move.py --netlist $(CHAN_FINAL_NETLIST) --spef $(CHAN_FINAL_SPEF) \
	  --pin 'u_store.g_sram[0].u_sram.u_macro/wclk' --pin 'u_store.g_sram[0].u_sram.u_macro/rclk' \
	  --to-net-of u_targets.u_local_gate_targets.u_icg/GCLK \
	  --out-netlist $(CLOCK_BAD)/chan_gated_sram.v --out-spef $(CLOCK_BAD)/chan_gated_sram.spef

# The target file's local gate takes its clock from engine 0's shadow gate,
# so the file's flops sit behind two local gates.
$(CLOCK_BAD)/chan_stacked_gate.v $(CLOCK_BAD)/chan_stacked_gate.spef &: $(CHAN_FINAL_NETLIST) $(CHAN_FINAL_SPEF) scripts/clock_pin_move.py
	@mkdir -p $(@D)
	python3 scripts/clock_pin_move.py --netlist $(CHAN_FINAL_NETLIST) --spef $(CHAN_FINAL_SPEF) \
	  --pin u_targets.u_local_gate_targets.u_icg/CLK \
	  --to-net-of 'g_engine[0].u_engine.u_local_gate_shadow.u_icg/GCLK' \
	  --out-netlist $(CLOCK_BAD)/chan_stacked_gate.v --out-spef $(CLOCK_BAD)/chan_stacked_gate.spef

# The STAT gate takes its clock from the DIST gate, so every STAT flop and
# SRAM sits behind a second regional gate.
$(CLOCK_BAD)/top_second_gate.v $(CLOCK_BAD)/top_second_gate.spef &: $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) scripts/clock_pin_move.py
	@mkdir -p $(@D)
	python3 scripts/clock_pin_move.py --netlist $(TOP_FINAL_NETLIST) --spef $(TOP_FINAL_SPEF) \
	  --pin u_gate_stat.u_icg/CLK --to-net-of u_gate_dist.u_icg/GCLK \
	  --out-netlist $(CLOCK_BAD)/top_second_gate.v --out-spef $(CLOCK_BAD)/top_second_gate.spef

.PHONY: check-clocks-bad check-flat-bad

CLOCK_CHAN_SESSION = LEVEL=chan CHAN_NETLIST=$(CHAN_FINAL_NETLIST)
CLOCK_TOP_SESSION  = LEVEL=top CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF)

.PHONY: check-clocks-chan-bad

check-clocks-chan-bad: $(CLOCK_BAD)/chan_gated_sram.v $(CLOCK_BAD)/chan_gated_sram.spef \
                       $(CLOCK_BAD)/chan_stacked_gate.v $(CLOCK_BAD)/chan_stacked_gate.spef
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/chan_gated_sram/clock.rpt,FAIL .*SRAM clock pins behind a local gate, \
	  $(CLOCK_LIMITS) LEVEL=chan CHAN_NETLIST=$(CLOCK_BAD)/chan_gated_sram.v CHAN_SPEF=$(CLOCK_BAD)/chan_gated_sram.spef \
	  MODE=func CORNER=SS)
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/chan_stacked_gate/clock.rpt,behind two or more local gates, \
	  $(CLOCK_LIMITS) LEVEL=chan CHAN_NETLIST=$(CLOCK_BAD)/chan_stacked_gate.v CHAN_SPEF=$(CLOCK_BAD)/chan_stacked_gate.spef \
	  MODE=func CORNER=SS)

check-clocks-bad: $(CLOCK_BAD)/chan_clock_load.spef $(CLOCK_BAD)/top_ungated_flop.v $(CLOCK_BAD)/top_ungated_flop.spef \
                      $(CLOCK_BAD)/clock_slew_limit.sdc $(CLOCK_BAD)/top_second_gate.v $(CLOCK_BAD)/top_second_gate.spef \
                      check-clocks-chan-bad
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/missing/clock.rpt,cannot read, \
	  $(CLOCK_LIMITS) $(CLOCK_CHAN_SESSION) CHAN_SPEF=$(CLOCK_BAD)/missing.spef MODE=func CORNER=SS)
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/chan_load/clock.rpt,FAIL .*skew within the partition, \
	  $(CLOCK_LIMITS) $(CLOCK_CHAN_SESSION) CHAN_SPEF=$(CLOCK_BAD)/chan_clock_load.spef MODE=func CORNER=SS)
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/chan_slew/clock.rpt,FAIL .*clock slew from core_clk, \
	  $(CLOCK_LIMITS) $(CLOCK_CHAN_SESSION) CHAN_SPEF=$(CHAN_FINAL_SPEF) EXTRA_SDC=$(CLOCK_BAD)/clock_slew_limit.sdc MODE=shift CORNER=TT)
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/top_ungated/clock.rpt,behind no regional gate, \
	  $(CLOCK_LIMITS) $(CLOCK_TOP_SESSION) TOP_NETLIST=$(CLOCK_BAD)/top_ungated_flop.v \
	  TOP_SPEF=$(CLOCK_BAD)/top_ungated_flop.spef MODE=func CORNER=SS)
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/top_second/clock.rpt,behind two or more regional gates, \
	  $(CLOCK_LIMITS) $(CLOCK_TOP_SESSION) TOP_NETLIST=$(CLOCK_BAD)/top_second_gate.v \
	  TOP_SPEF=$(CLOCK_BAD)/top_second_gate.spef MODE=func CORNER=SS)
	$(call clock_expect_failure,scripts/clock_check.tcl,$(CLOCK_BAD)/top_limits/clock.rpt,FAIL .*regional gate arrivals, \
	  CLOCK_INSERTION_PS=200 CLOCK_SKEW_BLOCK_PS=10 CLOCK_SKEW_PARTITION_PS=10 CLOCK_GATE_SPREAD_PS=0.1 \
	  CLOCK_PARTITION_TREE_PS=$(CLOCK_PARTITION_TREE_PS) CLOCK_PIN_SLEW_TT_PS=$(CLOCK_PIN_SLEW_TT_PS) \
	  $(CLOCK_TOP_SESSION) TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) MODE=func CORNER=SS)

check-flat-bad: $(CLOCK_BAD)/chan_clock_load.spef
	$(call clock_expect_failure,scripts/flat_timing.tcl,$(CLOCK_BAD)/flat_load/flat.rpt,FAIL .*hold slack, \
	  CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CLOCK_BAD)/chan_clock_load.spef \
	  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) MODE=func CORNER=SS)

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# One session a mode, corner and path delay, each with a row for every gate:
# the enable logic to ENA in func, scan_en to SE in shift. The top has the
# six regional gates, the partition its own local gates, 49 in the RTL
# (specification, clocking section).
GATE_ENABLES         ?= $(CLOCK_REPORTS)/gate_enables
GATE_ENABLES_CHAN    ?= $(CLOCK_REPORTS)/gate_enables_chan
GATE_ENABLE_SESSIONS := func:SS:max func:FF:min shift:SS:max shift:FF:min
CHAN_LOCAL_GATES     := 49

.PHONY: gate-enables gate-enables-chan gate-enables-bad gate-enables-chan-bad

# gate_enable_sessions REPORT_DIR, ROWS, ENVIRONMENT
# All sessions run. The target fails if any of them fails or if the table
# misses a row.
define gate_enable_sessions
	@mkdir -p $(1)
	@status=0; table=$(1)/gate_enables.txt; rows=$(1)/rows.txt; : > $$rows; \
	for session in $(GATE_ENABLE_SESSIONS); do \
	  IFS=: read -r mode corner delay <<< "$$session"; \
	  report=$(1)/gate_enables_$${mode}_$${corner}_$${delay}.rpt; \
	  echo "$(CLOCK_STA) scripts/gate_enables.tcl > $$report"; \
	  env $(3) BUILD=$(BUILD) MODE=$$mode CORNER=$$corner DELAY=$$delay \
	    $(CLOCK_STA) scripts/gate_enables.tcl > $$report 2>&1 || status=1; \
	  grep -E '^(FAIL|INFO|RESULT|Error)' $$report; \
	  grep -q '^RESULT PASS' $$report || status=1; \
	  grep -E '^(func|shift) ' $$report >> $$rows; \
	done; \
	{ grep -h -m1 '^mode ' $(1)/gate_enables_*.rpt | head -n1; cat $$rows; } > $$table; \
	count=$$(wc -l < $$rows); rm -f $$rows; \
	if [ $$count -ne $(2) ]; then \
	  echo "FAIL  $$count of $(2) gate enable paths in $$table"; status=1; \
	fi; \
	echo "Table of all paths: $$table"; \
	exit $$status
endef

gate-enables:
	$(call gate_enable_sessions,$(GATE_ENABLES),24, \
	  LEVEL=top TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF))

gate-enables-chan:
	$(call gate_enable_sessions,$(GATE_ENABLES_CHAN),$(shell echo $$((4 * $(CHAN_LOCAL_GATES)))), \
	  LEVEL=chan LOCAL_GATES=$(CHAN_LOCAL_GATES) CHAN_NETLIST=$(CHAN_FINAL_NETLIST) CHAN_SPEF=$(CHAN_FINAL_SPEF))

# core_clk cut from 1000 to 600 ps, which puts some core_clk edges only
# 200 ps after a cfg_clk edge, less than the enable register's own clock
# latency
$(CLOCK_BAD)/gate_enables_fast.sdc: constraints/amakihi_top_func.sdc
	@mkdir -p $(@D)
	sed 's/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period 600 /' $< > $@
	@grep -q '^create_clock -name core_clk -period 600 ' $@

# The CH2 gate's enable is tied high in a copy of the netlist, which leaves
# its ENA without a path. The copy is made here rather than by a rule of its
# own, because a rule on the final netlist would start the flow that
# builds it.
GATE_TIED := $(CLOCK_BAD)/gate_tied

gate-enables-bad: $(CLOCK_BAD)/gate_enables_fast.sdc
	@mkdir -p $(GATE_TIED)
	awk -v tied="1'b1" '/u_gate_ch2\.u_icg +\(/ { inside = 1 } \
	     inside && sub(/\.ENA\([^)]*\)/, ".ENA(" tied ")") { done = 1 } \
	     inside && /\);/ { inside = 0 } \
	     { print } \
	     END { exit !done }' $(TOP_FINAL_NETLIST) > $(GATE_TIED)/top_tied.v
	@if $(MAKE) --no-print-directory gate-enables TOP_FINAL_NETLIST=$(GATE_TIED)/top_tied.v \
	      GATE_ENABLES=$(GATE_TIED) > $(GATE_TIED)/make.log 2>&1; then \
	  echo "gate-enables passed a bad input, see $(GATE_TIED)/make.log"; exit 1; \
	elif ! grep -Eq 'FAIL .*u_gate_ch2.u_icg/ENA: no timed' $(GATE_TIED)/make.log; then \
	  echo "gate-enables failed, but not on the tied enable, see $(GATE_TIED)/make.log"; exit 1; \
	else \
	  grep -E '^(FAIL|Error)' $(GATE_TIED)/make.log; \
	  echo "gate-enables rejected $(GATE_TIED)/top_tied.v as expected"; \
	fi
	$(call clock_expect_failure,scripts/gate_enables.tcl,$(CLOCK_BAD)/gate_fast/gate_enables.rpt,FAIL .*setup slack -, \
	  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) BUILD=$(BUILD) \
	  SDC=$(CLOCK_BAD)/gate_enables_fast.sdc MODE=func CORNER=SS DELAY=max)

# A local gate's enable is tied high in one copy of the partition netlist
# and its test enable tied low in another. The first leaves ENA without a
# path in func, the second SE without one in shift.
GATE_LOCAL      := u_targets.u_local_gate_targets.u_icg
GATE_LOCAL_BAD  := $(CLOCK_BAD)/gate_local

# gate_tie NETLIST, GATE, PIN, VALUE, OUTPUT
define gate_tie
	awk -v gate='$(2)' -v tied="$(4)" 'index($$0, gate " (") || index($$0, gate "  (") { inside = 1 } \
	     inside && sub(/\.$(3)\([^)]*\)/, ".$(3)(" tied ")") { done = 1 } \
	     inside && /\);/ { inside = 0 } \
	     { print } \
	     END { exit !done }' $(1) > $(5)
endef

gate-enables-chan-bad:
	@mkdir -p $(GATE_LOCAL_BAD)
	$(call gate_tie,$(CHAN_FINAL_NETLIST),$(GATE_LOCAL),ENA,1'b1,$(GATE_LOCAL_BAD)/chan_enable_tied.v)
	$(call gate_tie,$(CHAN_FINAL_NETLIST),$(GATE_LOCAL),SE,1'b0,$(GATE_LOCAL_BAD)/chan_test_enable_tied.v)
	$(call clock_expect_failure,scripts/gate_enables.tcl,$(GATE_LOCAL_BAD)/enable/gate_enables.rpt,FAIL .*u_local_gate_targets.u_icg/ENA: no timed, \
	  LEVEL=chan LOCAL_GATES=$(CHAN_LOCAL_GATES) CHAN_NETLIST=$(GATE_LOCAL_BAD)/chan_enable_tied.v \
	  CHAN_SPEF=$(CHAN_FINAL_SPEF) BUILD=$(BUILD) MODE=func CORNER=SS DELAY=max)
	$(call clock_expect_failure,scripts/gate_enables.tcl,$(GATE_LOCAL_BAD)/test_enable/gate_enables.rpt,FAIL .*u_local_gate_targets.u_icg/SE: no timed, \
	  LEVEL=chan LOCAL_GATES=$(CHAN_LOCAL_GATES) CHAN_NETLIST=$(GATE_LOCAL_BAD)/chan_test_enable_tied.v \
	  CHAN_SPEF=$(CHAN_FINAL_SPEF) BUILD=$(BUILD) MODE=shift CORNER=FF DELAY=min)
