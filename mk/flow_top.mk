# ===========================================================================
# flow_top.mk : top floorplan, grid, pins and placement
# ===========================================================================
# The slice's abstract and timing view come from the slice's own layout. The
# top is placed without the timing view until that exists, and its placement
# report then lists the paths to and from the slices as unconstrained.
TOP_SLICE_LEF ?= $(SLICE_BUILD)/refit_slice.lef
TOP_SLICE_LIB ?= $(wildcard $(SLICE_BUILD)/refit_slice_slow.lib)
TOP_LAYOUT    := flow/platform.tcl flow/bvh_refit/settings.tcl constraints/bvh_refit.func.sdc \
                 $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
TOP_VIEWS      = SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: floorplan-top place-top picture-top

floorplan-top: $(TOP_BUILD)/2_3_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
picture-top: $(TOP_BUILD)/bvh_refit_placed.png

# ---------------------------------------------------------------------------
# Floorplan, pins and power grid
# ---------------------------------------------------------------------------
$(TOP_BUILD)/2_1_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_LAYOUT) flow/bvh_refit/floorplan.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/2_1_floorplan.def &: $(TOP_BUILD)/2_1_floorplan.stamp
	$(call run_logged,$(TOP_BUILD)/logs/2_1_floorplan.log,$(TOP_VIEWS) $(LAYOUT) flow/bvh_refit/floorplan.tcl)
	@grep -E '^(slices|band|group)' $(TOP_BUILD)/logs/2_1_floorplan.log

$(TOP_BUILD)/2_2_pins.stamp: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_LAYOUT) flow/bvh_refit/pins.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/2_2_pins.odb $(TOP_BUILD)/2_2_pins.def &: $(TOP_BUILD)/2_2_pins.stamp
	$(call run_logged,$(TOP_BUILD)/logs/2_2_pins.log,$(TOP_VIEWS) $(LAYOUT) flow/bvh_refit/pins.tcl)

$(TOP_BUILD)/2_3_pdn.stamp: $(TOP_BUILD)/2_2_pins.odb $(TOP_LAYOUT) flow/bvh_refit/pdn.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/2_3_pdn.odb $(TOP_BUILD)/2_3_pdn.def &: $(TOP_BUILD)/2_3_pdn.stamp
	$(call run_logged,$(TOP_BUILD)/logs/2_3_pdn.log,$(TOP_VIEWS) $(LAYOUT) flow/bvh_refit/pdn.tcl)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
$(TOP_BUILD)/3_place.stamp: $(TOP_BUILD)/2_3_pdn.odb $(TOP_LAYOUT) $(LAYOUT_HOOKS) flow/bvh_refit/place.tcl \
                            flow/bvh_refit/band.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def &: $(TOP_BUILD)/3_place.stamp
	$(call run_logged,$(TOP_BUILD)/logs/3_place.log,$(TOP_VIEWS) $(LAYOUT) flow/bvh_refit/place.tcl)
	@cat $(TOP_BUILD)/reports/3_place_slack.rpt

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
$(TOP_BUILD)/picture.stamp: $(TOP_BUILD)/3_place.def flow/platform.tcl $(TOP_SLICE_LEF) \
                            flow/bvh_refit/picture.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/bvh_refit_placed.png: $(TOP_BUILD)/picture.stamp
	$(call run_logged,$(TOP_BUILD)/logs/picture.log,\
	  QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_LEF) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/bvh_refit/picture.tcl)
