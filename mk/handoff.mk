# ===========================================================================
# handoff.mk : top views and the hand-off set of both levels
# ===========================================================================
HANDOFF := $(BUILD)/handoff

.PHONY: views-top views-top-fault handoff handoff-fault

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
                                flow/platform.tcl constraints/bvh_refit.func.sdc flow/bvh_refit/views.tcl FORCE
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
# Hand-off set
# ---------------------------------------------------------------------------
# $(call handoff_views,LEVEL,LEVEL_BUILD) pairs each view's file with its
# name in the hand-off folder
handoff_views = $(2)/6_final.gds:$(1).gds $(2)/$(1).lef:$(1).lef \
                $(foreach corner,slow typical fast,$(2)/$(1)_$(corner).lib:$(1)_$(corner).lib) \
                $(2)/6_final.v:$(1).v $(2)/6_final.spef:$(1).spef \
                $(foreach mode,func shift,constraints/$(1).$(mode).sdc:$(1).$(mode).sdc)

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

# The netlist and SPEF of each level are written by the step that writes its
# GDS. Both levels' views are also checked for corner order.
handoff: views-slice views-top $(SLICE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	$(call run_logged,$(HANDOFF)/check_slice.log,\
	  VIEW=check CHECK_VIEWS="$(foreach corner,fast typical slow,$(SLICE_BUILD)/refit_slice_$(corner).lib)" \
	  $(LAYOUT) flow/bvh_refit/views.tcl)
	@grep -E '^(PASS|FAIL)' $(HANDOFF)/check_slice.log
	@status=0; \
	( $(call gather,$(HANDOFF)/refit_slice,$(call handoff_views,refit_slice,$(SLICE_BUILD))) ) || status=1; \
	( $(call gather,$(HANDOFF)/bvh_refit,$(call handoff_views,bvh_refit,$(TOP_BUILD))) ) || status=1; \
	exit $$status

# The gathering must fail on an empty LEF and a missing netlist.
handoff-fault:
	rm -rf $(HANDOFF)/fault; mkdir -p $(HANDOFF)/fault/input; touch $(HANDOFF)/fault/input/empty.lef
	@! ( $(call gather,$(HANDOFF)/fault/output,constraints/bvh_refit.func.sdc:bvh_refit.func.sdc \
	    $(HANDOFF)/fault/input/empty.lef:bvh_refit.lef $(HANDOFF)/fault/input/none.v:bvh_refit.v) )
