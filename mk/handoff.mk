# ===========================================================================
# handoff.mk : top views, shift views and the hand-off set
# ===========================================================================
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK  = $(HANDOFF)/work

.PHONY: views-top views-top-fault views-slice-shift views-top-shift handoff handoff-base handoff-eco \
        handoff-8533 handoff-build-8533 handoff-8533b handoff-build-8533b handoff-8533b-metal \
        handoff-fault

# ---------------------------------------------------------------------------
# Top abstract and timing views
# ---------------------------------------------------------------------------
# Each corner's Liberty view is written in a session of its own, which reads
# the slice's view of the same corner. The run time and peak memory of each
# session are kept beside its log.
TOP_VIEW_LOGS  := $(TOP_BUILD)/views/logs
TOP_VIEW_FILES := $(TOP_BUILD)/bvh_refit.lef $(foreach corner,slow typical fast,$(TOP_BUILD)/bvh_refit_$(corner).lib)
TOP_VIEW_ORDER := $(foreach corner,fast typical slow,$(TOP_BUILD)/bvh_refit_$(corner).lib)
MEASURE         = /usr/bin/time -f '%e %M' -o $(1)

$(TOP_BUILD)/views/views.stamp: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(SLICE_VIEWS) \
                                flow/platform.tcl $(SDC_DIR)/bvh_refit.func.sdc flow/bvh_refit/views.tcl FORCE
	$(content_stamp)

$(TOP_VIEW_FILES) &: $(TOP_BUILD)/views/views.stamp
	for view in lef slow typical fast; do \
	  $(call run_logged,$(TOP_VIEW_LOGS)/views_$$view.log,\
	    VIEW=$$view SLICE_VIEWS=$(SLICE_BUILD)/refit_slice $(call MEASURE,$(TOP_VIEW_LOGS)/views_$$view.usage) \
	    $(LAYOUT) flow/bvh_refit/views.tcl); \
	  awk -v view=$$view '{ printf "view %-8s %6.0f s %6.1f GB\n", view, $$1, $$2 / 1048576 }' \
	    $(TOP_VIEW_LOGS)/views_$$view.usage; \
	done

# The fast view's clock-to-output arcs must be shorter than the typical
# view's, and those shorter than the slow view's.
views-top: $(TOP_VIEW_FILES)
	$(call run_logged,$(TOP_VIEW_LOGS)/views_check.log,\
	  VIEW=check CHECK_VIEWS="$(TOP_VIEW_ORDER)" $(LAYOUT) flow/bvh_refit/views.tcl)
	@grep -E '^(PASS|FAIL|  )' $(TOP_VIEW_LOGS)/views_check.log

# The check must fail with the slow view given as the fast one.
views-top-fault: $(TOP_VIEW_FILES)
	! VIEW=check CHECK_VIEWS="$(TOP_BUILD)/bvh_refit_slow.lib $(wordlist 2,3,$(TOP_VIEW_ORDER))" \
	  $(LAYOUT) flow/bvh_refit/views.tcl > $(TOP_VIEW_LOGS)/views_check_fault.log 2>&1
	grep -E '^FAIL' $(TOP_VIEW_LOGS)/views_check_fault.log

# ---------------------------------------------------------------------------
# Timing views of the shift mode
# ---------------------------------------------------------------------------
# Written as the func views are, one corner a session, from each level's
# shift constraints. The top's session reads the slice's shift view of the
# same corner, and the top's views are checked for corner order.
SLICE_SHIFT_VIEWS := $(foreach corner,slow typical fast,$(SLICE_BUILD)/refit_slice_shift_$(corner).lib)
TOP_SHIFT_VIEWS   := $(foreach corner,slow typical fast,$(TOP_BUILD)/bvh_refit_shift_$(corner).lib)
TOP_SHIFT_ORDER   := $(foreach corner,fast typical slow,$(TOP_BUILD)/bvh_refit_shift_$(corner).lib)

views-slice-shift: $(SLICE_SHIFT_VIEWS)

$(SLICE_BUILD)/views_shift.stamp: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef flow/platform.tcl \
                                  $(SDC_DIR)/refit_slice.shift.sdc flow/refit_slice/views.tcl FORCE
	$(content_stamp)

