# ===========================================================================
# synth.tcl : synthesis of one level to ASAP7 gates
# ===========================================================================

# arguments: top, output folder, RTL files
set top      [lindex $argv 0]
set out_dir  [lindex $argv 1]
set sources  [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

file mkdir $out_dir/reports

# ---------------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------------
# Standard cells come first, since the first library sets the units (ps, fF).
foreach flavour {LVT RVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------
# Fractional sizes crowd the pins, as on the platform, but the HB delay cells
# stay free for hold repair. DFFHQx4 has no scan twin, and scan flops come
# only from the scan swap after the floorplan.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_*
              SDF*_ASAP7_75t_*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The smallest buffer is an HB delay cell, which layout keeps for hold repair,
# so ports and repairs are estimated with BUFx2 as layout builds them.
set_port_buffer BUFx2_ASAP7_75t_R
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_R \
  -figures {input_buffer BUFx2_ASAP7_75t_R repair_buffer BUFx2_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Every RTL register keeps its flop, its name and its polarity, so that the
# register-by-register checks of sign-off pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The slice is a hardened block inside the top.
if {$top eq "bvh_refit"} {
  read_rtl -top $top -blackbox refit_slice $sources
  set_reset_inputs {rst_n lite_rst_n}
} else {
  read_rtl -top $top $sources
  set_reset_inputs {rst_n}
}
# a speed grade has constraints of its own, which its revisions keep
set sdc_dir constraints
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set sdc_dir constraints/[regsub {b$} $::env(FLOW_GRADE) {}]
}
read_sdc -read_dir /opt/signoff $sdc_dir/$top.func.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set_thread_count 8
synthesize -stages $out_dir/1_synth_stages

report_results                 > $out_dir/reports/1_synth_results.rpt
report_cell_usage -flat        > $out_dir/reports/1_synth_cells.rpt
report_estimate -path_count 20 > $out_dir/reports/1_synth_estimate.rpt
report_checks -path_count 20   > $out_dir/reports/1_synth_checks.rpt

write_netlist $out_dir/1_synth.v
