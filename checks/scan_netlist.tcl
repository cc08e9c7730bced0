# ===========================================================================
# scan_netlist.tcl : slice netlist copy for scan shift simulation
# ===========================================================================
# tclsh checks/scan_netlist.tcl NETLIST COPY ?FLOP?
# With FLOP given, the scan input of that scan flop (counted from 1 in the
# order of the netlist) is left open, which cuts one link of its chain.
lassign $argv netlist copy cut
set source [open $netlist]
set target [open $copy w]

set flops  0
set inside 0
set cuts   0
while {[gets $source line] >= 0} {
  # physical cells only
  if {[regexp {^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s+\(\);$} $line]} continue

  if {[regexp {^\s*SDF\S+\s} $line]} {
    incr flops
    set inside [expr {$cut ne "" && $flops == $cut}]
  }
  if {$inside && [regsub {\.SI\([^)]*\)} $line {.SI()} line]} {
    incr cuts
    set inside 0
  }
  puts $target $line
}
close $source
close $target

if {$cut ne "" && $cuts != 1} {
  puts "scan netlist: flop $cut of $flops has no scan input to cut"
  exit 1
}
puts "scan flops $flops"
