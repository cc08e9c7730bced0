# ===========================================================================
# check_clock_slew.tcl : slew at every pin of the top's clock trees
# ===========================================================================
# One mode and one corner a session, on the final layout and its extracted
# parasitics. Every pin from the two clock ports to the register and slice
# clock pins is read: buffers, inverters and clock gates on the way included.
source flow/platform.tcl
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set limit  $::env(CHECK_LIMIT)

foreach file [set ${corner}_liberty_files] {
  read_liberty $file
}
read_liberty $::env(SLICE_VIEWS)_$corner.lib
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_dir/bvh_refit.$mode.sdc
read_spef $::env(CHECK_SPEF)

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# Buffers and inverters pass the clock from A to Y, clock gates from CLK to
# GCLK. Registers and slices end it. Any other cell on the way is a fault of
# the tree, and fails the check.
set block   [ord::get_db_block]
set pins    {}
set strange {}
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm lite_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name   [$inst getName]/[[$iterm getMTerm] getName]
    lappend pins $name
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[string match SDF* $master] || [string match DFF* $master] || [[$inst getMaster] isBlock]} {
      continue
    } else {
      lappend strange $name
    }
  }
}
set pins [lsort -unique $pins]

# every register and slice clock pin that the timer knows is on the traced network
set traced [dict create]
foreach name $pins {
  dict set traced [string map {\\ {}} $name] 1
}
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $traced [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $traced [string map {\\ {}} [$inst getName]]/clk]} {
    lappend missed [$inst getName]/clk
  }
}

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------
set worst  0.0
set at     ""
set over   {}
set unread {}
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    lappend unread $name
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set at    $name
  }
  if {$slew > $limit} {
    lappend over [format "%s %.1f" $name $slew]
  }
}

set label [format "clock slew %s %s" $mode $corner]
set facts [format "%d pins, worst %.1f ps at %s, limit %s ps" [llength $pins] $worst $at $limit]
if {[llength $strange] || [llength $unread] || [llength $over] || [llength $missed] || [llength $pins] < 2} {
  puts "FAIL $label: $facts"
  foreach name [lrange $missed 0 9]  { puts "  not reached: $name" }
  foreach name [lrange $strange 0 9] { puts "  not a clock cell: $name" }
  foreach name [lrange $unread 0 9]  { puts "  no slew: $name" }
  foreach entry [lrange $over 0 9]   { puts "  over: $entry ps" }
  puts [format "  %d over the limit, %d unread, %d on other cells, %d not reached" \
    [llength $over] [llength $unread] [llength $strange] [llength $missed]]
  exit 1
}
puts "PASS $label: $facts"
