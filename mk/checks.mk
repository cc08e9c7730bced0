# ===========================================================================
# checks.mk : own checks beside the sign-off command
# ===========================================================================
CHECKS_BUILD := $(BUILD)/checks$(GRADE_TAG)
FAULT_BUILD  := $(CHECKS_BUILD)/fault

# the levels' build folders, named here since this file is read first
CHECK_SLICE := $(BUILD)/refit_slice$(GRADE_SUFFIX)
CHECK_TOP   := $(BUILD)/bvh_refit$(GRADE_SUFFIX)
SLICE_FINAL := $(CHECK_SLICE)/6_final
TOP_FINAL   := $(CHECK_TOP)/6_final
TOP_EXISTS   = $(wildcard $(TOP_FINAL).odb)

# reports of the levels' whole sign-off runs
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff-slice$(GRADE_TAG)/report.json
TOP_SIGNOFF_REPORT   ?= $(BUILD)/signoff-top$(GRADE_TAG)/report.json

.PHONY: own-checks own-checks-fault targets-slice targets-top scan-shift-slice reset-fourstate \
        targets-slice-fault targets-top-fault scan-shift-slice-fault reset-fourstate-fault

# $(call check_step,LOG,PATTERN,COMMAND) runs one step of a check into its
# log and shows the lines that carry its verdict. The step fails when its
# command fails or its log holds no such line.
check_step = $(3) > $(1) 2>&1 || status=1; grep -E '$(2)' $(1) || status=1;

# $(call fault_step,LOG,PATTERN,COUNT,COMMAND) runs a check on a planted
# input. The step passes only when the check fails there and its log holds
# COUNT lines that say why.
fault_step = if $(4) > $(1) 2>&1; then echo "not caught: $(1)"; status=1; fi; \
             grep -E '$(2)' $(1) || true; \
             [ $$(grep -c -E '$(2)' $(1)) -eq $(3) ] || { echo "not caught as planted: $(1)"; status=1; };

# ---------------------------------------------------------------------------
# Targets of the final layouts
# ---------------------------------------------------------------------------
# SLVT share and hold buffers of each level, the slice's starting
# utilization, the channels and aspect of the top's strip, and the static
# drop of the levels summed per rail. The next stepping's figures are
# printed beside them.
SLICE_IR := slice $(SLICE_SIGNOFF_REPORT) $(SLICE_FINAL).def
TOP_IR   := top $(TOP_SIGNOFF_REPORT) $(TOP_FINAL).def

targets-slice:
	@mkdir -p $(CHECKS_BUILD)/slice
	@test -f $(SLICE_FINAL).odb || { echo "FAIL slice: no final layout at $(SLICE_FINAL).odb"; exit 1; }
	@status=0; \
	$(call check_step,$(CHECKS_BUILD)/slice/targets.log,^(PASS|FAIL|  ),\
	  CHECK_LEVEL=slice CHECK_DATABASE=$(SLICE_FINAL).odb $(LAYOUT) checks/targets.tcl) \
	$(call check_step,$(CHECKS_BUILD)/slice/floorplan.log,^(PASS starting|FAIL),\
	  CHECK_DATABASE=$(CHECK_SLICE)/2_floorplan.odb CHECK_STAGE=floorplan $(LAYOUT) flow/check_floorplan.tcl) \
	$(call check_step,$(CHECKS_BUILD)/slice/ir_drop.log,^(PASS|FAIL|  ),\
	  tclsh checks/ir_drop.tcl $(SLICE_IR)) \
	$(call check_step,$(CHECKS_BUILD)/slice/next_stepping.log,^(REPORT|FAIL|  ),\
	  CHECK_LEVEL=slice CHECK_DATABASE=$(SLICE_FINAL).odb CHECK_SPEF=$(SLICE_FINAL).spef \
	  CHECK_REPORTS=$(CHECKS_BUILD)/slice/next_stepping $(LAYOUT) checks/next_stepping.tcl) \
	exit $$status

