# ===========================================================================
# floorplan.tcl : top outline, slice row, band rows and groups
# ===========================================================================
source flow/platform.tcl
source flow/bvh_refit/settings.tcl
set build build/bvh_refit$grade_suffix

foreach file $lef_files {
  read_lef $file
}
read_lef $::env(SLICE_LEF)
foreach file $slow_liberty_files {
  read_liberty $file
}
if {$::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}
read_verilog $build/1_synth.v
link_design bvh_refit
read_sdc $sdc_dir/bvh_refit.func.sdc

set block [ord::get_db_block]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The slices are the hardened blocks, placed west to east in the order of
# their names. The core is their row under the band.
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_names [$inst getName]
  }
}
set slices [lmap name [lsort -dictionary $slice_names] {$block findInst $name}]
set slice_width  [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]

set slice_pitch [expr {floor(($slice_width + $channel_max) / $slice_grid_x) * $slice_grid_x}]
set channel     [expr {$slice_pitch - $slice_width}]
set row_width   [expr {([llength $slices] - 1) * $slice_pitch + $slice_width}]
set core_width  [expr {ceil($row_width / $site_width) * $site_width}]
set band_bottom [expr {ceil(($slice_height + $band_gap) / $row_height) * $row_height}]
set band_height [expr {ceil($band_wires / $band_track_density / $row_height) * $row_height}]
set core_top    [expr {$band_bottom + $band_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_top + $core_margin_top}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
  -core_area [list $core_margin_x 0 [format %.3f [expr {$core_margin_x + $core_width}]] [format %.3f $core_top]]
source $platform/openRoad/make_tracks.tcl

puts [format "slices %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
  $slice_width $slice_height $slice_pitch $channel]
puts [format "band %.3f um high from %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $band_height $band_bottom $die_width $die_height [expr {$die_width / $die_height}]]

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Every slice stands in R0 with its signal pins north. A mirrored copy would
# turn its scan ports against the chains' west-to-east run.
set x $core_margin_x
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list [format %.3f $x] 0] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set x [expr {$x + $slice_pitch}]
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/bvh_refit/scan_swap.tcl

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# The registers of the register block and of the middle control stages are
# anchored in regions for global placement. Their logic follows by its
# wires.
proc make_group {name box instances} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "group %-15s %5d registers in x %7.1f to %7.1f, y %6.1f to %6.1f" \
    $name [llength $instances] {*}[lmap index {0 2 1 3} {lindex $box $index}]]
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set register_block {}
set middle         {}
set registers      [lmap cell [all_registers -cells] {$block findInst [get_full_name $cell]}]
foreach inst $registers {
  set name [$inst getName]
  if {[name_matches $name $register_block_names]} {
    lappend register_block $inst
  } elseif {[name_matches $name $middle_names]} {
    lappend middle $inst
  }
}

# The register block's width follows its share of the registers, taken as
# its share of the cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set area_per_register [expr {$cell_area / [llength $registers]}]
set register_width [expr {$area_per_register * [llength $register_block] / $register_density / $band_height}]
set register_east  [expr {$core_margin_x + $register_width}]
make_group register_block [list $core_margin_x $band_bottom $register_east $core_top] $register_block

# The control and status stages halve the way from the register block to
# the hub in the middle of the strip.
set middle_x [expr {($register_east + $core_margin_x + $core_width / 2) / 2}]
make_group middle [list [expr {$middle_x - $middle_width / 2}] $band_bottom \
                        [expr {$middle_x + $middle_width / 2}] $core_top] $middle

# A speed grade may stand the registers that take or drive a port at that
# port's edge of the band, each group in a box placed from the middle
# channel, on which the pins of both edges are centred.
if {[info exists port_groups]} {
  set middle_slice   [expr {[llength $slices] / 2}]
  set channel_middle [expr {$core_margin_x + $middle_slice * $slice_pitch - $channel / 2}]
  foreach {name patterns edge offset width depth} $port_groups {
    set members {}
    foreach inst [$block getInsts] {
      if {[name_matches [$inst getName] $patterns]} {
        lappend members $inst
      }
    }
    if {$edge eq "north"} {
      set y0 [expr {$core_top - $depth}]
      set y1 $core_top
    } else {
      set y0 $band_bottom
      set y1 [expr {$band_bottom + $depth}]
    }
    set x0 [expr {$channel_middle + $offset - $width / 2}]
    make_group $name [list $x0 $y0 [expr {$x0 + $width}] $y1] $members
  }
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# Rows stand in the band only, so the channels stay plain.
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMin]] < $band_bottom} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db  $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
