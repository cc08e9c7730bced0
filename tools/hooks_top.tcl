# ===========================================================================
# hooks_top.tcl : router settings of the top alone
# ===========================================================================
source tools/hooks.tcl

# Hold repair also pads ends that meet the margin narrowly, unless told to
# keep nothing in hand there. On the top's scan shift paths that padding took
# about 8,800 delay cells at global route (runs 12 and 13), and the cells of
# hold repair rose over 8% of the cell area. The top's layout scripts append
# these options to their hold repair; without the hooks the list stays empty.
set ::hold_repair_options {-hold_missed_only}

# Port nets that run where no row is can be held to upper layers by the
# layout scripts with this command of the router.
set ::net_layers_command {set_net_routing -layers}