$(SLICE_SHIFT_VIEWS) &: $(SLICE_BUILD)/views_shift.stamp
	for view in slow typical fast; do \
	  $(call run_logged,$(SLICE_BUILD)/logs/views_shift_$$view.log,\
	    VIEW=$$view VIEW_MODE=shift $(LAYOUT) flow/refit_slice/views.tcl); \
	done

views-top-shift: $(TOP_SHIFT_VIEWS)
	$(call run_logged,$(TOP_VIEW_LOGS)/views_shift_check.log,\
	  VIEW=check CHECK_VIEWS="$(TOP_SHIFT_ORDER)" $(LAYOUT) flow/bvh_refit/views.tcl)
	@grep -E '^(PASS|FAIL|  )' $(TOP_VIEW_LOGS)/views_shift_check.log

$(TOP_BUILD)/views/views_shift.stamp: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(SLICE_SHIFT_VIEWS) \
                                      flow/platform.tcl $(SDC_DIR)/bvh_refit.shift.sdc flow/bvh_refit/views.tcl FORCE
	$(content_stamp)

$(TOP_SHIFT_VIEWS) &: $(TOP_BUILD)/views/views_shift.stamp
	for view in slow typical fast; do \
	  $(call run_logged,$(TOP_VIEW_LOGS)/views_shift_$$view.log,\
	    VIEW=$$view VIEW_MODE=shift SLICE_VIEWS=$(SLICE_BUILD)/refit_slice \
	    $(call MEASURE,$(TOP_VIEW_LOGS)/views_shift_$$view.usage) $(LAYOUT) flow/bvh_refit/views.tcl); \
	  awk -v view=shift_$$view '{ printf "view %-14s %6.0f s %6.1f GB\n", view, $$1, $$2 / 1048576 }' \
	    $(TOP_VIEW_LOGS)/views_shift_$$view.usage; \
	done

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------
# Each revision names the targets that build it, its build folder of each
# level, the constraints of a level and mode, the parasitics' file name (a %
# in it stands for the corner) and the scripts that go with it. The next
# stepping's names follow its own build and can be set on the command line.
# Its build is not run from here.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

HANDOFF_base_needs       ?= views-slice views-top views-slice-shift views-top-shift \
                            $(SLICE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds
HANDOFF_base_refit_slice  = $(SLICE_BUILD)
HANDOFF_base_bvh_refit    = $(TOP_BUILD)
HANDOFF_base_constraints  = constraints/$(1).$(2).sdc
HANDOFF_base_spef         = 6_final.spef
HANDOFF_base_scripts      =

HANDOFF_eco_needs        ?= eco-views-slice eco-views-top eco-views-slice-shift eco-views-top-shift \
                            $(BUILD)/refit_slice_eco/6_final.gds $(BUILD)/bvh_refit_eco/6_final.gds
HANDOFF_eco_refit_slice  ?= $(BUILD)/refit_slice_eco
HANDOFF_eco_bvh_refit    ?= $(BUILD)/bvh_refit_eco
HANDOFF_eco_constraints   = constraints/eco/$(1).$(2).sdc
HANDOFF_eco_spef         ?= 6_final.spef
HANDOFF_eco_scripts       = flow/$(1)/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl

# The LPDDR5X-8533 grade is built by make with FLOW_GRADE=8533, whose
# targets follow the grade's build folders and constraints.
HANDOFF_8533_needs        ?= handoff-build-8533
HANDOFF_8533_refit_slice  ?= $(BUILD)/refit_slice_8533
HANDOFF_8533_bvh_refit    ?= $(BUILD)/bvh_refit_8533
HANDOFF_8533_constraints   = constraints/8533/$(1).$(2).sdc
HANDOFF_8533_spef         ?= 6_final.spef
HANDOFF_8533_scripts       =

handoff-build-8533:
	$(MAKE) FLOW_GRADE=8533 views-slice views-top views-slice-shift views-top-shift gds-slice gds-top

# Revision B of the grade adds each level's spare map.
HANDOFF_8533b_needs       ?= handoff-build-8533b
HANDOFF_8533b_refit_slice ?= $(BUILD)/refit_slice_8533b
HANDOFF_8533b_bvh_refit   ?= $(BUILD)/bvh_refit_8533b
HANDOFF_8533b_constraints  = constraints/8533/$(1).$(2).sdc
HANDOFF_8533b_spef        ?= 6_final.spef
HANDOFF_8533b_scripts      = $(HANDOFF_8533b_$(1))/spares.csv

handoff-build-8533b:
	$(MAKE) FLOW_GRADE=8533b views-slice views-top views-slice-shift views-top-shift gds-slice gds-top \
	  spare-map-slice spare-map-top

# The metal change of revision B changes the top alone, whose folder also
# gives the change's script and report.
HANDOFF_8533b_metal_needs       ?= views-metal gds-metal
HANDOFF_8533b_metal_refit_slice ?= $(BUILD)/refit_slice_8533b
HANDOFF_8533b_metal_bvh_refit   ?= $(BUILD)/bvh_refit_8533b_metal
HANDOFF_8533b_metal_constraints  = constraints/8533/$(1).$(2).sdc
HANDOFF_8533b_metal_spef        ?= 6_final.spef
HANDOFF_8533b_metal_scripts      = $(BUILD)/$(1)_8533b/spares.csv \
                                   $(if $(filter bvh_refit,$(1)),flow/bvh_refit/metal_eco.tcl \
                                     $(HANDOFF_8533b_metal_bvh_refit)/reports/metal_change.rpt)

# ---------------------------------------------------------------------------
# Standalone constraints
# ---------------------------------------------------------------------------
# $(call handoff_session,LOG,COMMAND) runs one session, shows its verdict
# and fails where the last line of the log is no PASS
handoff_session = $(2) > $(1) 2>&1 || status=1; \
	grep -E '^(arrival|PASS|FAIL)' $(1) || true; \
	case "$$(tail -n 1 $(1))" in PASS*) ;; \
	  FAIL*) grep -E '^  ' $(1) || true; status=1 ;; \
	  *) echo "FAIL no verdict in $(1)"; status=1 ;; esac;

