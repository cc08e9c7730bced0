# ===========================================================================
# eco.mk : next-stepping ECO of both levels, its views and checks
# ===========================================================================
# The base folders are named here, since this file is read before flow.mk.
ECO_SLICE_BASE := $(BUILD)/refit_slice
ECO_TOP_BASE   := $(BUILD)/bvh_refit
SLICE_ECO      := $(BUILD)/refit_slice_eco
TOP_ECO        := $(BUILD)/bvh_refit_eco
ECO_SDC        := constraints/eco

# the specification's share of a level's instances that may be added or moved
ECO_TOUCHED_LIMIT ?= 4.0

.PHONY: eco-slice eco-gds-slice eco-views-slice eco-views-slice-shift

# ---------------------------------------------------------------------------
# Slice ECO on its routed database
# ---------------------------------------------------------------------------
# The touched-instance report is kept in runs/ as well.
ECO_SLICE_INPUTS := $(ECO_SLICE_BASE)/6_final.odb $(ECO_SLICE_BASE)/6_final.def flow/platform.tcl \
                    flow/refit_slice/settings.tcl flow/refit_slice/scenes.tcl flow/refit_slice/stream.py \
                    flow/eco_common.tcl flow/eco_extract.tcl flow/refit_slice/eco.tcl \
                    $(ECO_LAYOUT_HOOKS) $(LAYOUT_HOOKS) $(ECO_SDC)/refit_slice.func.sdc $(ECO_SDC)/refit_slice.shift.sdc
ECO_SLICE_FINAL  := $(foreach kind,odb def v gds spef,$(SLICE_ECO)/6_final.$(kind))

eco-slice: $(SLICE_ECO)/6_final.odb
eco-gds-slice: $(SLICE_ECO)/6_final.gds

$(SLICE_ECO)/6_final.stamp: $(ECO_SLICE_INPUTS) FORCE
	$(content_stamp)

$(ECO_SLICE_FINAL) &: $(SLICE_ECO)/6_final.stamp
	$(call run_logged,$(SLICE_ECO)/logs/eco.log,\
	  ECO_BUILD=$(SLICE_ECO) ECO_TOUCHED_LIMIT=$(ECO_TOUCHED_LIMIT) LAYOUT_HOOKS=$(ECO_LAYOUT_HOOKS) \
	  $(LAYOUT) flow/refit_slice/eco.tcl)
	cp $(SLICE_ECO)/reports/eco_touched.txt runs/refit_slice_eco_touched.txt
	@grep -E '^(frozen|eco round)' $(SLICE_ECO)/logs/eco.log
	@cat $(SLICE_ECO)/reports/6_final_slack.rpt $(SLICE_ECO)/reports/6_final_summary.rpt

# ---------------------------------------------------------------------------
# Slice abstract and timing views for the top
# ---------------------------------------------------------------------------
# One corner a session. The abstract must equal the base revision's, since
# pins, outline and layers are frozen.
ECO_SLICE_VIEWS := $(SLICE_ECO)/refit_slice.lef \
                   $(foreach corner,slow typical fast,$(SLICE_ECO)/refit_slice_$(corner).lib)

eco-views-slice: $(ECO_SLICE_VIEWS)

$(SLICE_ECO)/views.stamp: $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.spef flow/platform.tcl \
                          $(ECO_SDC)/refit_slice.func.sdc flow/refit_slice/eco_views.tcl FORCE
	$(content_stamp)

$(ECO_SLICE_VIEWS) &: $(SLICE_ECO)/views.stamp
	for view in lef slow typical fast; do \
	  $(call run_logged,$(SLICE_ECO)/logs/views_$$view.log,\
	    ECO_BUILD=$(SLICE_ECO) VIEW=$$view $(LAYOUT) flow/refit_slice/eco_views.tcl); \
	done
	cmp $(SLICE_ECO)/refit_slice.lef $(ECO_SLICE_BASE)/refit_slice.lef

# The shift mode's views, from the next stepping's shift constraints. The top's
# ECO stage reads the func views alone.
ECO_SLICE_SHIFT_VIEWS := $(foreach corner,slow typical fast,$(SLICE_ECO)/refit_slice_shift_$(corner).lib)

eco-views-slice-shift: $(ECO_SLICE_SHIFT_VIEWS)

