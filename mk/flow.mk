# ===========================================================================
# flow.mk : synthesis and layout stages of the slice and the top
# ===========================================================================
SLICE_BUILD := $(BUILD)/refit_slice
TOP_BUILD   := $(BUILD)/bvh_refit

FLOW_RTL_LIB   := rtl/lib/refit_pkg.sv $(filter-out rtl/lib/refit_pkg.sv,$(sort $(wildcard rtl/lib/*.sv)))
FLOW_RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
FLOW_RTL_TOP   := $(sort $(wildcard rtl/top/*.sv))

SLICE_LAYOUT := flow/platform.tcl flow/refit_slice/settings.tcl constraints/refit_slice.func.sdc

.PHONY: synth-slice synth-top floorplan-slice gpl-slice place-slice abstract-slice equivalence-slice \
        early-slice early-top check-slice check-slice-fault flow-ci FORCE

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage depends on a stamp that holds the hash of its inputs, rewritten only
# when that hash changes, so a stage is redone for new content and never for
# a new date alone.
define content_stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_logged,LOG,COMMAND) keeps the log and shows its end on a failure
run_logged = $(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth-slice: $(SLICE_BUILD)/1_synth.v
synth-top: $(TOP_BUILD)/1_synth.v

$(SLICE_BUILD)/1_synth.stamp: tools/synth.tcl constraints/refit_slice.func.sdc \
                              $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE) FORCE
	$(content_stamp)

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/1_synth.log,\
	  $(SYNTHESIZE) refit_slice $(SLICE_BUILD) $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE))
	@cat $(SLICE_BUILD)/reports/1_synth_results.rpt

$(TOP_BUILD)/1_synth.stamp: tools/synth.tcl constraints/bvh_refit.func.sdc \
                            $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE) $(FLOW_RTL_TOP) FORCE
	$(content_stamp)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	$(call run_logged,$(TOP_BUILD)/logs/1_synth.log,\
	  $(SYNTHESIZE) bvh_refit $(TOP_BUILD) $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE) $(FLOW_RTL_TOP))
	@cat $(TOP_BUILD)/reports/1_synth_results.rpt

# ---------------------------------------------------------------------------
# Slice floorplan
# ---------------------------------------------------------------------------
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb

$(SLICE_BUILD)/2_floorplan.stamp: $(SLICE_BUILD)/1_synth.v $(SLICE_LAYOUT) flow/refit_slice/floorplan.tcl \
                                  flow/refit_slice/pdn.tcl flow/refit_slice/scan_swap.tcl FORCE
	$(content_stamp)

$(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/2_floorplan.def &: $(SLICE_BUILD)/2_floorplan.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/2_floorplan.log,$(LAYOUT) flow/refit_slice/floorplan.tcl)

# ---------------------------------------------------------------------------
# Slice placement
# ---------------------------------------------------------------------------
gpl-slice: $(SLICE_BUILD)/3_1_global.odb
place-slice: $(SLICE_BUILD)/3_place.odb

$(SLICE_BUILD)/3_1_global.stamp: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_LAYOUT) \
                                 flow/refit_slice/global_place.tcl FORCE
	$(content_stamp)

$(SLICE_BUILD)/3_1_global.odb $(SLICE_BUILD)/3_1_global.def $(SLICE_BUILD)/3_1_global.v &: \
    $(SLICE_BUILD)/3_1_global.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/3_1_global.log,$(LAYOUT) flow/refit_slice/global_place.tcl)

$(SLICE_BUILD)/3_place.stamp: $(SLICE_BUILD)/3_1_global.odb $(SLICE_LAYOUT) flow/refit_slice/place.tcl FORCE
	$(content_stamp)

$(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/3_place.def $(SLICE_BUILD)/3_place.v &: $(SLICE_BUILD)/3_place.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/3_place.log,$(LAYOUT) flow/refit_slice/place.tcl)
	@cat $(SLICE_BUILD)/reports/3_place_slack.rpt
	@grep -E '^(Net|Percentage drop)' $(SLICE_BUILD)/logs/3_place.log

# ---------------------------------------------------------------------------
# Slice abstract for the top
# ---------------------------------------------------------------------------
# Taken from the placed slice until the routed one exists; its pins and
# outline are final from the floorplan on.
abstract-slice: $(SLICE_BUILD)/refit_slice.lef

$(SLICE_BUILD)/abstract.stamp: $(SLICE_BUILD)/3_place.odb flow/refit_slice/abstract.tcl FORCE
	$(content_stamp)

$(SLICE_BUILD)/refit_slice.lef: $(SLICE_BUILD)/abstract.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/abstract.log,$(LAYOUT) flow/refit_slice/abstract.tcl)

# ---------------------------------------------------------------------------
# Equivalence of the stitched netlist
# ---------------------------------------------------------------------------
equivalence-slice: $(SLICE_BUILD)/equivalence/proved

$(SLICE_BUILD)/equivalence.stamp: $(SLICE_BUILD)/3_1_global.v $(SLICE_BUILD)/1_synth.v tools/prove.sh \
                                  $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE) FORCE
	$(content_stamp)

$(SLICE_BUILD)/equivalence/proved: $(SLICE_BUILD)/equivalence.stamp
	rm -f $@
	$(call run_logged,$(SLICE_BUILD)/logs/equivalence.log,\
	  $(PROVE) refit_slice $(SLICE_BUILD)/equivalence $(SLICE_BUILD)/3_1_global.v $(SLICE_BUILD)/1_synth_stages \
	  clk $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE))
	tail -1 $(SLICE_BUILD)/logs/equivalence.log | tee $@

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
check-slice: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/3_place.odb
	CHECK_DATABASE=$(SLICE_BUILD)/2_floorplan.odb CHECK_STAGE=floorplan $(LAYOUT) flow/check_floorplan.tcl \
	  | grep -E '^(PASS|FAIL|[0-9]+ passed)'
	CHECK_DATABASE=$(SLICE_BUILD)/3_place.odb CHECK_STAGE=place $(LAYOUT) flow/check_floorplan.tcl \
	  | grep -E '^(PASS|FAIL|chain|[0-9]+ passed)'

# The check must fail on a floorplan with half its core, and on a placed slice
# with a turned macro, a moved pin, a supply pin on M7, an SRAM without supply
# vias, a cell in a keep-out, a broken chain and a flop cut from the scan
# enable tree.
check-slice-fault: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/3_place.odb
	@mkdir -p $(SLICE_BUILD)/fault
	CHECK_DATABASE=$(SLICE_BUILD)/2_floorplan.odb CHECK_STAGE=floorplan \
	  FAULT_DATABASE=$(SLICE_BUILD)/fault/2_floorplan.odb $(LAYOUT) flow/check_floorplan_fault.tcl \
	  > $(SLICE_BUILD)/fault/plant_floorplan.log 2>&1
	! CHECK_DATABASE=$(SLICE_BUILD)/fault/2_floorplan.odb CHECK_STAGE=floorplan $(LAYOUT) \
	  flow/check_floorplan.tcl > $(SLICE_BUILD)/fault/check_floorplan.log 2>&1
	grep -E '^FAIL starting utilization' $(SLICE_BUILD)/fault/check_floorplan.log | cut -c1-160
	CHECK_DATABASE=$(SLICE_BUILD)/3_place.odb CHECK_STAGE=place \
	  FAULT_DATABASE=$(SLICE_BUILD)/fault/3_place.odb $(LAYOUT) flow/check_floorplan_fault.tcl \
	  > $(SLICE_BUILD)/fault/plant_place.log 2>&1
	! CHECK_DATABASE=$(SLICE_BUILD)/fault/3_place.odb CHECK_STAGE=place $(LAYOUT) \
	  flow/check_floorplan.tcl > $(SLICE_BUILD)/fault/check_place.log 2>&1
	for item in 'macro keep-outs' 'macro orientation' 'grid reaches' 'pin edges' 'routing layers' \
	  'scan chains' 'scan enable'; do \
	  grep -E "^FAIL $$item" $(SLICE_BUILD)/fault/check_place.log | cut -c1-160; \
	done

# ---------------------------------------------------------------------------
# Early sign-off of the constraints
# ---------------------------------------------------------------------------
early-slice: $(SLICE_BUILD)/3_place.def
	signoff run signoff/refit_slice.toml --early $< --out $(BUILD)/signoff-early-slice

early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/bvh_refit.toml --early $< --out $(BUILD)/signoff-early-top

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
flow-ci: gpl-slice equivalence-slice place-slice check-slice check-slice-fault early-slice early-top