targets-top:
	@mkdir -p $(CHECKS_BUILD)/top
	@test -f $(TOP_FINAL).odb || { echo "FAIL top: no final layout at $(TOP_FINAL).odb"; exit 1; }
	@status=0; \
	$(call check_step,$(CHECKS_BUILD)/top/targets.log,^(PASS|FAIL|  ),\
	  CHECK_LEVEL=top CHECK_DATABASE=$(TOP_FINAL).odb $(LAYOUT) checks/targets.tcl) \
	$(call check_step,$(CHECKS_BUILD)/top/ir_drop.log,^(PASS|FAIL|  ),\
	  tclsh checks/ir_drop.tcl $(SLICE_IR) $(TOP_IR)) \
	$(call check_step,$(CHECKS_BUILD)/top/next_stepping.log,^(REPORT|FAIL|  ),\
	  CHECK_LEVEL=top CHECK_DATABASE=$(TOP_FINAL).odb CHECK_SPEF=$(TOP_FINAL).spef \
	  CHECK_REPORTS=$(CHECKS_BUILD)/top/next_stepping $(TOP_VIEWS) $(LAYOUT) checks/next_stepping.tcl) \
	exit $$status

# Each target is planted in a copy of the final layout, the floorplan is cut
# to half its core, a report of the drop is raised past the limit, another
# is read against a layout that it was not made on, and the next stepping is
# run without its parasitics.
targets-slice-fault:
	@mkdir -p $(FAULT_BUILD)
	@status=0; \
	CHECK_LEVEL=slice CHECK_DATABASE=$(SLICE_FINAL).odb FAULT_DATABASE=$(FAULT_BUILD)/slice_final.odb \
	  $(LAYOUT) checks/targets_fault.tcl > $(FAULT_BUILD)/slice_plant.log 2>&1 || status=1; \
	CHECK_DATABASE=$(CHECK_SLICE)/2_floorplan.odb CHECK_STAGE=floorplan FAULT_DATABASE=$(FAULT_BUILD)/slice_floorplan.odb \
	  $(LAYOUT) flow/check_floorplan_fault.tcl > $(FAULT_BUILD)/slice_plant_floorplan.log 2>&1 || status=1; \
	sed -E 's/"text": "([0-9])/"text": "3\1/; s/"ir_drop_pct": ([0-9])/"ir_drop_pct": 3\1/' \
	  $(SLICE_SIGNOFF_REPORT) > $(FAULT_BUILD)/slice_report.json; \
	$(call fault_step,$(FAULT_BUILD)/slice_targets.log,^FAIL (SLVT|hold),2,\
	  CHECK_LEVEL=slice CHECK_DATABASE=$(FAULT_BUILD)/slice_final.odb $(LAYOUT) checks/targets.tcl) \
	$(call fault_step,$(FAULT_BUILD)/slice_floorplan.log,^FAIL starting,1,\
	  CHECK_DATABASE=$(FAULT_BUILD)/slice_floorplan.odb CHECK_STAGE=floorplan $(LAYOUT) flow/check_floorplan.tcl) \
	$(call fault_step,$(FAULT_BUILD)/slice_ir_raised.log,over the limit,2,\
	  tclsh checks/ir_drop.tcl slice $(FAULT_BUILD)/slice_report.json $(SLICE_FINAL).def) \
	$(call fault_step,$(FAULT_BUILD)/slice_ir_stale.log,not made on,1,\
	  tclsh checks/ir_drop.tcl slice $(SLICE_SIGNOFF_REPORT) $(CHECK_SLICE)/3_place.def) \
	$(call fault_step,$(FAULT_BUILD)/slice_next_stepping.log,cannot be read,1,\
	  CHECK_LEVEL=slice CHECK_DATABASE=$(SLICE_FINAL).odb CHECK_SPEF=$(FAULT_BUILD)/missing.spef \
	  CHECK_REPORTS=$(FAULT_BUILD)/next_stepping $(LAYOUT) checks/next_stepping.tcl) \
	exit $$status

targets-top-fault:
	@mkdir -p $(FAULT_BUILD)
	@test -f $(TOP_FINAL).odb || { echo "FAIL top: no final layout at $(TOP_FINAL).odb"; exit 1; }
	@status=0; \
	CHECK_LEVEL=top CHECK_DATABASE=$(TOP_FINAL).odb FAULT_DATABASE=$(FAULT_BUILD)/top_final.odb \
	  $(LAYOUT) checks/targets_fault.tcl > $(FAULT_BUILD)/top_plant.log 2>&1 || status=1; \
	$(call fault_step,$(FAULT_BUILD)/top_targets.log,^FAIL (SLVT|hold|channels|aspect),4,\
	  CHECK_LEVEL=top CHECK_DATABASE=$(FAULT_BUILD)/top_final.odb $(LAYOUT) checks/targets.tcl) \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift through the slice's final netlist
