# ===========================================================================
# eco_frozen_fault.tcl : ECO layout with a moved macro and moved cells
# ===========================================================================
# good database in, faulty one out
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# the first macro or block one row up, the next one turned
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros first second
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
lassign [$first getLocation] x y
$first setLocation $x [expr {$y + int(0.27 * $dbu)}]
$second setOrient [expr {[$second getOrient] eq "MX" ? "R180" : "MX"}]
$second setPlacementStatus FIRM

# every twentieth standard cell one site east
set count 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[incr count] % 20} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + int(0.054 * $dbu)}] $y
  incr moved
}

write_db $::env(FAULT_DATABASE)
puts "planted: [$first getName] one row up, [$second getName] turned, $moved cells one site east"
