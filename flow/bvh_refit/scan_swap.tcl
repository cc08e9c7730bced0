# ===========================================================================
# scan_swap.tcl : top flops to the kit's scan flops
# ===========================================================================
# Sourced by the floorplan before the groups are made, since a swapped flop
# is a new instance. The kit's scan flops have only QN, like the plain ones
# that they replace, so each keeps its name and nets and the chains invert
# at every stage. Reset synchronisers have asynchronous resets and no scan
# twin, so they stay as they are.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $master_name -> size flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name        [$inst getName]
  set nets        [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
