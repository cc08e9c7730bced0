# ===========================================================================
# metal.mk : metal-only change of revision B's top
# ===========================================================================
# The erratum's RTL, model and bench changes are patches in eco/, applied in
# name order to a copy of rtl/, model/, tb/ and tests/, so that revision B's
# sources stay as they are and make rebuilds its databases.
ERRATUM         := $(BUILD)/erratum
ERRATUM_PATCHES := $(sort $(wildcard eco/*.patch))
ERRATUM_INPUTS  := $(sort $(shell find rtl model tb tests -type f)) $(ERRATUM_PATCHES)

METAL_BASE  := $(BUILD)/bvh_refit_8533b
METAL_SLICE := $(BUILD)/refit_slice_8533b
METAL       := $(BUILD)/bvh_refit_8533b_metal

.PHONY: erratum-copy synth-metal metal-top gds-metal views-metal timing-metal equivalence-metal equivalence-metal-fault \
        clock-slew-metal frozen-metal signoff-metal

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# The copy is made anew whenever a source or a patch changes, and the list
# of its files with their hashes changes only with its content.
erratum-copy: $(ERRATUM)/patched

$(ERRATUM)/copy.stamp: $(ERRATUM_INPUTS) FORCE
	$(content_stamp)

$(ERRATUM)/patched: $(ERRATUM)/copy.stamp
	rm -rf $(ERRATUM)/rtl $(ERRATUM)/model $(ERRATUM)/tb $(ERRATUM)/tests
	cp -r rtl model tb tests $(ERRATUM)/
	for patch in $(ERRATUM_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ERRATUM) < $$patch || exit 1; \
	done
	cd $(ERRATUM) && find rtl model tb tests -type f | sort | xargs sha256sum > patched.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Synthesis of the patched top
# ---------------------------------------------------------------------------
# The same command and constraints as revision B's top. The netlist is the
# reference of the equivalence check and of sign-off's equiv.
ERRATUM_RTL := $(addprefix $(ERRATUM)/,rtl/lib/refit_pkg.sv \
                 $(filter-out rtl/lib/refit_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
                 $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

synth-metal: $(METAL)/1_synth.v

$(METAL)/1_synth.stamp: tools/synth.tcl constraints/8533/bvh_refit.func.sdc $(ERRATUM)/patched FORCE
	$(content_stamp)

$(METAL)/1_synth.v: $(METAL)/1_synth.stamp
	$(call run_logged,$(METAL)/logs/1_synth.log,\
	  FLOW_GRADE=8533b $(SYNTHESIZE) bvh_refit $(METAL) $(ERRATUM_RTL))
	@cat $(METAL)/reports/1_synth_results.rpt

# ---------------------------------------------------------------------------
# Change on revision B's routed top
# ---------------------------------------------------------------------------
# The change's stage reads revision B's final database, fill included, and
# writes the changed one with its report of spares and wires. The views
# follow in a session of their own. Run without FLOW_GRADE, make takes
# revision B's top and slice as they stand; with FLOW_GRADE=8533b it first
# brings them up to date.
METAL_RUN = FLOW_GRADE=8533b METAL_BASE=$(METAL_BASE) METAL_BUILD=$(METAL) \
            SLICE_LEF=$(METAL_SLICE)/refit_slice.lef SLICE_VIEWS=$(METAL_SLICE)/refit_slice \
            SLICE_GDS=$(METAL_SLICE)/6_final.gds $(LAYOUT)
METAL_SETTINGS := flow/platform.tcl flow/bvh_refit/settings.tcl flow/bvh_refit/settings_8533.tcl \
                  flow/bvh_refit/settings_8533b.tcl
METAL_FINAL    := $(foreach kind,def v gds spef,$(METAL)/6_final.$(kind))

metal-top: $(METAL)/6_final.odb
gds-metal: $(METAL)/6_final.gds

$(METAL)/6_final.stamp: $(METAL_BASE)/6_final.odb $(METAL_SETTINGS) flow/bvh_refit/metal_eco.tcl FORCE
	$(content_stamp)

$(METAL)/6_final.odb $(METAL)/reports/metal_change.rpt &: $(METAL)/6_final.stamp
	$(call run_logged,$(METAL)/logs/6_final_change.log,$(METAL_RUN) flow/bvh_refit/metal_eco.tcl)
	@grep -E '^metal change' $(METAL)/logs/6_final_change.log
	@grep -E '^Violations left|Number of violations = ' $(METAL)/logs/6_final_change.log | tail -1
	@cat $(METAL)/reports/metal_change.rpt

$(METAL)/views.stamp: $(METAL)/6_final.odb $(METAL_SETTINGS) flow/bvh_refit/scenes.tcl flow/bvh_refit/stream.py \
                      flow/bvh_refit/metal_finish.tcl constraints/8533/bvh_refit.func.sdc \
                      constraints/8533/bvh_refit.shift.sdc $(METAL_SLICE)/refit_slice.lef \
                      $(foreach corner,slow fast,$(METAL_SLICE)/refit_slice_$(corner).lib) $(METAL_SLICE)/6_final.gds FORCE
	$(content_stamp)

$(METAL_FINAL) &: $(METAL)/views.stamp
	$(call run_logged,$(METAL)/logs/6_final_views.log,$(METAL_RUN) flow/bvh_refit/metal_finish.tcl)
	@cat $(METAL)/reports/6_final_slack.rpt $(METAL)/reports/6_final_metal_paths.rpt \
	  $(METAL)/reports/6_final_summary.rpt | grep -E '^(setup|hold|cells|spare|utilization|router)'

# ---------------------------------------------------------------------------
# Views of the changed top
# ---------------------------------------------------------------------------
# Written as revision B's are, one corner and mode a session, from the
# changed layout and revision B's slice views.
METAL_VIEWS := $(METAL)/bvh_refit.lef $(foreach corner,slow typical fast,$(METAL)/bvh_refit_$(corner).lib) \
               $(foreach corner,slow typical fast,$(METAL)/bvh_refit_shift_$(corner).lib)
METAL_VIEW_RUN = FLOW_GRADE=8533b VIEW_BUILD=$(METAL) SLICE_VIEWS=$(METAL_SLICE)/refit_slice $(LAYOUT) \
                 flow/bvh_refit/views.tcl

views-metal: $(METAL_VIEWS)
	$(call run_logged,$(METAL)/logs/views_check.log,\
	  VIEW=check CHECK_VIEWS="$(foreach corner,fast typical slow,$(METAL)/bvh_refit_$(corner).lib)" $(METAL_VIEW_RUN))
	@grep -E '^(PASS|FAIL|  )' $(METAL)/logs/views_check.log

$(METAL)/views/views.stamp: $(METAL)/6_final.odb $(METAL)/6_final.spef flow/platform.tcl flow/bvh_refit/views.tcl \
                            constraints/8533/bvh_refit.func.sdc constraints/8533/bvh_refit.shift.sdc \
                            $(foreach mode,_ _shift_,$(foreach corner,slow typical fast,\
                              $(METAL_SLICE)/refit_slice$(mode)$(corner).lib)) FORCE
	$(content_stamp)

$(METAL_VIEWS) &: $(METAL)/views/views.stamp
	for view in lef slow typical fast; do \
	  $(call run_logged,$(METAL)/logs/views_$$view.log,VIEW=$$view $(METAL_VIEW_RUN)); \
	done
	for view in slow typical fast; do \
	  $(call run_logged,$(METAL)/logs/views_shift_$$view.log,VIEW=$$view VIEW_MODE=shift $(METAL_VIEW_RUN)); \
	done

# ---------------------------------------------------------------------------
# Equivalence with the patched RTL
# ---------------------------------------------------------------------------
# The changed netlist against the patched RTL, with the slices as boxes.
# Revision B's synthesis and the patched one guide the search.
METAL_HINTS  := $(METAL_BASE)/1_synth_stages $(METAL)/1_synth_stages

equivalence-metal: $(METAL)/equivalence/proved

$(METAL)/equivalence.stamp: $(METAL)/6_final.v $(METAL)/1_synth.v $(ERRATUM)/patched $(PROVE_METAL) FORCE
	$(content_stamp)

$(METAL)/equivalence/proved: $(METAL)/equivalence.stamp
	rm -f $@
	$(call run_logged,$(METAL)/logs/equivalence.log,\
	  $(PROVE_METAL) bvh_refit $(METAL)/equivalence $(METAL)/6_final.v "$(METAL_HINTS)" "clk lite_clk" \
	  $(THREADS) $(ERRATUM_RTL))
	tail -1 $(METAL)/logs/equivalence.log | tee $@

# The proof must not hold on revision B's netlist, which lacks the change.
# There the difference reaches a port only after a pass that ends in an
# error and two CTRL writes, deeper than the search traces, so the check
# ends without an answer rather than with a counterexample.
equivalence-metal-fault: $(METAL_BASE)/6_final.v $(METAL)/1_synth.v $(ERRATUM)/patched
	@mkdir -p $(METAL)/fault
	! $(PROVE_METAL) bvh_refit $(METAL)/fault/equivalence $(METAL_BASE)/6_final.v "$(METAL_HINTS)" "clk lite_clk" \
	  $(THREADS) $(ERRATUM_RTL) > $(METAL)/fault/equivalence.log 2>&1
	grep -E -x 'equivalence: (not equivalent|no answer \(exit 2\))' $(METAL)/fault/equivalence.log

# ---------------------------------------------------------------------------
# Clock slew on the changed layout
# ---------------------------------------------------------------------------
# The clock tree is frozen, and the check reads it again on the changed
# layout's parasitics, at every mode and corner.
clock-slew-metal: $(METAL)/6_final.odb $(METAL)/6_final.spef
	@status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	  FLOW_GRADE=8533b CHECK_DATABASE=$(METAL)/6_final.odb CHECK_SPEF=$(METAL)/6_final.spef \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIMIT=$(CLOCK_SLEW_LIMIT) SLICE_VIEWS=$(METAL_SLICE)/refit_slice \
	  $(LAYOUT) flow/bvh_refit/check_clock_slew.tcl > $(METAL)/logs/clock_slew_$${mode}_$${corner}.log 2>&1 \
	  || status=1; grep -E '^(PASS|FAIL)' $(METAL)/logs/clock_slew_$${mode}_$${corner}.log || status=1; \
	done; done; exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# One whole run at a time; the frozen and timing targets are the short
# checks. The own checks run whatever the verdict, and either failing fails.
METAL_SIGNOFF := signoff/bvh_refit_8533b_metal.toml

frozen-metal: $(METAL_FINAL) $(ERRATUM)/patched $(METAL)/1_synth.v
	signoff run $(METAL_SIGNOFF) --only frozen,equiv -j $(THREADS) --out $(BUILD)/signoff-frozen-metal

timing-metal: $(METAL_FINAL)
	signoff run $(METAL_SIGNOFF) --only slack,electrical -j $(THREADS) --out $(BUILD)/signoff-timing-metal

signoff-metal: $(METAL_FINAL) $(ERRATUM)/patched $(METAL)/1_synth.v
	status=0; \
	signoff run $(METAL_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-metal || status=$$?; \
	$(MAKE) equivalence-metal clock-slew-metal erratum-test-netlist || status=1; \
	exit $$status