$(SLICE_ECO)/views_shift.stamp: $(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final.spef flow/platform.tcl \
                                $(ECO_SDC)/refit_slice.shift.sdc flow/refit_slice/eco_views.tcl FORCE
	$(content_stamp)

$(ECO_SLICE_SHIFT_VIEWS) &: $(SLICE_ECO)/views_shift.stamp
	for view in slow typical fast; do \
	  $(call run_logged,$(SLICE_ECO)/logs/views_shift_$$view.log,\
	    ECO_BUILD=$(SLICE_ECO) VIEW=$$view VIEW_MODE=shift $(LAYOUT) flow/refit_slice/eco_views.tcl); \
	done

# ---------------------------------------------------------------------------
# Top ECO on its routed database
# ---------------------------------------------------------------------------
# The top times the slices by their next-stepping views, whose abstract is
# the base's, and merges their next-stepping GDS.
ECO_TOP_SLICE = SLICE_LEF=$(SLICE_ECO)/refit_slice.lef SLICE_VIEWS=$(SLICE_ECO)/refit_slice \
                SLICE_GDS=$(SLICE_ECO)/6_final.gds
ECO_TOP_INPUTS := $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_BASE)/6_final.def flow/platform.tcl \
                  flow/bvh_refit/settings.tcl flow/bvh_refit/scenes.tcl flow/bvh_refit/stream.py \
                  flow/eco_common.tcl flow/eco_extract.tcl flow/bvh_refit/eco.tcl \
                  $(ECO_LAYOUT_HOOKS) $(LAYOUT_HOOKS) $(ECO_SDC)/bvh_refit.func.sdc $(ECO_SDC)/bvh_refit.shift.sdc \
                  $(ECO_SLICE_VIEWS) $(SLICE_ECO)/6_final.gds
ECO_TOP_FINAL  := $(foreach kind,odb def v gds spef,$(TOP_ECO)/6_final.$(kind))

.PHONY: eco-top eco-gds-top eco-views-top eco-views-top-shift

eco-top: $(TOP_ECO)/6_final.odb
eco-gds-top: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.stamp: $(ECO_TOP_INPUTS) FORCE
	$(content_stamp)

$(ECO_TOP_FINAL) &: $(TOP_ECO)/6_final.stamp
	$(call run_logged,$(TOP_ECO)/logs/eco.log,\
	  ECO_BUILD=$(TOP_ECO) ECO_TOUCHED_LIMIT=$(ECO_TOUCHED_LIMIT) LAYOUT_HOOKS=$(ECO_LAYOUT_HOOKS) \
	  $(ECO_TOP_SLICE) $(LAYOUT) flow/bvh_refit/eco.tcl)
	cp $(TOP_ECO)/reports/eco_touched.txt runs/bvh_refit_eco_touched.txt
	@grep -E '^(frozen|eco round)' $(TOP_ECO)/logs/eco.log
	@cat $(TOP_ECO)/reports/6_final_slack.rpt $(TOP_ECO)/reports/6_final_summary.rpt

# ---------------------------------------------------------------------------
# Top abstract and timing views
# ---------------------------------------------------------------------------
# One corner a session, each with the next-stepping slice view of that
# corner. The fast view's clock-to-output arcs must be shorter than the
# typical view's, and those shorter than the slow view's.
ECO_TOP_VIEWS := $(TOP_ECO)/bvh_refit.lef $(foreach corner,slow typical fast,$(TOP_ECO)/bvh_refit_$(corner).lib)

eco-views-top: $(ECO_TOP_VIEWS)
	$(call run_logged,$(TOP_ECO)/logs/views_check.log,\
	  VIEW=check CHECK_VIEWS="$(foreach corner,fast typical slow,$(TOP_ECO)/bvh_refit_$(corner).lib)" \
	  $(LAYOUT) flow/bvh_refit/views.tcl)
	@grep -E '^(PASS|FAIL)' $(TOP_ECO)/logs/views_check.log

$(TOP_ECO)/views.stamp: $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(ECO_SLICE_VIEWS) flow/platform.tcl \
                        $(ECO_SDC)/bvh_refit.func.sdc flow/bvh_refit/eco_views.tcl FORCE
	$(content_stamp)

