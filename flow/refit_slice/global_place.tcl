# ===========================================================================
# global_place.tcl : slice global placement and scan stitching
# ===========================================================================
source flow/platform.tcl
source flow/refit_slice/settings.tcl
set build build/refit_slice$grade_suffix

foreach file $slow_liberty_files {
  read_liberty $file
}
read_db $build/2_floorplan.odb
read_sdc $sdc_dir/refit_slice.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $placement_density

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Only a revision with spare_pitch set gets them. They come ahead of the
# stitch, so that the spare flops join the chains by location, and detailed
# placement legalizes them with the rest.
if {[info exists spare_pitch]} {
  source flow/spares.tcl
  set spare_points [spare_grid $spare_origin [list $spare_pitch $spare_pitch] [list [spare_core_box]] \
                      [spare_macro_boxes $spare_halo]]
  spare_clusters $spare_points c 0 clk core
  lassign [spare_pool] spare_count spare_area
  lassign [spare_core_box] x0 y0 x1 y1
  puts [format "spare cells: %d clusters, %d cells, %.1f um2, %.2f%% of the core" [llength $spare_points] \
    $spare_count $spare_area [expr {100 * $spare_area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Scan flops are dealt by height into one band for each chain, with equal
# counts, and each chain runs west to east through its band, from scan_in on
# the west edge to scan_out on the east edge. QN feeds the next SI, so every
# stage inverts. The reset synchroniser keeps its plain flops, so it is on no
# chain and no chain ends on it.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {$k * $count / $scan_chains}]
  set last  [expr {($k + 1) * $count / $scan_chains - 1}]
  set band  [lsort -integer -index 0 [lrange $flops $first $last]]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  foreach entry $band {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # the port was tied low until now
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tied     [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $k: [llength $band] flops"
}
global_connect

# ---------------------------------------------------------------------------
# Stage checks
# ---------------------------------------------------------------------------
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "constraints leave endpoints or registers untimed"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

write_db      $build/3_1_global.odb
write_def     $build/3_1_global.def
write_verilog $build/3_1_global.v
