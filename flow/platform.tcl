# ===========================================================================
# platform.tcl : ASAP7 views read by the layout stages
# ===========================================================================
set platform $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------
# FLOW_GRADE names a speed grade (8533), which has a build folder, constraints
# and settings of its own, or a revision of one (8533b), which keeps the
# grade's constraints. Without it the base revision is built.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set grade        $::env(FLOW_GRADE)
  set grade_suffix _$grade
  set sdc_dir      constraints/[regsub {b$} $grade {}]
} else {
  set grade        ""
  set grade_suffix ""
  set sdc_dir      constraints
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $sram_masters {
  lappend lef_files $platform/lef/$macro.lef
}

# the kit's cell layouts that the GDS merge takes
set cell_gds_files [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]

# ---------------------------------------------------------------------------
# Timing views by corner
# ---------------------------------------------------------------------------
# The SRAMs have a typical view alone, which serves every corner.
set slow_liberty_files    {}
set typical_liberty_files {}
set fast_liberty_files    {}
foreach corner {slow typical fast} code {SS TT FF} {
  foreach flavour {RVT LVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend ${corner}_liberty_files $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $code]
    }
  }
  foreach macro $sram_masters {
    lappend ${corner}_liberty_files $platform/lib/NLDM/$macro.lib
  }
}

# ---------------------------------------------------------------------------
# SLVT cells of a speed grade
# ---------------------------------------------------------------------------
# A grade's layouts may hold SLVT cells, which its settings bar from every
# repair but the swap of threshold voltages on setup paths.
if {$grade ne ""} {
  lappend lef_files      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  lappend cell_gds_files $platform/gds/asap7sc7p5t_28_SL_220121a.gds
  foreach corner {slow typical fast} code {SS TT FF} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend ${corner}_liberty_files $platform/lib/NLDM/asap7sc7p5t_[format $group SLVT $code]
    }
  }
}