$(ECO_TOP_VIEWS) &: $(TOP_ECO)/views.stamp
	for view in lef slow typical fast; do \
	  $(call run_logged,$(TOP_ECO)/logs/views_$$view.log,\
	    ECO_BUILD=$(TOP_ECO) VIEW=$$view SLICE_VIEWS=$(SLICE_ECO)/refit_slice $(LAYOUT) flow/bvh_refit/eco_views.tcl); \
	done

# The shift mode's views, each with the next-stepping slice's shift view of
# the same corner, and checked for corner order as the func views are.
ECO_TOP_SHIFT_VIEWS := $(foreach corner,slow typical fast,$(TOP_ECO)/bvh_refit_shift_$(corner).lib)

eco-views-top-shift: $(ECO_TOP_SHIFT_VIEWS)
	$(call run_logged,$(TOP_ECO)/logs/views_shift_check.log,\
	  VIEW=check CHECK_VIEWS="$(foreach corner,fast typical slow,$(TOP_ECO)/bvh_refit_shift_$(corner).lib)" \
	  $(LAYOUT) flow/bvh_refit/views.tcl)
	@grep -E '^(PASS|FAIL)' $(TOP_ECO)/logs/views_shift_check.log

$(TOP_ECO)/views_shift.stamp: $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(ECO_SLICE_SHIFT_VIEWS) flow/platform.tcl \
                              $(ECO_SDC)/bvh_refit.shift.sdc flow/bvh_refit/eco_views.tcl FORCE
	$(content_stamp)

$(ECO_TOP_SHIFT_VIEWS) &: $(TOP_ECO)/views_shift.stamp
	for view in slow typical fast; do \
	  $(call run_logged,$(TOP_ECO)/logs/views_shift_$$view.log,\
	    ECO_BUILD=$(TOP_ECO) VIEW=$$view VIEW_MODE=shift SLICE_VIEWS=$(SLICE_ECO)/refit_slice \
	    $(LAYOUT) flow/bvh_refit/eco_views.tcl); \
	done

# ---------------------------------------------------------------------------
# Equivalence with the base netlists
# ---------------------------------------------------------------------------
# Register by register, scan included. The top takes the slices as boxes
# from their next-stepping view; each slice's inside is the slice's proof.
.PHONY: eco-equivalence-slice eco-equivalence-top eco-equivalence-slice-fault

eco-equivalence-slice: $(SLICE_ECO)/equivalence/proved
eco-equivalence-top: $(TOP_ECO)/equivalence/proved

$(SLICE_ECO)/equivalence.stamp: $(ECO_SLICE_BASE)/6_final.v $(SLICE_ECO)/6_final.v tools/prove_eco.sh FORCE
	$(content_stamp)

$(SLICE_ECO)/equivalence/proved: $(SLICE_ECO)/equivalence.stamp
	rm -f $@
	$(call run_logged,$(SLICE_ECO)/logs/equivalence.log,\
	  $(PROVE_ECO) refit_slice $(SLICE_ECO)/equivalence $(ECO_SLICE_BASE)/6_final.v $(SLICE_ECO)/6_final.v \
	  clk $(THREADS))
	tail -1 $(SLICE_ECO)/logs/equivalence.log | tee $@

$(TOP_ECO)/equivalence.stamp: $(ECO_TOP_BASE)/6_final.v $(TOP_ECO)/6_final.v $(SLICE_ECO)/refit_slice_slow.lib \
                              tools/prove_eco.sh FORCE
	$(content_stamp)

$(TOP_ECO)/equivalence/proved: $(TOP_ECO)/equivalence.stamp
	rm -f $@
	$(call run_logged,$(TOP_ECO)/logs/equivalence.log,\
	  $(PROVE_ECO) bvh_refit $(TOP_ECO)/equivalence $(ECO_TOP_BASE)/6_final.v $(TOP_ECO)/6_final.v \
	  "clk lite_clk" $(THREADS) $(SLICE_ECO)/refit_slice_slow.lib)
	tail -1 $(TOP_ECO)/logs/equivalence.log | tee $@

