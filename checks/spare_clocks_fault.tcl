# ===========================================================================
# spare_clocks_fault.tcl : planted faults for the spare flop check
# ===========================================================================
# A copy of the final database gets one spare flop clocked behind a clock
# gate, one cut from its chain and one whose name gives no domain.
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_core_} [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    lappend spares $inst
  }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
if {[llength $spares] < 3} {
  error "fewer than three core spare flops in $::env(CHECK_DATABASE)"
}
lassign $spares gated cut unnamed

# behind the first clock gate's output
set gate_net NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate_net [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$gate_net eq "NULL"} {
  error "no clock gate with a clock net in $::env(CHECK_DATABASE)"
}
set clock [$gated findITerm CLK]
$clock disconnect
$clock connect $gate_net
puts "planted: [$gated getName] clocked from [$gate_net getName]"

# off its chain
[$cut findITerm SI] disconnect
puts "planted: [$cut getName] scan input open"

# no domain in the name
set name [$unnamed getName]
$unnamed rename [regsub {^spare_core_} $name spare_]
puts "planted: $name renamed [$unnamed getName]"

write_db $::env(FAULT_DATABASE)
