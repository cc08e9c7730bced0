# ===========================================================================
# spares.mk : spare cells of revision B
# ===========================================================================
.PHONY: spare-reach spare-map-slice spare-map-top spare-maps-doc spare-clocks-slice spare-clocks-top \
        spare-clocks-slice-fault spare-clocks-top-fault

# The slice's global placement and the top's placement make the clusters
# in revision B alone.
$(SLICE_BUILD)/3_1_global.stamp: $(if $(filter 8533b,$(FLOW_GRADE)),flow/spares.tcl)
$(TOP_BUILD)/3_place.stamp: $(if $(filter 8533b,$(FLOW_GRADE)),flow/spares.tcl)

# ---------------------------------------------------------------------------
# Reach of the spare drives and the grid pitch
# ---------------------------------------------------------------------------
# Measured on a routed slice, extracted as sign-off extracts it: by default
# the level's own (revision B's), or another through REACH_LEVEL (the
# grade's, build/refit_slice_8533), whose layout is read and never rebuilt
# from here.
REACH_LEVEL ?= $(SLICE_BUILD)
REACH_BUILD := $(SLICE_BUILD)/spare_reach

spare-reach:
	@test -f $(REACH_LEVEL)/6_final.odb -a -f $(REACH_LEVEL)/6_final.def \
	  || { echo "FAIL spare reach: no routed slice at $(REACH_LEVEL)"; exit 1; }
	@mkdir -p $(REACH_BUILD)
	$(call run_logged,$(REACH_BUILD)/extract.log,\
	  EXTRACT_DEF=$(REACH_LEVEL)/6_final.def EXTRACT_SPEF=$(REACH_BUILD)/$(notdir $(REACH_LEVEL)).spef \
	  EXTRACT_BLOCK_LEFS= openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_extract.tcl)
	$(call run_logged,$(REACH_BUILD)/reach.log,\
	  REACH_DATABASE=$(REACH_LEVEL)/6_final.odb REACH_SPEF=$(REACH_BUILD)/$(notdir $(REACH_LEVEL)).spef \
	  $(LAYOUT) flow/spare_reach.tcl)
	@grep -E '^(wires|load|reach|pitch):' $(REACH_BUILD)/reach.log

# ---------------------------------------------------------------------------
# Spare maps
# ---------------------------------------------------------------------------
spare-map-slice: $(SLICE_BUILD)/spares.csv
spare-map-top: $(TOP_BUILD)/spares.csv

$(SLICE_BUILD)/spares.csv $(TOP_BUILD)/spares.csv: %/spares.csv: %/6_final.odb flow/spare_map.tcl
	$(call run_logged,$*/logs/spare_map.log,MAP_DATABASE=$< MAP_FILE=$@ $(LAYOUT) flow/spare_map.tcl)
	@grep -E '^spare map' $*/logs/spare_map.log

# The committed copies in doc/spares, taken from revision B's layouts
spare-maps-doc:
	$(MAKE) FLOW_GRADE=8533b spare-map-slice spare-map-top
	cp $(BUILD)/refit_slice_8533b/spares.csv doc/spares/refit_slice_8533b.csv
	cp $(BUILD)/bvh_refit_8533b/spares.csv doc/spares/bvh_refit_8533b.csv

# ---------------------------------------------------------------------------
# Clocks and chains of the spare flops
# ---------------------------------------------------------------------------
# Every spare flop is clocked from its domain's port through buffers alone
# and sits on a scan chain. The fault target plants a spare behind a clock
# gate, one cut from its chain and one without a domain in its name, and
# passes only when the check fails on all three.
SPARE_CLOCKS = $(call check_step,$(CHECKS_BUILD)/$(1)/spare_clocks.log,^(PASS|FAIL|  |[0-9]+ passed),\
	  CHECK_DATABASE=$(2) $(LAYOUT) checks/spare_clocks.tcl)

SPARE_CLOCKS_FAULT = CHECK_DATABASE=$(2) FAULT_DATABASE=$(FAULT_BUILD)/$(1)_spare_clocks.odb \
	  $(LAYOUT) checks/spare_clocks_fault.tcl > $(FAULT_BUILD)/$(1)_spare_clocks_plant.log 2>&1 || status=1; \
	grep -E '^planted' $(FAULT_BUILD)/$(1)_spare_clocks_plant.log || status=1; \
	$(call fault_step,$(FAULT_BUILD)/$(1)_spare_clocks.log,^FAIL spare (flop names|clocks|chains),3,\
	  CHECK_DATABASE=$(FAULT_BUILD)/$(1)_spare_clocks.odb $(LAYOUT) checks/spare_clocks.tcl)

spare-clocks-slice: $(SLICE_FINAL).odb
	@mkdir -p $(CHECKS_BUILD)/slice
	@status=0; $(call SPARE_CLOCKS,slice,$<) exit $$status

spare-clocks-top: $(TOP_FINAL).odb
	@mkdir -p $(CHECKS_BUILD)/top
	@status=0; $(call SPARE_CLOCKS,top,$<) exit $$status

spare-clocks-slice-fault: $(SLICE_FINAL).odb
	@mkdir -p $(FAULT_BUILD)
	@status=0; $(call SPARE_CLOCKS_FAULT,slice,$<) exit $$status

spare-clocks-top-fault: $(TOP_FINAL).odb
	@mkdir -p $(FAULT_BUILD)
	@status=0; $(call SPARE_CLOCKS_FAULT,top,$<) exit $$status
