# ===========================================================================
# flow.mk : synthesis and layout stages of the slice and the top
# ===========================================================================
SLICE_BUILD := $(BUILD)/refit_slice$(GRADE_SUFFIX)
TOP_BUILD   := $(BUILD)/bvh_refit$(GRADE_SUFFIX)

FLOW_RTL_LIB   := rtl/lib/refit_pkg.sv $(filter-out rtl/lib/refit_pkg.sv,$(sort $(wildcard rtl/lib/*.sv)))
FLOW_RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
FLOW_RTL_TOP   := $(sort $(wildcard rtl/top/*.sv))

SLICE_LAYOUT := flow/platform.tcl flow/refit_slice/settings.tcl $(SDC_DIR)/refit_slice.func.sdc \
                $(if $(FLOW_GRADE),$(sort flow/refit_slice/settings_$(GRADE_BASE).tcl flow/refit_slice/settings_$(FLOW_GRADE).tcl))

.PHONY: synth-slice synth-top floorplan-slice gpl-slice place-slice abstract-slice equivalence-slice \
        early-slice early-top check-slice check-slice-fault flow-ci FORCE \
        cts-slice grt-slice route-slice gds-slice views-slice clock-slew-slice clock-slew-slice-fault \
        timing-slice signoff-slice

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

$(SLICE_BUILD)/1_synth.stamp: tools/synth.tcl $(SDC_DIR)/refit_slice.func.sdc \
                              $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE) FORCE
	$(content_stamp)

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/1_synth.log,\
	  $(SYNTHESIZE) refit_slice $(SLICE_BUILD) $(FLOW_RTL_LIB) $(FLOW_RTL_SLICE))
	@cat $(SLICE_BUILD)/reports/1_synth_results.rpt

$(TOP_BUILD)/1_synth.stamp: tools/synth.tcl $(SDC_DIR)/bvh_refit.func.sdc \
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
# Slice clock tree and routing
# ---------------------------------------------------------------------------
SLICE_TIMING := $(SLICE_LAYOUT) $(SDC_DIR)/refit_slice.shift.sdc flow/refit_slice/scenes.tcl $(LAYOUT_HOOKS)
SLICE_RUN    := LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT)

cts-slice: $(SLICE_BUILD)/4_cts.odb
grt-slice: $(SLICE_BUILD)/5_1_grt.odb
route-slice: $(SLICE_BUILD)/5_2_route.odb

$(SLICE_BUILD)/4_cts.stamp: $(SLICE_BUILD)/3_place.odb $(SLICE_TIMING) flow/refit_slice/cts.tcl FORCE
	$(content_stamp)

$(SLICE_BUILD)/4_cts.odb $(SLICE_BUILD)/4_cts.def &: $(SLICE_BUILD)/4_cts.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/4_cts.log,$(SLICE_RUN) flow/refit_slice/cts.tcl)
	@grep -E '^(sram (clock|hold)|\[INFO RSZ-0032\])' $(SLICE_BUILD)/logs/4_cts.log
	@cat $(SLICE_BUILD)/reports/4_cts_slack.rpt

$(SLICE_BUILD)/5_1_grt.stamp: $(SLICE_BUILD)/4_cts.odb $(SLICE_TIMING) flow/refit_slice/global_route.tcl FORCE
	$(content_stamp)

$(SLICE_BUILD)/5_1_grt.odb $(SLICE_BUILD)/5_1_grt.guide &: $(SLICE_BUILD)/5_1_grt.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/5_1_grt.log,$(SLICE_RUN) flow/refit_slice/global_route.tcl)
	@grep -E 'GRT-9038|GRT-9011' $(SLICE_BUILD)/logs/5_1_grt.log
	@cat $(SLICE_BUILD)/reports/5_1_slack.rpt

$(SLICE_BUILD)/5_2_route.stamp: $(SLICE_BUILD)/5_1_grt.odb $(SLICE_TIMING) flow/refit_slice/route.tcl FORCE
	$(content_stamp)

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_2_route.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/5_2_route.log,$(SLICE_RUN) flow/refit_slice/route.tcl)
	@grep -E '^repair on extracted' $(SLICE_BUILD)/logs/5_2_route.log
	@grep -E '^Violations left|Number of violations = ' $(SLICE_BUILD)/logs/5_2_route.log | tail -1

# ---------------------------------------------------------------------------
# Slice fill, final database and GDS
# ---------------------------------------------------------------------------
gds-slice: $(SLICE_BUILD)/6_final.gds

$(SLICE_BUILD)/6_final.stamp: $(SLICE_BUILD)/5_2_route.odb $(SLICE_TIMING) flow/refit_slice/finish.tcl \
                              flow/refit_slice/stream.py FORCE
	$(content_stamp)

$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/6_final.spef &: \
    $(SLICE_BUILD)/6_final.stamp
	$(call run_logged,$(SLICE_BUILD)/logs/6_final.log,$(SLICE_RUN) flow/refit_slice/finish.tcl)
	@cat $(SLICE_BUILD)/reports/6_final_slack.rpt $(SLICE_BUILD)/reports/6_final_summary.rpt

# ---------------------------------------------------------------------------
# Slice abstract and timing views for the top
# ---------------------------------------------------------------------------
# Each corner's Liberty view is written in a session of its own.
SLICE_VIEWS := $(SLICE_BUILD)/refit_slice.lef $(foreach corner,slow typical fast,$(SLICE_BUILD)/refit_slice_$(corner).lib)

views-slice: $(SLICE_VIEWS)
abstract-slice: views-slice

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef flow/platform.tcl \
                            $(SDC_DIR)/refit_slice.func.sdc flow/refit_slice/views.tcl FORCE
	$(content_stamp)

$(SLICE_VIEWS) &: $(SLICE_BUILD)/views.stamp
	for view in lef slow typical fast; do \
	  $(call run_logged,$(SLICE_BUILD)/logs/views_$$view.log,VIEW=$$view $(LAYOUT) flow/refit_slice/views.tcl); \
	done

# ---------------------------------------------------------------------------
# Clock slew on the final layout
# ---------------------------------------------------------------------------
# The limit is the specification's clock transition, at every mode and corner.
# The check must fail on the same layout against a limit of 10 ps.
CLOCK_SLEW_LIMIT ?= 80
CLOCK_SLEW_CHECK  = for mode in func shift; do for corner in slow typical fast; do \
	  CHECK_DATABASE=$(SLICE_BUILD)/6_final.odb CHECK_SPEF=$(SLICE_BUILD)/6_final.spef \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIMIT=$(1) \
	  $(LAYOUT) flow/refit_slice/check_clock_slew.tcl > $(SLICE_BUILD)/logs/clock_slew_$${mode}_$${corner}.log 2>&1 \
	  || status=1; grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/clock_slew_$${mode}_$${corner}.log || status=1; \
	done; done; exit $${status:-0}

clock-slew-slice: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef
	$(call CLOCK_SLEW_CHECK,$(CLOCK_SLEW_LIMIT))

clock-slew-slice-fault: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef
	! ( $(call CLOCK_SLEW_CHECK,10) )

# ---------------------------------------------------------------------------
# Slice sign-off
# ---------------------------------------------------------------------------
# One whole run at a time; timing-slice is the short check between layouts.
timing-slice: $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds
	signoff run signoff/refit_slice$(GRADE_SUFFIX).toml --only slack,electrical -j $(THREADS) --out $(BUILD)/signoff-timing-slice$(GRADE_TAG)

# The clock slew check runs whatever the verdict, and either failing fails.
signoff-slice: $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds $(SLICE_VIEWS)
	status=0; \
	signoff run signoff/refit_slice$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-slice$(GRADE_TAG) || status=$$?; \
	$(MAKE) clock-slew-slice || status=1; \
	exit $$status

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
