# ===========================================================================
# hooks_eco.tcl : router settings of the next-stepping ECO
# ===========================================================================
source tools/hooks.tcl

# Hold repair pads ends that meet the margin narrowly, unless told to keep
# nothing in hand there. On the slice that padding took 1,029 delay cells,
# 3.4% of its instances, against the 4% that the ECO may add or move. The
# ECO scripts of both levels append these options to their hold repair.
set ::hold_repair_options {-hold_missed_only}

# Port nets over their slew limit run between pin and port buffer where no
# row is, so the ECO scripts hold them to upper layers instead, with this
# command of the router; it lays their global routes anew as well.
set ::net_layers_command {set_net_routing -layers}
