# ===========================================================================
# scan_stitch.tcl : top scan chains by clock domain
# ===========================================================================
# Sourced by the placement after global placement. Chains 0 to 11 run
# through the six slices in the RTL. The top's own flops take chains 12 to
# 14 (core_clk) and 15 (lite_clk), so that no chain mixes the two clocks.
# Each chain runs west to east from scan_in on the west edge to scan_out on
# the east edge, and QN feeds the next SI, so every stage inverts.
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flops by clock port
# ---------------------------------------------------------------------------
# Clocks reach the flops directly or through the clock gates.
proc clock_flops {block port} {
  set flops   {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDFH* $master] && $pin eq "CLK"} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
      }
    }
  }
  return $flops
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Flops are dealt by height into one band for each chain, with equal counts,
# and each chain runs through its band in x.
proc stitch_chain {block chain flops} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry [lsort -integer -index 0 $flops] {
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
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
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
  puts "scan chain $chain: [llength $flops] flops"
}

set core_flops [lsort -integer -index 1 [clock_flops $block clk]]
set lite_flops [clock_flops $block lite_clk]
set count      [llength $core_flops]
for {set k 0} {$k < $core_scan_chains} {incr k} {
  set first [expr {$k * $count / $core_scan_chains}]
  set last  [expr {($k + 1) * $count / $core_scan_chains - 1}]
  stitch_chain $block [expr {$first_top_chain + $k}] [lrange $core_flops $first $last]
}
stitch_chain $block [expr {$first_top_chain + $core_scan_chains}] $lite_flops

# Spare flops of a revision join the chains of the clock that reaches them,
# and their names must say that same domain.
if {[info exists spare_pitch]} {
  foreach {domain flops} [list core $core_flops lite $lite_flops] {
    set spares 0
    foreach entry $flops {
      set name [[lindex $entry 2] getName]
      if {![string match spare_* $name]} continue
      if {![string match spare_${domain}_* $name]} {
        error "scan stitch: spare flop $name on a $domain chain"
      }
      incr spares
    }
    puts "scan stitch: $spares spare flops on the $domain chains"
  }
}

# every scan flop of the top is on a chain
set stitched [expr {[llength $core_flops] + [llength $lite_flops]}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  error "scan stitch: $stitched of $scan_flops scan flops reached from the clock ports"
}
global_connect
