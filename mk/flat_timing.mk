# ===========================================================================
# flat_timing.mk : top timed flat across the slice copies
# ===========================================================================
FLAT_BUILD         := $(BUILD)/checks$(GRADE_TAG)/flat_timing
FLAT_FAULT         := $(FLAT_BUILD)/fault
FLAT_MODES         := func shift
FLAT_CORNERS       := slow typical fast
FLAT_TOP_NETLIST   ?= $(BUILD)/bvh_refit$(GRADE_SUFFIX)/6_final.v
FLAT_TOP_SPEF      ?= $(BUILD)/bvh_refit$(GRADE_SUFFIX)/6_final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/refit_slice$(GRADE_SUFFIX)/6_final.v
FLAT_SLICE_SPEF    ?= $(BUILD)/refit_slice$(GRADE_SUFFIX)/6_final.spef
FLAT_SLICE_VIEWS   ?= $(BUILD)/refit_slice$(GRADE_SUFFIX)/refit_slice

.PHONY: flat-timing flat-timing-fault

# $(call flat_session,VIEW,MODE,CORNER,FOLDER,SETTINGS) times one mode and
# corner in one view, with its reports in FOLDER/MODE_CORNER. SETTINGS
# replace inputs for a planted fault. The flat view reads the constraints
# as the top view resolved them, since a port budget counts from the
# register nearest the mean clock arrival of the registers in the session,
# and the slices' earlier registers would move that reference off the top's.
flat_session = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) SLICE_VIEWS=$(FLAT_SLICE_VIEWS) \
	  CHECK_SDC_DIR=$(SDC_DIR) CHECK_VIEW=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	  CHECK_REPORTS=$(4)/$(2)_$(3) CHECK_TOP_PINS=$(4)/$(2)_$(3)/pins_top.tsv \
	  CHECK_TOP_SDC=$(4)/$(2)_$(3)/constraints_top.sdc $(5) \
	  $(LAYOUT) checks/flat_timing.tcl

# ---------------------------------------------------------------------------
# Every mode and corner
# ---------------------------------------------------------------------------
# The top view comes first, since the flat session compares its slice pins
# with it. Each session's last line is its verdict.
flat-timing:
	@mkdir -p $(FLAT_BUILD)/logs
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  for view in top flat; do \
	    log=$(FLAT_BUILD)/logs/$${view}_$${mode}_$${corner}.log; \
	    $(call flat_session,$${view},$${mode},$${corner},$(FLAT_BUILD)) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|REPORT|  )' $$log || status=1; \
	    case "$$(tail -n 1 $$log)" in PASS*) ;; FAIL*) status=1 ;; \
	      *) echo "FAIL $$view $$mode $$corner: no verdict in $$log"; status=1 ;; esac; \
	  done; \
	done; done; \
	exit $$status

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# Each must fail for its own reason: the top's parasitics missing, the top
# view's constraints missing, the slice's parasitics cut after their first
# 10,000 nets, and a functional clock of 600 ps in place of 1000 ps.
flat-timing-fault:
	@mkdir -p $(FLAT_FAULT)/logs $(FLAT_FAULT)/constraints
	@awk '/^\*D_NET/ { nets++ } nets > 10000 { exit } { print }' $(FLAT_SLICE_SPEF) > $(FLAT_FAULT)/cut.spef
	@sed 's/-period 1000 /-period 600 /' constraints/bvh_refit.func.sdc > $(FLAT_FAULT)/constraints/bvh_refit.func.sdc
	@cp constraints/bvh_refit.shift.sdc $(FLAT_FAULT)/constraints/
	@[ $$(diff constraints/bvh_refit.func.sdc $(FLAT_FAULT)/constraints/bvh_refit.func.sdc | grep -c '^<') -eq 1 ] \
	  || { echo "short clock not planted"; exit 1; }
	@status=0; \
	$(call fault_step,$(FLAT_FAULT)/logs/no_top_view.log,^FAIL .*constraints_top.sdc cannot be read,1,\
	  $(call flat_session,flat,func,slow,$(FLAT_FAULT)/no_top_view)) \
	$(call flat_session,top,func,slow,$(FLAT_FAULT)) > $(FLAT_FAULT)/logs/missing_top.log 2>&1 || status=1; \
	$(call fault_step,$(FLAT_FAULT)/logs/missing.log,^FAIL .*cannot be read,1,\
	  $(call flat_session,flat,func,slow,$(FLAT_FAULT),TOP_SPEF=$(FLAT_FAULT)/missing.spef)) \
	$(call flat_session,top,func,typical,$(FLAT_FAULT)) > $(FLAT_FAULT)/logs/cut_top.log 2>&1 || status=1; \
	$(call fault_step,$(FLAT_FAULT)/logs/cut.log,^FAIL .*without parasitics,1,\
	  $(call flat_session,flat,func,typical,$(FLAT_FAULT),SLICE_SPEF=$(FLAT_FAULT)/cut.spef)) \
	$(call flat_session,top,func,slow,$(FLAT_FAULT)/short_clock,CHECK_SDC_DIR=$(FLAT_FAULT)/constraints) \
	  > $(FLAT_FAULT)/logs/short_clock_top.log 2>&1 || status=1; \
	$(call fault_step,$(FLAT_FAULT)/logs/short_clock.log,^FAIL .*setup slack,1,\
	  $(call flat_session,flat,func,slow,$(FLAT_FAULT)/short_clock,CHECK_SDC_DIR=$(FLAT_FAULT)/constraints)) \
	exit $$status
