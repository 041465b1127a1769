# ============================================================================
# cts_trunk.tcl : laypnr layer range for the clock trunk nets
# ============================================================================

set_net_routing -layers [join [lsort $::env(CTS_TRUNK_LAYERS)] -] [lmap net $trunk_nets {$net getName}]