# $(call handoff_sdc,REVISION,LEVEL) writes the hand-off constraints of
# every mode and corner of a level, then times every port under them and
# under the project's constraints, which must agree within 1 ps
handoff_sdc = folder=$(HANDOFF_$(1)_$(2)); work=$(HANDOFF_WORK)/$(1)/$(2); mkdir -p $$work/logs; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$(2).$$mode.$$corner; spef=$$folder/$(HANDOFF_$(1)_spef); spef=$${spef//\%/$$corner}; \
	  source=$(call HANDOFF_$(1)_constraints,$(2),$$mode); \
	  export SLICE_VIEWS=$(HANDOFF_$(1)_refit_slice)/refit_slice; \
	  $(call handoff_session,$$work/logs/$$name.generate.log,\
	    HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DATABASE=$$folder/6_final.odb \
	    HANDOFF_SPEF=$$spef HANDOFF_SDC=$$source HANDOFF_OUTPUT=$$work/$$name.sdc \
	    $(LAYOUT) flow/handoff_sdc.tcl) \
	  export CHECK_LEVEL=$(2) CHECK_CORNER=$$corner CHECK_DATABASE=$$folder/6_final.odb CHECK_SPEF=$$spef; \
	  $(call handoff_session,$$work/logs/$$name.project.log,\
	    CHECK_SDC=$$source CHECK_SLACKS=$$work/$$name.project.tsv $(LAYOUT) checks/handoff_sdc.tcl) \
	  $(call handoff_session,$$work/logs/$$name.check.log,\
	    CHECK_SDC=$$work/$$name.sdc CHECK_SLACKS=$$work/$$name.handoff.tsv CHECK_AGAINST=$$work/$$name.project.tsv \
	    $(LAYOUT) checks/handoff_sdc.tcl) \
	done; done;

# ---------------------------------------------------------------------------
# Hand-off set
# ---------------------------------------------------------------------------
# $(call handoff_views,REVISION,LEVEL) pairs each view's file with its name
# in the hand-off folder: parasitics by corner where the name has a %
handoff_spef  = $(if $(findstring %,$(HANDOFF_$(1)_spef)),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_$(2))/$(subst %,$(corner),$(HANDOFF_$(1)_spef)):$(2)_$(corner).spef),\
	$(HANDOFF_$(1)_$(2))/$(HANDOFF_$(1)_spef):$(2).spef)