# The proof must fail on a copy of the slice's ECO netlist in which one OR
# gate is made an AND gate.
eco-equivalence-slice-fault: $(SLICE_ECO)/6_final.v
	@mkdir -p $(SLICE_ECO)/fault
	sed '0,/^ OR2x2_ASAP7_75t_R /s// AND2x2_ASAP7_75t_R /' $< > $(SLICE_ECO)/fault/6_final.v
	@[ $$(diff $< $(SLICE_ECO)/fault/6_final.v | grep -c '^<') -eq 1 ] || { echo "fault not planted"; exit 1; }
	! $(PROVE_ECO) refit_slice $(SLICE_ECO)/fault/equivalence $(ECO_SLICE_BASE)/6_final.v \
	  $(SLICE_ECO)/fault/6_final.v clk $(THREADS) > $(SLICE_ECO)/fault/equivalence.log 2>&1
	grep -x 'equivalence: not equivalent' $(SLICE_ECO)/fault/equivalence.log

# ---------------------------------------------------------------------------
# Own checks of the next-stepping layouts
# ---------------------------------------------------------------------------
# SLVT share and hold buffers, nets over 110 ps and ends short of hold at
# 10 ps, macros and hardened blocks where they stood, the share of
# instances added or moved, and clock slew at every tree pin. The clock slew
# script reads the base revision's constraints, which differ from the next
# stepping's only in data limits and hold uncertainty.
.PHONY: eco-checks eco-checks-fault eco-checks-slice eco-checks-top eco-checks-slice-fault \
        eco-checks-top-fault eco-slice-touched-fault flat-timing-eco

# $(call eco_limits,LOG) passes when the next-stepping figures in LOG are
# both zero
eco_limits = if grep -q '^REPORT nets over 110 ps: 0,' $(1) && \
	  grep -q '^REPORT endpoints short at 10 ps of hold uncertainty: 0,' $(1); then \
	  echo "PASS next-stepping limits: no net over 110 ps and no end short of hold at 10 ps"; \
	else echo "FAIL next-stepping limits: nets over 110 ps or ends short of hold at 10 ps in $(1)"; status=1; fi;

# $(call eco_clock_slew,LEVEL,ECO,LIMIT,LOGS,SETTINGS) reads the slew at
# every clock tree pin in each mode and corner
eco_clock_slew = for mode in func shift; do for corner in slow typical fast; do \
	  CHECK_DATABASE=$(2)/6_final.odb CHECK_SPEF=$(2)/6_final.spef \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIMIT=$(3) $(5) \
	  $(LAYOUT) flow/$(1)/check_clock_slew.tcl > $(4)/clock_slew_$${mode}_$${corner}.log 2>&1 \
	  || status=1; grep -E '^(PASS|FAIL)' $(4)/clock_slew_$${mode}_$${corner}.log || status=1; \
	done; done;

# $(call eco_checks,LEVEL,DESIGN,ECO,BASE,SETTINGS) runs every own check of
# one level's ECO layout
eco_checks = mkdir -p $(3)/checks; status=0; \
	$(call check_step,$(3)/checks/targets.log,^(PASS|FAIL|  ),\
	  CHECK_LEVEL=$(1) CHECK_DATABASE=$(3)/6_final.odb $(LAYOUT) checks/targets.tcl) \
	$(call check_step,$(3)/checks/next_stepping.log,^(REPORT|FAIL|  ),\
	  CHECK_LEVEL=$(1) CHECK_DATABASE=$(3)/6_final.odb CHECK_SPEF=$(3)/6_final.spef \
	  CHECK_REPORTS=$(3)/checks/next_stepping $(5) $(LAYOUT) checks/next_stepping.tcl) \
	$(call eco_limits,$(3)/checks/next_stepping.log) \
	$(call check_step,$(3)/checks/base_table.log,^(REPORT|FAIL),\
	  CHECK_DATABASE=$(4)/6_final.odb CHECK_DUMP=$(3)/checks/base.tsv $(LAYOUT) checks/eco_frozen.tcl) \
	$(call check_step,$(3)/checks/frozen.log,^(PASS|FAIL|  ),\
	  CHECK_DATABASE=$(3)/6_final.odb CHECK_START=$(3)/checks/base.tsv CHECK_LIMIT=$(ECO_TOUCHED_LIMIT) \
	  $(LAYOUT) checks/eco_frozen.tcl) \
	$(call eco_clock_slew,$(2),$(3),$(CLOCK_SLEW_LIMIT),$(3)/checks,$(5)) \
	exit $$status

