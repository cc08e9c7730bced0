# ===========================================================================
# targets_fault.tcl : final layout with planted target faults
# ===========================================================================
# good database in, faulty one out
source flow/platform.tcl
read_db $::env(CHECK_DATABASE)
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set square [expr {double($dbu) ** 2}]

# every standard cell that may be touched turned SLVT
set count 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
  if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_[RL]$} [$master getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr count
  }
}

# hold buffers added, a tenth of the cell area, under the resizer's names
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set added  [expr {int(ceil(0.1 * $area * $square / ([$buffer getWidth] * [$buffer getHeight])))}]
set number 9000000
for {set k 0} {$k < $added} {incr k} {
  while {[$block findInst hold$number] ne "NULL"} {
    incr number
  }
  odb::dbInst_create $block $buffer hold$number
}

if {$::env(CHECK_LEVEL) eq "top"} {
  # the middle slice moved 5 um east, widening the channel west of it
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "refit_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set middle [lindex [lsort -integer -index 0 $slices] 3 1]
  lassign [$middle getLocation] x y
  $middle setPlacementStatus PLACED
  $middle setLocation [expr {$x + 5 * $dbu}] $y

  # the die twice as high
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy]}]]
}

write_db $::env(FAULT_DATABASE)
puts [format "planted: %d cells SLVT, %d hold buffers added" $count $added]