handoff_views = $(HANDOFF_$(1)_$(2))/6_final.gds:$(2).gds $(HANDOFF_$(1)_$(2))/$(2).lef:$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_$(2))/$(2)_$(corner).lib:$(2)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_$(2))/$(2)_shift_$(corner).lib:$(2)_shift_$(corner).lib) \
	$(HANDOFF_$(1)_$(2))/6_final.v:$(2).v $(call handoff_spef,$(1),$(2)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_WORK)/$(1)/$(2)/$(2).$(mode).$(corner).sdc:$(2).$(mode).$(corner).sdc)) \
	$(foreach script,$(call HANDOFF_$(1)_scripts,$(2)),$(script):$(notdir $(script)))

# $(call gather,FOLDER,PAIRS) copies the views into a fresh folder, lists
# each with its size, and fails if any is missing or empty
gather = rm -rf $(1); mkdir -p $(1); status=0; \
	for pair in $(2); do \
	  source=$${pair%%:*}; target=$(1)/$${pair\#\#*:}; \
	  if [ -s $$source ]; then \
	    cp $$source $$target; printf '%12d  %s\n' $$(stat -c %s $$target) $$target; \
	  elif [ -e $$source ]; then \
	    printf '%12s  %s (%s)\n' empty $$target $$source; status=1; \
	  else \
	    printf '%12s  %s (%s)\n' missing $$target $$source; status=1; \
	  fi; \
	done; \
	exit $$status

# $(call view_name,LEVEL,MODE) is the stem of a level's Liberty views of a
# mode, in which the func mode is not named
view_name = $(1)$(if $(filter-out func,$(2)),_$(2))

# $(call handoff_revision,REVISION) checks the corner order of both levels'
# Liberty views of each mode, writes and checks the standalone constraints,
# and gathers the set into HANDOFF/REVISION/LEVEL. Every step runs, and any
# failure fails the whole.
handoff_revision = mkdir -p $(HANDOFF_WORK)/$(1); status=0; \
	$(foreach level,refit_slice bvh_refit,$(foreach mode,$(HANDOFF_MODES),\
	  log=$(HANDOFF_WORK)/$(1)/corner_order_$(call view_name,$(level),$(mode)).log; \
	  VIEW=check CHECK_VIEWS="$(foreach corner,fast typical slow,$(HANDOFF_$(1)_$(level))/$(call view_name,$(level),$(mode))_$(corner).lib)" \
	    $(LAYOUT) flow/bvh_refit/views.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$log || { echo "FAIL corner order $(level) $(mode): no verdict in $$log"; status=1; };)) \
	$(call handoff_sdc,$(1),refit_slice) \
	$(call handoff_sdc,$(1),bvh_refit) \
	( $(call gather,$(HANDOFF)/$(1)/refit_slice,$(call handoff_views,$(1),refit_slice)) ) || status=1; \
	( $(call gather,$(HANDOFF)/$(1)/bvh_refit,$(call handoff_views,$(1),bvh_refit)) ) || status=1; \
	exit $$status

# Every revision is gathered whatever the others' verdicts. The netlist and
# SPEF of each level are written by the step that writes its GDS. The base
# and the next stepping are made with no grade set, since FLOW_GRADE would
# move the base's folders and the settings of every session.
handoff:
	status=0; \
	$(MAKE) FLOW_GRADE= handoff-base || status=1; \
	$(MAKE) FLOW_GRADE= handoff-eco || status=1; \
	$(MAKE) FLOW_GRADE= handoff-8533 || status=1; \
	$(MAKE) FLOW_GRADE= handoff-8533b || status=1; \
	$(MAKE) FLOW_GRADE= handoff-8533b-metal || status=1; \
	exit $$status

handoff-base: $(HANDOFF_base_needs)
	@$(call handoff_revision,base)

handoff-eco: $(HANDOFF_eco_needs)
	@$(call handoff_revision,eco)

handoff-8533: $(HANDOFF_8533_needs)
	@$(call handoff_revision,8533)

handoff-8533b: $(HANDOFF_8533b_needs)
	@$(call handoff_revision,8533b)

handoff-8533b-metal: $(HANDOFF_8533b_metal_needs)
	@$(call handoff_revision,8533b_metal)

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# The gathering must fail on an empty LEF and a missing netlist. The
# writing of standalone constraints must refuse a budget in a form that it
# does not know (an added delay), and their check must fail on one output
# budget moved by 2 ps and on a file that still sources the sign-off
# command's procedures.
HANDOFF_FAULT := $(HANDOFF)/fault

# The slice's routed database is read as it stands, and is not built here.
handoff-fault:
	rm -rf $(HANDOFF_FAULT); mkdir -p $(HANDOFF_FAULT)/input $(HANDOFF_FAULT)/logs; touch $(HANDOFF_FAULT)/input/empty.lef
	@! ( $(call gather,$(HANDOFF_FAULT)/output,constraints/bvh_refit.func.sdc:bvh_refit.func.sdc \
	    $(HANDOFF_FAULT)/input/empty.lef:bvh_refit.lef $(HANDOFF_FAULT)/input/none.v:bvh_refit.v) )
	@status=0; export CHECK_LEVEL=refit_slice CHECK_CORNER=slow \
	  CHECK_DATABASE=$(SLICE_BUILD)/6_final.odb CHECK_SPEF=$(SLICE_BUILD)/6_final.spef; \
	$(call handoff_session,$(HANDOFF_FAULT)/logs/generate.log,\
	  HANDOFF_LEVEL=refit_slice HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_DATABASE=$(SLICE_BUILD)/6_final.odb \
	  HANDOFF_SPEF=$(SLICE_BUILD)/6_final.spef HANDOFF_SDC=constraints/refit_slice.func.sdc \
	  HANDOFF_OUTPUT=$(HANDOFF_FAULT)/input/refit_slice.func.slow.sdc $(LAYOUT) flow/handoff_sdc.tcl) \
	$(call handoff_session,$(HANDOFF_FAULT)/logs/project.log,\
	  CHECK_SDC=constraints/refit_slice.func.sdc CHECK_SLACKS=$(HANDOFF_FAULT)/project.tsv \
	  $(LAYOUT) checks/handoff_sdc.tcl) \
	awk '!moved && /^set_output_delay .* -max / { $$5 = sprintf("%.3f", $$5 + 2); moved = 1 } { print }' \
	  $(HANDOFF_FAULT)/input/refit_slice.func.slow.sdc > $(HANDOFF_FAULT)/input/moved_budget.sdc; \
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_FAULT)/input/refit_slice.func.slow.sdc; } \
	  > $(HANDOFF_FAULT)/input/sourced_procedures.sdc; \
	sed '0,/-max $$link_budget/s//-add_delay -max $$link_budget/' constraints/refit_slice.func.sdc \
	  > $(HANDOFF_FAULT)/input/added_delay.sdc; \
	[ $$(diff constraints/refit_slice.func.sdc $(HANDOFF_FAULT)/input/added_delay.sdc | grep -c '^>') -eq 1 ] \
	  || { echo "added delay not planted"; status=1; }; \
	[ $$(diff $(HANDOFF_FAULT)/input/refit_slice.func.slow.sdc $(HANDOFF_FAULT)/input/moved_budget.sdc \
	  | grep -c '^>') -eq 1 ] || { echo "budget not moved"; status=1; }; \
	$(call fault_step,$(HANDOFF_FAULT)/logs/moved_budget.log,^FAIL port slack .* 1 differ,1,\
	  CHECK_SDC=$(HANDOFF_FAULT)/input/moved_budget.sdc CHECK_SLACKS=$(HANDOFF_FAULT)/moved_budget.tsv \
	  CHECK_AGAINST=$(HANDOFF_FAULT)/project.tsv $(LAYOUT) checks/handoff_sdc.tcl) \
	$(call fault_step,$(HANDOFF_FAULT)/logs/sourced_procedures.log,^FAIL .*does not stand alone,1,\
	  CHECK_SDC=$(HANDOFF_FAULT)/input/sourced_procedures.sdc CHECK_SLACKS=$(HANDOFF_FAULT)/sourced_procedures.tsv \
	  CHECK_AGAINST=$(HANDOFF_FAULT)/project.tsv $(LAYOUT) checks/handoff_sdc.tcl) \
	$(call fault_step,$(HANDOFF_FAULT)/logs/added_delay.log,^FAIL .*cannot be written as plain constraints,1,\
	  HANDOFF_LEVEL=refit_slice HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_DATABASE=$(SLICE_BUILD)/6_final.odb \
	  HANDOFF_SPEF=$(SLICE_BUILD)/6_final.spef HANDOFF_SDC=$(HANDOFF_FAULT)/input/added_delay.sdc \
	  HANDOFF_OUTPUT=$(HANDOFF_FAULT)/output/added_delay.sdc $(LAYOUT) flow/handoff_sdc.tcl) \
	exit $$status