# ---------------------------------------------------------------------------
# The kit's cells are modelled from their Liberty functions. Clock gates
# have none there, so each gate of the netlist takes the project's model of
# the kit's gate under its own name. The cut netlist leaves open the scan
# input of one flop.
SCAN_BUILD    := $(CHECKS_BUILD)/scan
SCAN_NETLIST  ?= $(SLICE_FINAL).v
SCAN_CUT_FLOP := 5000
SCAN_MODELS   := $(sort $(wildcard tb/models/*.sv))
SCAN_GATE     := tb/models/ICGx1_ASAP7_75t_L.sv
CELL_LIBERTY  := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT,\
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*)))
SCAN_VERILATE := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps --x-initial unique \
                 --x-assign unique -Wno-fatal -Wno-lint -Wno-style

.PRECIOUS: $(SCAN_BUILD)/%/clock_gates.sv $(SCAN_BUILD)/%/refit_slice.v

$(SCAN_BUILD)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	$(call run_logged,$(SCAN_BUILD)/cells.log,\
	  yosys -q -p '$(foreach file,$^,read_liberty -ignore_miss_func $(file); )write_verilog -noattr $@')

$(SCAN_BUILD)/good/refit_slice.v: $(SCAN_NETLIST) checks/scan_netlist.tcl
	@mkdir -p $(@D)
	tclsh checks/scan_netlist.tcl $< $@

$(SCAN_BUILD)/cut/refit_slice.v: $(SCAN_NETLIST) checks/scan_netlist.tcl
	@mkdir -p $(@D)
	tclsh checks/scan_netlist.tcl $< $@ $(SCAN_CUT_FLOP)

$(SCAN_BUILD)/%/clock_gates.sv: $(SCAN_BUILD)/%/refit_slice.v $(SCAN_GATE)
	@model=$$(basename $(SCAN_GATE) .sv); \
	for gate in $$(grep -o -E '^\s*ICG\S+' $< | sort -u); do \
	  if [ $$gate != $$model ]; then sed "s/$$model/$$gate/g" $(SCAN_GATE); fi; \
	done > $@

$(SCAN_BUILD)/%/obj/scan_shift: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/%/clock_gates.sv $(SCAN_BUILD)/%/refit_slice.v \
                                $(SCAN_MODELS) checks/scan_shift_tb.sv
	width=$$(sed -n -E 's/^ *input \[([0-9]+):0\] scan_in;$$/\1/p' $(SCAN_BUILD)/$*/refit_slice.v); \
	test -n "$$width" || { echo "FAIL scan shift: no scan_in port in $(SCAN_BUILD)/$*/refit_slice.v"; exit 1; }; \
	$(call run_logged,$(SCAN_BUILD)/$*/build.log,\
	  $(SCAN_VERILATE) --top-module scan_shift_tb -GCHAINS=$$((width + 1)) -Mdir $(@D) -o scan_shift $(filter %.v %.sv,$^))

# $(call scan_shift,VARIANT) runs a build from random flop contents and
# shows its chains; its last line is the verdict
scan_shift = $(SCAN_BUILD)/$(1)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+1 \
	  +flops=$$(grep -c -E '^\s*SDF\S+\s' $(SCAN_BUILD)/$(1)/refit_slice.v) > $(SCAN_BUILD)/$(1)/run.log 2>&1; \
	grep -E '^(chain|SCAN)' $(SCAN_BUILD)/$(1)/run.log; \
	verdict=$$(grep -v '^- ' $(SCAN_BUILD)/$(1)/run.log | tail -n 1)

scan-shift-slice: $(SCAN_BUILD)/good/obj/scan_shift
	@$(call scan_shift,good); \
	[ "$$verdict" = "SCAN PASS" ]

scan-shift-slice-fault: $(SCAN_BUILD)/cut/obj/scan_shift
	@$(call scan_shift,cut); \
	[ "$$verdict" = "SCAN FAIL" ] && grep -q 'never returns' $(SCAN_BUILD)/cut/run.log

# ---------------------------------------------------------------------------
# Four-state reset of the top
# ---------------------------------------------------------------------------
# The fault removes the reset of the AXI4-Lite write response valid.
FOURSTATE_BUILD := $(CHECKS_BUILD)/fourstate
FOURSTATE_FILES := rtl/lib/refit_pkg.sv $(filter-out rtl/lib/refit_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
                   $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                   $(sort $(wildcard tb/models/*.sv)) checks/reset_fourstate_tb.sv
FOURSTATE_FAULT := $(FOURSTATE_BUILD)/fault/lite_regs.sv

# $(call fourstate,VARIANT,FILES) runs the simulation; its last line is the verdict
fourstate = printf '%s\n' $(2) > $(FOURSTATE_BUILD)/$(1).f; \
	run=0; $(SIMULATE_NO_ASSERT) -f $(FOURSTATE_BUILD)/$(1).f --top reset_fourstate_tb \
	  > $(FOURSTATE_BUILD)/$(1).log 2>&1 || run=$$?; \
	grep -E '(is [xz01]+$$|cycles checked|^FOURSTATE)' $(FOURSTATE_BUILD)/$(1).log; \
	verdict=$$(tail -n 1 $(FOURSTATE_BUILD)/$(1).log)

reset-fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	@$(call fourstate,good,$(FOURSTATE_FILES)); \
	[ $$run -eq 0 ] && [ "$$verdict" = "FOURSTATE PASS" ]

reset-fourstate-fault:
	@mkdir -p $(dir $(FOURSTATE_FAULT))
	@sed '/if (!lite_rst_n) begin/,/end else begin/{/^ *bvalid_q <= 1.b0;$$/d}' rtl/top/lite_regs.sv > $(FOURSTATE_FAULT)
	@[ $$(diff rtl/top/lite_regs.sv $(FOURSTATE_FAULT) | grep -c '^<') -eq 1 ] || { echo "fault not planted"; exit 1; }
	@$(call fourstate,fault,$(subst rtl/top/lite_regs.sv,$(FOURSTATE_FAULT),$(FOURSTATE_FILES))); \
	[ $$run -eq 0 ] && [ "$$verdict" = "FOURSTATE FAIL" ] && grep -q 's_axil_bvalid is' $(FOURSTATE_BUILD)/fault.log

# ---------------------------------------------------------------------------
# All own checks
# ---------------------------------------------------------------------------
# The top's checks run once its final layout exists. Completion latency is
# the testbench's own check, and latency-bad-limit its failing case.
OWN_CHECKS = targets-slice $(if $(TOP_EXISTS),targets-top flat-timing scan-shift-top) scan-shift-slice reset-fourstate \
             latency replay-order
OWN_FAULTS = targets-slice-fault $(if $(TOP_EXISTS),targets-top-fault flat-timing-fault scan-shift-top-fault) \
             scan-shift-slice-fault reset-fourstate-fault latency-bad-limit replay-order-fault

# $(call run_checks,TARGETS) runs each target into its log, then lists the
# verdicts and times; any failure fails the run
define run_checks
	@mkdir -p $(CHECKS_BUILD)
	$(if $(TOP_EXISTS),,@echo "top: no final layout at $(TOP_FINAL).odb, so its targets and fault are not run")
	@status=0; \
	for check in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS_BUILD)/$$check.log 2>&1; then result=PASS; \
	  else result=FAIL; status=1; fi; \
	  printf '%-24s %s %5d s\n' $$check $$result $$(( $$(date +%s) - start )); \
	  grep -v -E '^(make|mkdir|tclsh|verilator|yosys|for |model=|width=)' $(CHECKS_BUILD)/$$check.log \
	    | grep -E '^(PASS|FAIL|REPORT|Error|chain|SCAN|TRACE|FOURSTATE|cycle|not caught|  |[0-9]+ cycles|limit=)' \
	    | sed 's/^/    /' || true; \
	done; \
	exit $$status
endef

own-checks:
	$(call run_checks,$(OWN_CHECKS))

own-checks-fault:
	$(call run_checks,$(OWN_FAULTS))

# ---------------------------------------------------------------------------
# Skew allowed between the clock pins
# ---------------------------------------------------------------------------
# The slack of every path between core_clk and lite_clk, in both directions,
# in each delivered configuration of the top, timed from the inputs of its
# whole sign-off run: the layout, the extraction and the constraints that
# its timer resolved. The router's timer reads these paths up to 1.0 ps
# apart from sign-off's timer on the same inputs, so the open timer that
# sign-off runs times them, and each session must agree with the run's own
# endpoint slacks. The fault cuts the base's extraction after its first
# 10,000 nets, and the session must then disagree with the run.
OPEN_TIMER   := openroad -threads 1 -no_splash -exit
SKEW_BUILD   := $(BUILD)/checks/clock_pin_skew
SKEW_CONFIGS := base eco 8533 8533b metal
SKEW_CORNERS := SS TT FF
# name, sign-off run, slice views, grade
skew_base  := $(BUILD)/signoff-top       $(BUILD)/refit_slice/refit_slice
skew_eco   := $(BUILD)/signoff-top-eco   $(BUILD)/refit_slice_eco/refit_slice
skew_8533  := $(BUILD)/signoff-top-8533  $(BUILD)/refit_slice_8533/refit_slice 8533
skew_8533b := $(BUILD)/signoff-top-8533b $(BUILD)/refit_slice_8533b/refit_slice 8533b
skew_metal := $(BUILD)/signoff-metal     $(BUILD)/refit_slice_8533b/refit_slice 8533b

# $(call skew_session,CONFIG,CORNER,FOLDER,SETTINGS)
skew_session = SKEW_RUN=$(word 1,$(skew_$(1))) SKEW_SLICE_VIEWS=$(word 2,$(skew_$(1))) \
	  FLOW_GRADE=$(word 3,$(skew_$(1))) SKEW_CORNER=$(2) SKEW_TSV=$(3)/$(1)_$(2).tsv $(4) \
	  $(OPEN_TIMER) checks/clock_pin_skew.tcl

.PHONY: clock-pin-skew clock-pin-skew-fault

# The corners of a configuration run side by side; each session's last
# line is its verdict.
clock-pin-skew:
	@mkdir -p $(SKEW_BUILD)
	@status=0; \
	for config in $(SKEW_CONFIGS); do \
	  $(MAKE) --no-print-directory clock-pin-skew-$$config || status=1; \
	done; \
	python3 checks/clock_pin_skew.py $(SKEW_BUILD) $(SKEW_CONFIGS) || status=1; \
	exit $$status

clock-pin-skew-%: FORCE
	@mkdir -p $(SKEW_BUILD)
	@$(if $(skew_$*),,echo "FAIL $*: no such configuration"; exit 1;) \
	status=0; \
	$(foreach k,$(SKEW_CORNERS),( $(call skew_session,$*,$(k),$(SKEW_BUILD)) > $(SKEW_BUILD)/$*_$(k).log 2>&1 ) &) \
	wait; \
	for corner in $(SKEW_CORNERS); do \
	  log=$(SKEW_BUILD)/$*_$$corner.log; \
	  grep -E '^(PASS|FAIL)' $$log | sed 's/^/$* /'; \
	  case "$$(tail -n 1 $$log)" in PASS*) ;; FAIL*) status=1 ;; \
	    *) echo "$* FAIL $$corner: no verdict in $$log"; status=1 ;; esac; \
	done; \
	exit $$status

clock-pin-skew-fault:
	@mkdir -p $(SKEW_BUILD)/fault
	@awk '/^\*D_NET/ { nets++ } nets > 10000 { exit } { print }' $(word 1,$(skew_base))/parasitics/SS.spef \
	  > $(SKEW_BUILD)/fault/cut.spef
	@status=0; \
	$(call fault_step,$(SKEW_BUILD)/fault/cut.log,^FAIL SS: the session does not agree with the run,1,\
	  $(call skew_session,base,SS,$(SKEW_BUILD)/fault,SKEW_SPEF=$(SKEW_BUILD)/fault/cut.spef)) \
	exit $$status
