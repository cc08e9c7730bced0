# ===========================================================================
# eco_extract.tcl : parasitics of a DEF as sign-off extracts them
# ===========================================================================
# Run by OpenROAD for the ECO scripts, with EXTRACT_DEF, EXTRACT_SPEF and
# EXTRACT_BLOCK_LEFS (the abstracts of hardened blocks, or none). Sign-off
# extracts with these rules and the platform's via resistances, and lumps
# the coupling of a long wire at one node. The router's own extraction reads
# such wires much faster: 95 ps against sign-off's 140 ps at one band link
# of the top. The ECO repairs on this file and hands it off.
source flow/platform.tcl
foreach lef [concat $lef_files $::env(EXTRACT_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# one library sets the units in which the platform gives its via resistances
read_liberty [lindex $slow_liberty_files 0]
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# The date of writing is left out, so that a rebuild gives the same file.
exec sed -i {0,/^\*DATE /s/^\*DATE .*$/*DATE ""/} $::env(EXTRACT_SPEF)

# The extraction writes no net without wire. An unread input port's net
# (the spare bits of m_axi_rdata at the top) then has no entry, which a
# reader takes for a net that lacks parasitics. Each net that joins ports
# alone gets an entry of its ports and no capacitance.
set directions {INPUT I OUTPUT O INOUT B}
set spef [open $::env(EXTRACT_SPEF) a]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]]} continue
  puts $spef "\n*D_NET [$net getName] 0\n*CONN"
  foreach bterm [$net getBTerms] {
    puts $spef "*P [$bterm getName] [dict get $directions [$bterm getIoType]]"
  }
  puts $spef "*END"
}
close $spef