eco-checks-slice: $(ECO_SLICE_FINAL)
	@$(call eco_checks,slice,refit_slice,$(SLICE_ECO),$(ECO_SLICE_BASE),)

eco-checks-top: $(ECO_TOP_FINAL) $(ECO_SLICE_VIEWS)
	@$(call eco_checks,top,bvh_refit,$(TOP_ECO),$(ECO_TOP_BASE),SLICE_VIEWS=$(SLICE_ECO)/refit_slice)

# Each check must fail on a planted input: every cell that may be turned SLVT
# and a tenth of the cell area in hold buffers; a macro moved, another turned
# and every twentieth cell moved by a site; the base layout, with its nets
# over 110 ps, against the next-stepping limits; and a clock slew limit of
# 10 ps.
eco_faults = mkdir -p $(3)/fault; status=0; \
	CHECK_LEVEL=$(1) CHECK_DATABASE=$(3)/6_final.odb FAULT_DATABASE=$(3)/fault/targets.odb \
	  $(LAYOUT) checks/targets_fault.tcl > $(3)/fault/plant_targets.log 2>&1 || status=1; \
	CHECK_DATABASE=$(3)/6_final.odb FAULT_DATABASE=$(3)/fault/frozen.odb \
	  $(LAYOUT) checks/eco_frozen_fault.tcl > $(3)/fault/plant_frozen.log 2>&1 || status=1; \
	CHECK_DATABASE=$(4)/6_final.odb CHECK_DUMP=$(3)/fault/base.tsv \
	  $(LAYOUT) checks/eco_frozen.tcl > $(3)/fault/base_table.log 2>&1 || status=1; \
	CHECK_LEVEL=$(1) CHECK_DATABASE=$(4)/6_final.odb CHECK_SPEF=$(4)/6_final.spef \
	  CHECK_REPORTS=$(3)/fault/next_stepping $(5) $(LAYOUT) checks/next_stepping.tcl \
	  > $(3)/fault/next_stepping.log 2>&1 || status=1; \
	$(call fault_step,$(3)/fault/targets.log,^FAIL (SLVT|hold),2,\
	  CHECK_LEVEL=$(1) CHECK_DATABASE=$(3)/fault/targets.odb $(LAYOUT) checks/targets.tcl) \
	$(call fault_step,$(3)/fault/frozen.log,^FAIL (macros|added or moved),2,\
	  CHECK_DATABASE=$(3)/fault/frozen.odb CHECK_START=$(3)/fault/base.tsv CHECK_LIMIT=$(ECO_TOUCHED_LIMIT) \
	  $(LAYOUT) checks/eco_frozen.tcl) \
	$(call fault_step,$(3)/fault/limits.log,^FAIL next-stepping,1,\
	  ( status=0; $(call eco_limits,$(3)/fault/next_stepping.log) exit $$status )) \
	$(call fault_step,$(3)/fault/clock_slew.log,^FAIL clock slew,6,\
	  ( status=0; $(call eco_clock_slew,$(2),$(3),10,$(3)/fault,$(5)) exit $$status )) \
	exit $$status

eco-checks-slice-fault: $(ECO_SLICE_FINAL)
	@$(call eco_faults,slice,refit_slice,$(SLICE_ECO),$(ECO_SLICE_BASE),)

eco-checks-top-fault: $(ECO_TOP_FINAL) $(ECO_SLICE_VIEWS)
	@$(call eco_faults,top,bvh_refit,$(TOP_ECO),$(ECO_TOP_BASE),SLICE_VIEWS=$(SLICE_ECO)/refit_slice)

# The slice's stage must stop, with its report written and no database,
# when more than a limit of 0.1% of the instances is added or moved.
eco-slice-touched-fault: $(ECO_SLICE_INPUTS)
	@rm -rf $(SLICE_ECO)/fault/stage
	@mkdir -p $(SLICE_ECO)/fault/stage
	! ECO_BUILD=$(SLICE_ECO)/fault/stage ECO_TOUCHED_LIMIT=0.1 LAYOUT_HOOKS=$(ECO_LAYOUT_HOOKS) \
	  $(LAYOUT) flow/refit_slice/eco.tcl > $(SLICE_ECO)/fault/stage.log 2>&1
	grep -E 'over the limit of 0.1%' $(SLICE_ECO)/fault/stage.log
	grep -E '^added or moved' $(SLICE_ECO)/fault/stage/reports/eco_touched.txt
	test ! -e $(SLICE_ECO)/fault/stage/6_final.odb

