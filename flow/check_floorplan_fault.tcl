# ===========================================================================
# check_floorplan_fault.tcl : slice databases with planted floorplan faults
# ===========================================================================

# good database in, faulty one out
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech  [$block getTech]
set die   [$block getDieArea]

if {$::env(CHECK_STAGE) eq "floorplan"} {
  # the core cut to its western half
  set core [$block getCoreArea]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
    [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMax]]
  write_db $::env(FAULT_DATABASE)
  exit
}

# east node column turned to face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    set meta $inst
  }
}

# a scan output moved onto the north edge
set pin [lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [$tech findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 192}] \
  [expr {$x + 12}] [$die yMax]

# a supply pin on M7, above the slice's layers
set vdd [odb::dbBPin_create [lindex [[$block findNet VDD] getBTerms] 0]]
odb::dbBox_create $vdd [$tech findLayer M7] 10000 10000 10064 12000

# the cache's VSS bars left without vias
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set cache [$inst getBBox]
  }
}
foreach swire [[$block findNet VSS] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL" && [$shape getBlockVia] eq "NULL"} continue
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
    if {[[$via getBottomLayer] getName] eq "M4" && [$shape xMin] >= [$cache xMin] && [$shape xMax] <= [$cache xMax]} {
      odb::dbSBox_destroy $shape
    }
  }
}

# a cell pushed into the keep-out of the meta memory
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
  set box [$meta getBBox]
  $inst setLocation [expr {[$box xMin] - 500}] [expr {[$box yMin] + 1080}]
  break
}

# the first flop of chain 5 taken off its chain and hung on chain 4, and
# one flop's scan enable cut from the tree
set net [[$block findBTerm "scan_in\[5\]"] getNet]
while 1 {
  set first [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  if {![string match BUF* [[[$first getInst] getMaster] getName]]} break
  set net [[[$first getInst] findITerm Y] getNet]
}
$first disconnect
$first connect [[$block findBTerm "scan_in\[4\]"] getNet]
[[$first getInst] findITerm SE] disconnect

write_db $::env(FAULT_DATABASE)