# ---------------------------------------------------------------------------
# Flat timing of the next-stepping unit
# ---------------------------------------------------------------------------
# The base check's script and sessions, on both levels' ECO netlists and
# parasitics, with the next stepping's constraints.
ECO_FLAT        := $(TOP_ECO)/flat_timing
ECO_FLAT_INPUTS  = TOP_NETLIST=$(TOP_ECO)/6_final.v TOP_SPEF=$(TOP_ECO)/6_final.spef \
                   SLICE_NETLIST=$(SLICE_ECO)/6_final.v SLICE_SPEF=$(SLICE_ECO)/6_final.spef \
                   SLICE_VIEWS=$(SLICE_ECO)/refit_slice CHECK_SDC_DIR=$(ECO_SDC)

flat-timing-eco: $(ECO_TOP_FINAL) $(ECO_SLICE_FINAL) $(ECO_SLICE_VIEWS)
	@mkdir -p $(ECO_FLAT)/logs
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  for view in top flat; do \
	    log=$(ECO_FLAT)/logs/$${view}_$${mode}_$${corner}.log; \
	    $(call flat_session,$${view},$${mode},$${corner},$(ECO_FLAT),$(ECO_FLAT_INPUTS)) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|REPORT|  )' $$log || status=1; \
	    case "$$(tail -n 1 $$log)" in PASS*) ;; FAIL*) status=1 ;; \
	      *) echo "FAIL $$view $$mode $$corner: no verdict in $$log"; status=1 ;; esac; \
	  done; \
	done; done; \
	exit $$status

# ---------------------------------------------------------------------------
# All checks of the next stepping, and sign-off
# ---------------------------------------------------------------------------
eco-checks:
	status=0; \
	for check in eco-checks-slice eco-equivalence-slice eco-checks-top eco-equivalence-top flat-timing-eco; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco-checks-fault:
	status=0; \
	for check in eco-checks-slice-fault eco-equivalence-slice-fault eco-slice-touched-fault \
	             eco-checks-top-fault; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

.PHONY: timing-slice-eco timing-top-eco signoff-slice-eco signoff-top-eco

# One whole run at a time; the timing targets are the short checks.
timing-slice-eco: $(SLICE_ECO)/6_final.def $(SLICE_ECO)/6_final.gds
	signoff run signoff/refit_slice_eco.toml --only slack,electrical -j $(THREADS) \
	  --out $(BUILD)/signoff-timing-slice-eco

timing-top-eco: $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.gds $(ECO_SLICE_VIEWS)
	signoff run signoff/bvh_refit_eco.toml --only slack,electrical -j $(THREADS) \
	  --out $(BUILD)/signoff-timing-top-eco

# The own checks run whatever the verdict, and either failing fails.
signoff-slice-eco: $(SLICE_ECO)/6_final.def $(SLICE_ECO)/6_final.gds $(ECO_SLICE_VIEWS)
	status=0; \
	signoff run signoff/refit_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-slice-eco || status=$$?; \
	$(MAKE) eco-checks-slice eco-equivalence-slice || status=1; \
	exit $$status

signoff-top-eco: $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.gds $(ECO_SLICE_VIEWS)
	status=0; \
	signoff run signoff/bvh_refit_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-top-eco || status=$$?; \
	$(MAKE) eco-checks-top eco-equivalence-top flat-timing-eco scan-shift-top-eco || status=1; \
	exit $$status

# Scan shift of the top's 16 chains through both ECO netlists, in a check
# folder of its own.
.PHONY: scan-shift-top-eco
scan-shift-top-eco: $(TOP_ECO)/6_final.v $(SLICE_ECO)/6_final.v
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_BUILD=$(BUILD)/checks/scan_top_eco \
	  SCAN_TOP_NETLIST=$(TOP_ECO)/6_final.v SCAN_TOP_BLOCK=$(SLICE_ECO)/6_final.v
